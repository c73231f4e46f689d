module mcol_row_ctx_slice #(
  parameter int TILE = 0
) (
  input  logic        clk,
  input  logic        row_rst_n,
  input  logic        scan_en,

  // descriptor bus from the sequencer
  input  logic        bus_valid,
  input  logic        bus_all,
  input  logic [2:0]  bus_tile,
  input  logic        bus_load,
  input  logic        bus_start,
  input  logic [1:0]  bus_gen,
  input  logic        bus_word,
  input  logic [63:0] bus_data,

  // tile descriptor port
  output logic        ctx_valid,
  output logic        ctx_load,
  output logic [1:0]  ctx_gen,
  output logic        ctx_word,
  output logic [63:0] ctx_data,
  output logic [3:0]  ctx_start,

  // tile status, registered here
  input  logic [3:0]  tile_shadow_free,
  input  logic [3:0]  tile_running,
  input  logic [3:0]  tile_range,
  input  logic [3:0]  tile_drop,
  input  logic [3:0]  tile_wait,
  input  logic [2:0]  tile_access,
  output logic [3:0]  shadow_free,
  output logic [3:0]  running,
  output logic [3:0]  range_event,
  output logic [3:0]  drop_event,
  output logic [3:0]  wait_event,
  output logic [2:0]  access
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      ctx_valid <= 1'b0;
      ctx_load <= 1'b0;
      ctx_start <= '0;
    end else begin
      ctx_valid <= bus_valid && (bus_all || bus_tile == 3'(TILE));
      ctx_load <= ctx_valid && bus_load;
      ctx_start <= (ctx_valid && bus_start) ? bus_data[4 * TILE +: 4] : 4'b0000;
    end
  end

  // descriptor fields, read only with ctx_load, clocked only for a word to this tile
  mcol_clock_gate u_data_clock_gate (
    .clk(clk),
    .enable(!row_rst_n || ctx_valid),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    ctx_gen <= bus_gen;
    ctx_word <= bus_word;
    ctx_data <= bus_data;
  end

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      shadow_free <= '0;
      running <= '0;
      range_event <= '0;
      drop_event <= '0;
      wait_event <= '0;
      access <= '0;
    end else begin
      shadow_free <= tile_shadow_free;
      running <= tile_running;
      range_event <= tile_range;
      drop_event <= tile_drop;
      wait_event <= tile_wait;
      access <= tile_access;
    end
  end

endmodule
