`timescale 1ns/1ps

module mcol_stream_source (
  input  logic         clk,
  output logic [127:0] data,
  output logic         valid,
  input  logic         ready
);

  int unsigned gap_pct = 0;
  logic [127:0] beats [$];
  logic taken = 0;

  initial begin
    valid = 0;
    data = '0;
  end

  always @(negedge clk) taken = valid && ready;

  // a beat once offered stays until it is taken
  always @(posedge clk) begin
    #0.1;
    if (valid && taken) begin
      void'(beats.pop_front());
      valid = 0;
    end
    if (!valid && beats.size() > 0 && !(gap_pct != 0 && $urandom_range(99) < gap_pct)) begin
      valid = 1;
      data = beats[0];
    end
  end

  function automatic void push(logic [127:0] beat);
    beats.push_back(beat);
  endfunction

  // withdraws what is still queued, the offered beat included
  function automatic void flush();
    beats.delete();
    valid = 0;
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

endmodule
