`timescale 1ns/1ps

// Shift mode: scan_en high holds every clock gate open and every flop on its scan input. Each line
// gives the bits applied before an edge and the outputs seen after the edges so far; a chain of
// N flops shows the bits of line c on line c + N.
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sampled;

`ifdef SCAN_ROW
  mcol_row dut (
    .clk(clk),
    .rst_n(1'b1),
    .clk_axi_en(1'b0),
    .col_store_data('0),
    .col_store_valid('0),
    .fill_data('0),
    .fill_valid(1'b0),
    .drain_ready(1'b0),
    .axi_awvalid(1'b0),
    .axi_awaddr('0),
    .axi_wvalid(1'b0),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_bready(1'b0),
    .axi_arvalid(1'b0),
    .axi_araddr('0),
    .axi_rready(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  mcol_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .col_store_data('0),
    .col_store_valid('0),
    .stall_in(1'b0),
    .fp_valid(1'b0),
    .fp_write(1'b0),
    .fp_addr('0),
    .fp_wdata('0),
    .ctx_valid(1'b0),
    .ctx_load(1'b0),
    .ctx_gen('0),
    .ctx_word(1'b0),
    .ctx_data('0),
    .ctx_start('0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #5 clk = !clk;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
      end
      $display("S %0d %b %b", cycle, scan_in, sampled);
    end
    $display("SCAN DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
