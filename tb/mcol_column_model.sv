`timescale 1ns/1ps

module mcol_column_model (
  input  logic         clk,
  input  logic         stall,
  output logic [511:0] store_data,
  output logic [31:0]  store_valid
);

  localparam int LANES = 32;

  int unsigned gap_pct = 0;
  logic [15:0] beats [LANES][$];
  logic stalled = 0;

  initial begin
    store_valid = '0;
    store_data = '0;
  end

  always @(negedge clk) stalled = stall;

  // the array holds its lanes through a stalled cycle and moves on after an
  // unstalled one, in which every offered beat was taken
  always @(posedge clk) begin
    #0.1;
    if (!stalled) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (store_valid[lane]) void'(beats[lane].pop_front());
        store_valid[lane] = 0;
        if (beats[lane].size() > 0 && !(gap_pct != 0 && $urandom_range(99) < gap_pct)) begin
          store_valid[lane] = 1;
          store_data[16*lane +: 16] = beats[lane][0];
        end
      end
    end
  end

  function automatic void push(int lane, logic [15:0] beat);
    beats[lane].push_back(beat);
  endfunction

  function automatic void flush();
    foreach (beats[lane]) beats[lane].delete();
    store_valid = '0;
  endfunction

  function automatic int pending();
    int total = 0;
    foreach (beats[lane]) total += beats[lane].size();
    return total;
  endfunction

endmodule
