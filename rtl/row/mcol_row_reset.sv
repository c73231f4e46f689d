module mcol_row_reset (
  input  logic clk,
  input  logic rst_n,
  output logic row_rst_n,
  output logic ports_open
);

  always_ff @(posedge clk) begin
    row_rst_n <= rst_n;
  end

  // the port registers see this a cycle late, so no port accepts for two cycles after reset
  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= 1'b1;
    end
  end

endmodule
