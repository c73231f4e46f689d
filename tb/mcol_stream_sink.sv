`timescale 1ns/1ps

module mcol_stream_sink (
  input  logic clk,
  input  logic valid,
  output logic ready
);

  real period_ns = 0.943;
  int unsigned gap_pct = 0;
  bit hold = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    ready = 0;
  end

  always @(posedge clk) begin
    #(period_ns / 4.0);
    ready = !hold && !(gap_pct != 0 && $urandom_range(99) < gap_pct);
  end

endmodule
