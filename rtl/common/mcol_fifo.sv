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

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                                entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0]         entries;
  logic [POINTER_BITS-1:0]             head_pointer;
  logic [POINTER_BITS-1:0]             tail_pointer;
  logic [COUNT_BITS-1:0]               count;

  // entries change only on a push, which needs an arriving request
  mcol_clock_gate u_gate (
    .clk(tile_clk),
    .enable(!rst_n || arriving),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (push) begin
      entries[tail_pointer] <= push_data;
    end
  end

  // pointers and count stay on the root clock, they open the tile gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      count <= '0;
      nonempty <= 1'b0;
      full <= 1'b0;
    end else begin
      if (push) begin
        tail_pointer <= (tail_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : tail_pointer + 1'b1;
      end
      if (pop) begin
        head_pointer <= (head_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : head_pointer + 1'b1;
      end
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

  always_comb begin
    nonempty_next = nonempty;
    if (push && !pop) begin
      nonempty_next = 1'b1;
    end else if (pop && !push) begin
      nonempty_next = count != COUNT_BITS'(1);
    end
  end

  assign head = entries[head_pointer];

endmodule
