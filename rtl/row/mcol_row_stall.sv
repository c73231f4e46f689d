module mcol_row_stall (
  input  logic       clk,
  input  logic       row_rst_n,
  input  logic [7:0] conflict,
  output logic       stall
);

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= |conflict;
    end
  end

endmodule
