module mcol_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       fill_request,
  output logic [3:0] grant,
  output logic       fill_grant
);

  logic [1:0] pointer;
  logic [1:0] winner;
  logic [1:0] candidate;
  logic       found;

  // first requester at or after the pointer
  always_comb begin
    grant = '0;
    winner = pointer;
    found = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      candidate = pointer + 2'(offset);
      if (request[candidate] && !found) begin
        grant[candidate] = 1'b1;
        winner = candidate;
        found = 1'b1;
      end
    end
  end

  // the fill port takes only a bank that no generator asks for
  assign fill_grant = fill_request && (request == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (request != '0) begin
      pointer <= winner + 1'b1;
    end
  end

endmodule
