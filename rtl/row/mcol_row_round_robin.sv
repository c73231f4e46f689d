module mcol_row_round_robin #(
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] last,
  output logic                  grant_valid,
  output logic [INDEX_BITS-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;

  // requests after the last grant first, then from the bottom
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above[i] = INDEX_BITS'(i) > last;
    end
  end

  assign masked = request & above;
  assign candidates = (masked != '0) ? masked : request;
  assign grant_valid = request != '0;

  always_comb begin
    grant = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        grant = INDEX_BITS'(i);
      end
    end
  end

endmodule
