module mcol_return_buffer (
  input  logic        clk,
  input  logic        tile_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall_in,

  input  logic        issue_read,
  input  logic [1:0]  slot_write,
  input  logic [15:0] slot_data,

  output logic        pointer,
  output logic        busy,
  output logic        lane_valid,
  output logic [15:0] lane_data
);

  logic             lane_clk;
  logic [1:0]       slot_valid;
  logic [1:0][15:0] slot_word;

  // The pointer must step in every unstalled cycle while a read is in flight,
  // and the gate stays open for that time.
  mcol_clock_gate u_gate (
    .clk(tile_clk),
    .enable(!rst_n || issue_read || busy),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  assign busy = slot_valid != '0;

  // lane pointer, frozen, and the tag of the read presented now
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      pointer <= 1'b0;
    end else if (!stall_in) begin
      pointer <= !pointer;
    end
  end

  // a slot is taken at issue and released when the lane has shown it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (!stall_in) begin
      slot_valid[pointer] <= issue_read;
    end
  end

  // data by tag, never frozen
  always_ff @(posedge lane_clk) begin
    if (slot_write[0]) begin
      slot_word[0] <= slot_data;
    end
    if (slot_write[1]) begin
      slot_word[1] <= slot_data;
    end
  end

  // the lane shows nothing while the tile's reset register is asserted, as the slot valid bits
  // clear only at the end of its first cycle
  assign lane_valid = slot_valid[pointer] && rst_n;
  assign lane_data = slot_word[pointer];

endmodule
