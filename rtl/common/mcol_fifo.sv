module mcol_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             tile_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             arriving,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             nonempty,
  output logic             nonempty_next,
  output logic             full
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                        entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [COUNT_BITS-1:0]       count;

  // entries change on a push, which needs an arriving request, or a pop
  mcol_clock_gate u_gate (
    .clk(tile_clk),
    .enable(!rst_n || arriving || nonempty),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  // shift toward the head, which is then a flop and not a mux
  always_ff @(posedge entry_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (pop) begin
        if (push && (count == COUNT_BITS'(index + 1))) begin
          entries[index] <= push_data;
        end else if (index < DEPTH - 1) begin
          entries[index] <= entries[index + 1];
        end
      end else if (push && (count == COUNT_BITS'(index))) begin
        entries[index] <= push_data;
      end
    end
  end

  assign head = entries[0];

  // count and flags on the root clock, because they feed the tile gate
  always_comb begin
    nonempty_next = nonempty;
    if (push && !pop) begin
      nonempty_next = 1'b1;
    end else if (pop && !push) begin
      nonempty_next = count != COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      nonempty <= 1'b0;
      full <= 1'b0;
    end else begin
      if (push && !pop) begin
        count <= count + 1'b1;
        full <= count == COUNT_BITS'(DEPTH - 1);
      end else if (pop && !push) begin
        count <= count - 1'b1;
        full <= 1'b0;
      end
      nonempty <= nonempty_next;
    end
  end

endmodule
