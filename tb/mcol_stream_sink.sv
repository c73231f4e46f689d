`timescale 1ns/1ps

module mcol_stream_sink (
  input  logic clk,
  input  logic valid,
  output logic ready
);

  int unsigned gap_pct = 0;
  bit hold = 0;

  initial begin
    ready = 0;
  end

  always @(posedge clk) begin
    #0.1;
    ready = !hold && !(gap_pct != 0 && $urandom_range(99) < gap_pct);
  end

endmodule
