module mcol_row (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_axi_en,

  // column lanes and stall, north edge
  output logic [511:0] col_load_data,
  output logic [31:0]  col_load_valid,
  input  logic [511:0] col_store_data,
  input  logic [31:0]  col_store_valid,
  output logic         stall_out,

  // streams, south edge
  input  logic [127:0] fill_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  output logic [127:0] drain_data,
  output logic         drain_valid,
  input  logic         drain_ready,

  // axi4-lite, west edge
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan, south edge
  input  logic                             scan_en,
  input  logic [mcol_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [mcol_pkg::SCAN_CHAINS-1:0] scan_out
);


  localparam int TILES = mcol_pkg::TILES;
  localparam int GENERATORS = mcol_row_pkg::ROW_GENERATORS;
  localparam int TILE_CHAINS = mcol_pkg::TILE_SCAN_CHAINS;

  logic                                 row_rst_n;
  logic                                 ports_open;
  logic                                 clk_axi;
  logic                                 stall;

  logic [mcol_row_pkg::STATUS_BITS-1:0] status;
  logic [31:0]                          range_sticky;
  logic [31:0]                          drop_sticky;
  logic [31:0]                          wait_sticky;
  logic [1:0]                           stream_sticky;
  logic [31:0]                          stall_count;
  logic [31:0]                          access_count;
  logic [31:0]                          cycle_count;

  logic [GENERATORS-1:0]                start_mask;
  logic [GENERATORS*7-1:0]              gen_ptr;
  logic [15:0]                          fill_base;
  logic [15:0]                          fill_step;
  logic [15:0]                          fill_count;
  logic [15:0]                          drain_base;
  logic [15:0]                          drain_step;
  logic [15:0]                          drain_count;

  logic                                 write_event;
  logic [mcol_row_pkg::SELECTS-1:0]     write_select;
  logic [31:0]                          write_data;
  logic [3:0]                           write_strobe;
  logic                                 start_command;
  logic                                 fill_start_command;
  logic                                 drain_start_command;

  logic                                 window_write_request;
  logic [7:0]                           window_write_address;
  logic [63:0]                          window_write_data;
  logic                                 window_write_ack;
  logic                                 window_read_request;
  logic [7:0]                           window_read_address;
  logic                                 window_read_high;
  logic                                 window_read_ack;
  logic [31:0]                          window_read_data;

  logic                                 bus_valid;
  logic                                 bus_all;
  logic [2:0]                           bus_tile;
  logic                                 bus_load;
  logic                                 bus_start;
  logic [1:0]                           bus_gen;
  logic                                 bus_word;
  logic [63:0]                          bus_data;
  logic                                 sequencer_busy;
  logic                                 start_pending;

  logic                                 fill_take;
  logic [15:0]                          fill_address;
  logic                                 drain_token;
  logic                                 drain_start;
  logic                                 drain_load;
  logic                                 drain_open;
  logic                                 fill_busy;
  logic                                 drain_busy;
  logic [1:0]                           stream_range_event;
  logic [TILES-1:0]                     fill_room;
  logic [TILES-1:0]                     drain_arrive;
  logic [TILES-1:0]                     drain_range;

  logic [TILES-1:0]                     conflict;
  logic [GENERATORS-1:0]                shadow_free;
  logic [GENERATORS-1:0]                running;
  logic [GENERATORS-1:0]                range_event;
  logic [GENERATORS-1:0]                drop_event;
  logic [GENERATORS-1:0]                wait_event;
  logic [TILES*3-1:0]                   access;

  // reset and stall registers at the strip centre
  mcol_row_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .row_rst_n(row_rst_n),
    .ports_open(ports_open)
  );

  mcol_row_stall u_stall (
    .clk(clk),
    .row_rst_n(row_rst_n),
    .conflict(conflict),
    .stall(stall)
  );

  assign stall_out = stall;

  // AXI clock; the enable is honoured in reset as well
  mcol_clock_gate u_axi_clock_gate (
    .clk(clk),
    .enable(clk_axi_en),
    .test_enable(scan_en),
    .gated_clk(clk_axi)
  );

  mcol_row_axi u_axi (
    .clk_axi(clk_axi),
    .row_rst_n(row_rst_n),
    .ports_open(ports_open),
    .scan_en(scan_en),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .status(status),
    .range_sticky(range_sticky),
    .drop_sticky(drop_sticky),
    .wait_sticky(wait_sticky),
    .stream_sticky(stream_sticky),
    .stall_count(stall_count),
    .access_count(access_count),
    .cycle_count(cycle_count),
    .start_mask(start_mask),
    .gen_ptr(gen_ptr),
    .fill_base(fill_base),
    .fill_step(fill_step),
    .fill_count(fill_count),
    .drain_base(drain_base),
    .drain_step(drain_step),
    .drain_count(drain_count),
    .write_event(write_event),
    .write_select(write_select),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .window_write_request(window_write_request),
    .window_write_address(window_write_address),
    .window_write_data(window_write_data),
    .window_write_ack(window_write_ack),
    .window_read_request(window_read_request),
    .window_read_address(window_read_address),
    .window_read_high(window_read_high),
    .window_read_ack(window_read_ack),
    .window_read_data(window_read_data)
  );

  mcol_row_status u_status (
    .clk(clk),
    .row_rst_n(row_rst_n),
    .clk_axi_en(clk_axi_en),
    .write_event(write_event),
    .write_select(write_select),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .start_command(start_command),
    .fill_start_command(fill_start_command),
    .drain_start_command(drain_start_command),
    .stall(stall),
    .running(running),
    .range_event(range_event),
    .drop_event(drop_event),
    .wait_event(wait_event),
    .stream_range_event(stream_range_event),
    .access(access),
    .fill_busy(fill_busy),
    .drain_busy(drain_busy),
    .sequencer_busy(sequencer_busy),
    .start_pending(start_pending),
    .status(status),
    .range_sticky(range_sticky),
    .drop_sticky(drop_sticky),
    .wait_sticky(wait_sticky),
    .stream_sticky(stream_sticky),
    .stall_count(stall_count),
    .access_count(access_count),
    .cycle_count(cycle_count)
  );

  // context sequencer and descriptor SRAM, west end
  mcol_row_sequencer u_sequencer (
    .clk(clk),
    .row_rst_n(row_rst_n),
    .scan_en(scan_en),
    .start_command(start_command),
    .start_mask(start_mask),
    .gen_ptr(gen_ptr),
    .shadow_free(shadow_free),
    .window_write_request(window_write_request),
    .window_write_address(window_write_address),
    .window_write_data(window_write_data),
    .window_write_ack(window_write_ack),
    .window_read_request(window_read_request),
    .window_read_address(window_read_address),
    .window_read_high(window_read_high),
    .window_read_ack(window_read_ack),
    .window_read_data(window_read_data),
    .bus_valid(bus_valid),
    .bus_all(bus_all),
    .bus_tile(bus_tile),
    .bus_load(bus_load),
    .bus_start(bus_start),
    .bus_gen(bus_gen),
    .bus_word(bus_word),
    .bus_data(bus_data),
    .busy(sequencer_busy),
    .start_pending(start_pending)
  );

  // fill and drain control
  mcol_row_stream u_stream (
    .clk(clk),
    .row_rst_n(row_rst_n),
    .ports_open(ports_open),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .fill_start_command(fill_start_command),
    .drain_start_command(drain_start_command),
    .fill_base(fill_base),
    .fill_step(fill_step),
    .fill_count(fill_count),
    .drain_count(drain_count),
    .fill_take(fill_take),
    .fill_address(fill_address),
    .drain_token(drain_token),
    .drain_start(drain_start),
    .drain_load(drain_load),
    .drain_open(drain_open),
    .fill_room(fill_room),
    .drain_arrive(drain_arrive),
    .drain_range(drain_range),
    .fill_busy(fill_busy),
    .drain_busy(drain_busy),
    .stream_range_event(stream_range_event)
  );

  // tiles, each with its descriptor and stream slice below it
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic        ctx_valid;
    logic        ctx_load;
    logic [1:0]  ctx_gen;
    logic        ctx_word;
    logic [63:0] ctx_data;
    logic [3:0]  ctx_start;
    logic [3:0]  tile_shadow_free;
    logic [3:0]  tile_running;
    logic [3:0]  tile_range;
    logic [3:0]  tile_drop;
    logic [3:0]  tile_wait;
    logic [2:0]  tile_access;
    logic        fp_valid;
    logic        fp_write;
    logic [15:0] fp_addr;
    logic [15:0] fp_wdata;
    logic        fp_ready;
    logic        fp_rdata_valid;
    logic [15:0] fp_rdata;

    mcol_row_ctx_slice #(
      .TILE(tile)
    ) u_ctx_slice (
      .clk(clk),
      .row_rst_n(row_rst_n),
      .scan_en(scan_en),
      .bus_valid(bus_valid),
      .bus_all(bus_all),
      .bus_tile(bus_tile),
      .bus_load(bus_load),
      .bus_start(bus_start),
      .bus_gen(bus_gen),
      .bus_word(bus_word),
      .bus_data(bus_data),
      .ctx_valid(ctx_valid),
      .ctx_load(ctx_load),
      .ctx_gen(ctx_gen),
      .ctx_word(ctx_word),
      .ctx_data(ctx_data),
      .ctx_start(ctx_start),
      .tile_shadow_free(tile_shadow_free),
      .tile_running(tile_running),
      .tile_range(tile_range),
      .tile_drop(tile_drop),
      .tile_wait(tile_wait),
      .tile_access(tile_access),
      .shadow_free(shadow_free[4 * tile +: 4]),
      .running(running[4 * tile +: 4]),
      .range_event(range_event[4 * tile +: 4]),
      .drop_event(drop_event[4 * tile +: 4]),
      .wait_event(wait_event[4 * tile +: 4]),
      .access(access[3 * tile +: 3])
    );

    mcol_row_stream_slice u_stream_slice (
      .clk(clk),
      .row_rst_n(row_rst_n),
      .scan_en(scan_en),
      .fill_data(fill_data[16 * tile +: 16]),
      .drain_data(drain_data[16 * tile +: 16]),
      .fill_take(fill_take),
      .fill_address(fill_address),
      .fill_open(fill_ready),
      .drain_token(drain_token),
      .drain_start(drain_start),
      .drain_base(drain_base),
      .drain_step(drain_step),
      .drain_load(drain_load),
      .drain_open(drain_open),
      .fill_room(fill_room[tile]),
      .drain_arrive(drain_arrive[tile]),
      .drain_range(drain_range[tile]),
      .fp_valid(fp_valid),
      .fp_write(fp_write),
      .fp_addr(fp_addr),
      .fp_wdata(fp_wdata),
      .fp_ready(fp_ready),
      .fp_rdata_valid(fp_rdata_valid),
      .fp_rdata(fp_rdata)
    );

    // the row checks stream addresses itself, so the tile's fp_range is left open
    mcol_tile u_tile (
      .clk(clk),
      .rst_n(row_rst_n),
      .col_load_data(col_load_data[64 * tile +: 64]),
      .col_load_valid(col_load_valid[4 * tile +: 4]),
      .col_store_data(col_store_data[64 * tile +: 64]),
      .col_store_valid(col_store_valid[4 * tile +: 4]),
      .stall_in(stall),
      .conflict_out(conflict[tile]),
      .fp_valid(fp_valid),
      .fp_write(fp_write),
      .fp_addr(fp_addr),
      .fp_wdata(fp_wdata),
      .fp_ready(fp_ready),
      .fp_rdata_valid(fp_rdata_valid),
      .fp_rdata(fp_rdata),
      .fp_range(),
      .ctx_valid(ctx_valid),
      .ctx_load(ctx_load),
      .ctx_gen(ctx_gen),
      .ctx_word(ctx_word),
      .ctx_data(ctx_data),
      .ctx_start(ctx_start),
      .ctx_shadow_free(tile_shadow_free),
      .ctx_running(tile_running),
      .ctx_range(tile_range),
      .ctx_drop(tile_drop),
      .ctx_wait(tile_wait),
      .ctx_access(tile_access),
      .scan_en(scan_en),
      .scan_in(scan_in[TILE_CHAINS * tile +: TILE_CHAINS]),
      .scan_out(scan_out[TILE_CHAINS * tile +: TILE_CHAINS])
    );
  end

  // row chains are stitched in the layout
  assign scan_out[mcol_pkg::SCAN_CHAINS-1:TILES * TILE_CHAINS] = '0;

endmodule
