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

endmodule
