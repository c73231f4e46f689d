module mcol_tile #(
  parameter int BANK_DEPTH = mcol_pkg::BANK_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,

  // column lanes
  output logic [63:0] col_load_data,
  output logic [3:0]  col_load_valid,
  input  logic [63:0] col_store_data,
  input  logic [3:0]  col_store_valid,

  // stall
  input  logic        stall_in,
  output logic        conflict_out,

  // fill port
  input  logic        fp_valid,
  input  logic        fp_write,
  input  logic [15:0] fp_addr,
  input  logic [15:0] fp_wdata,
  output logic        fp_ready,
  output logic        fp_rdata_valid,
  output logic [15:0] fp_rdata,
  output logic        fp_range,

  // descriptors and status
  input  logic        ctx_valid,
  input  logic        ctx_load,
  input  logic [1:0]  ctx_gen,
  input  logic        ctx_word,
  input  logic [63:0] ctx_data,
  input  logic [3:0]  ctx_start,
  output logic [3:0]  ctx_shadow_free,
  output logic [3:0]  ctx_running,
  output logic [3:0]  ctx_range,
  output logic [3:0]  ctx_drop,
  output logic [3:0]  ctx_wait,
  output logic [2:0]  ctx_access,

  // scan
  input  logic                                  scan_en,
  input  logic [mcol_pkg::TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [mcol_pkg::TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int GENERATORS = mcol_pkg::GENERATORS;
  localparam int BANKS = mcol_pkg::BANKS;
  localparam int PORTS = mcol_pkg::PORTS;
  localparam int FILL_PORT = mcol_pkg::FILL_PORT;
  localparam int ROW_BITS = $clog2(BANK_DEPTH);

  logic                            reset_n;
  logic                            ctx_pending;
  logic                            tile_enable;
  logic                            tile_clk;

  logic [GENERATORS-1:0]           issue_valid;
  logic [GENERATORS-1:0]           issue_write;
  logic [GENERATORS-1:0][15:0]     issue_addr;
  logic [GENERATORS-1:0][15:0]     issue_wdata;
  logic [GENERATORS-1:0]           issue_in_range;
  logic [GENERATORS-1:0]           lane_pointer;
  logic [GENERATORS-1:0]           queue_nonempty;
  logic [GENERATORS-1:0]           queue_nonempty_next;

  logic [PORTS-1:0]                port_valid;
  logic [PORTS-1:0]                port_write;
  logic [PORTS-1:0][15:0]          port_addr;
  logic [PORTS-1:0][15:0]          port_wdata;
  logic [PORTS-1:0]                port_in_range;
  logic [PORTS-1:0]                port_tag;
  logic [PORTS-1:0]                port_granted;

  logic [BANKS-1:0]                access_valid;
  logic [BANKS-1:0]                access_write;
  logic [BANKS-1:0][ROW_BITS-1:0]  access_row;
  logic [BANKS-1:0]                access_in_range;
  logic [BANKS-1:0][15:0]          access_wdata;
  logic [BANKS-1:0][2:0]           access_port;
  logic [BANKS-1:0]                access_tag;

  logic [BANKS-1:0]                read_valid;
  logic [BANKS-1:0][2:0]           read_port;
  logic [BANKS-1:0]                read_tag;
  logic [BANKS-1:0][15:0]          read_data;

  logic [GENERATORS-1:0][1:0]      slot_write;
  logic [GENERATORS-1:0][15:0]     slot_data;
  logic [GENERATORS-1:0]           lane_busy;
  logic                            fill_response_valid;
  logic [15:0]                     fill_response_data;

  logic [2:0]                      access_count;

  // reset and descriptor arrival, on the root clock
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctx_pending <= 1'b0;
    end else begin
      ctx_pending <= ctx_valid;
    end
  end

  // tile gate at the clock root
  assign tile_enable = !reset_n
                    || ctx_pending
                    || fp_valid
                    || port_valid[FILL_PORT]
                    || (ctx_running != '0)
                    || (issue_valid != '0)
                    || (queue_nonempty != '0)
                    || (lane_busy != '0)
                    || (read_valid != '0);

  mcol_clock_gate u_tile_gate (
    .clk(clk),
    .enable(tile_enable),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  // generators, their queues and return buffers
  for (genvar gen = 0; gen < GENERATORS; gen++) begin : g_gen
    mcol_agen #(
      .BANK_DEPTH(BANK_DEPTH)
    ) u_agen (
      .clk(clk),
      .tile_clk(tile_clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .stall_in(stall_in),
      .ctx_pending(ctx_pending),
      .load_word0(ctx_pending && ctx_load && (ctx_gen == 2'(gen)) && !ctx_word),
      .load_word1(ctx_pending && ctx_load && (ctx_gen == 2'(gen)) && ctx_word),
      .ctx_data(ctx_data),
      .start(ctx_pending && ctx_start[gen]),
      .store_valid(col_store_valid[gen]),
      .store_data(col_store_data[16*gen +: 16]),
      .issue_valid(issue_valid[gen]),
      .issue_write(issue_write[gen]),
      .issue_addr(issue_addr[gen]),
      .issue_wdata(issue_wdata[gen]),
      .issue_in_range(issue_in_range[gen]),
      .running(ctx_running[gen]),
      .shadow_free(ctx_shadow_free[gen]),
      .range_event(ctx_range[gen]),
      .drop_event(ctx_drop[gen]),
      .wait_event(ctx_wait[gen])
    );

    mcol_conflict_queue u_queue (
      .clk(clk),
      .tile_clk(tile_clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .stall_in(stall_in),
      .issue_valid(issue_valid[gen]),
      .issue_write(issue_write[gen]),
      .issue_addr(issue_addr[gen]),
      .issue_wdata(issue_wdata[gen]),
      .issue_in_range(issue_in_range[gen]),
      .issue_tag(lane_pointer[gen]),
      .port_valid(port_valid[gen]),
      .port_write(port_write[gen]),
      .port_addr(port_addr[gen]),
      .port_wdata(port_wdata[gen]),
      .port_in_range(port_in_range[gen]),
      .port_tag(port_tag[gen]),
      .port_granted(port_granted[gen]),
      .nonempty(queue_nonempty[gen]),
      .nonempty_next(queue_nonempty_next[gen])
    );

    mcol_return_buffer u_return (
      .clk(clk),
      .tile_clk(tile_clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .stall_in(stall_in),
      .issue_read(issue_valid[gen] && !issue_write[gen]),
      .slot_write(slot_write[gen]),
      .slot_data(slot_data[gen]),
      .pointer(lane_pointer[gen]),
      .busy(lane_busy[gen]),
      .lane_valid(col_load_valid[gen]),
      .lane_data(col_load_data[16*gen +: 16])
    );
  end

  // fill port
  mcol_fill_port #(
    .BANK_DEPTH(BANK_DEPTH)
  ) u_fill (
    .clk(clk),
    .tile_clk(tile_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .fp_valid(fp_valid),
    .fp_write(fp_write),
    .fp_addr(fp_addr),
    .fp_wdata(fp_wdata),
    .fp_ready(fp_ready),
    .fp_rdata_valid(fp_rdata_valid),
    .fp_rdata(fp_rdata),
    .fp_range(fp_range),
    .port_valid(port_valid[FILL_PORT]),
    .port_write(port_write[FILL_PORT]),
    .port_addr(port_addr[FILL_PORT]),
    .port_wdata(port_wdata[FILL_PORT]),
    .port_in_range(port_in_range[FILL_PORT]),
    .port_granted(port_granted[FILL_PORT]),
    .response_valid(fill_response_valid),
    .response_data(fill_response_data)
  );

  assign port_tag[FILL_PORT] = 1'b0;

  // crossbars and banks
  mcol_request_crossbar #(
    .ROW_BITS(ROW_BITS)
  ) u_request_crossbar (
    .clk(tile_clk),
    .rst_n(reset_n),
    .port_valid(port_valid),
    .port_write(port_write),
    .port_addr(port_addr),
    .port_wdata(port_wdata),
    .port_in_range(port_in_range),
    .port_tag(port_tag),
    .port_granted(port_granted),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_row(access_row),
    .access_in_range(access_in_range),
    .access_wdata(access_wdata),
    .access_port(access_port),
    .access_tag(access_tag)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mcol_bank #(
      .BANK_DEPTH(BANK_DEPTH),
      .ROW_BITS(ROW_BITS)
    ) u_bank (
      .clk(clk),
      .tile_clk(tile_clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .access_valid(access_valid[bank]),
      .access_write(access_write[bank]),
      .access_row(access_row[bank]),
      .access_in_range(access_in_range[bank]),
      .access_wdata(access_wdata[bank]),
      .access_port(access_port[bank]),
      .access_tag(access_tag[bank]),
      .read_valid(read_valid[bank]),
      .read_port(read_port[bank]),
      .read_tag(read_tag[bank]),
      .read_data(read_data[bank])
    );
  end

  mcol_response_crossbar u_response_crossbar (
    .read_valid(read_valid),
    .read_port(read_port),
    .read_tag(read_tag),
    .read_data(read_data),
    .slot_write(slot_write),
    .slot_data(slot_data),
    .fill_valid(fill_response_valid),
    .fill_data(fill_response_data)
  );

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      conflict_out <= 1'b0;
    end else begin
      conflict_out <= queue_nonempty_next != '0;
    end
  end

  // accesses that reached a word
  always_comb begin
    access_count = '0;
    for (int gen = 0; gen < GENERATORS; gen++) begin
      access_count += 3'(port_granted[gen] && port_in_range[gen]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctx_access <= '0;
    end else begin
      ctx_access <= access_count;
    end
  end

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
