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

endmodule
