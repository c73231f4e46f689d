module mcol_row_stream
  import mcol_row_pkg::*;
(
  input  logic                       clk,
  input  logic                       row_rst_n,
  input  logic                       ports_open,

  // stream handshakes
  input  logic                       fill_valid,
  output logic                       fill_ready,
  output logic                       drain_valid,
  input  logic                       drain_ready,

  // commands and settings
  input  logic                       fill_start_command,
  input  logic                       drain_start_command,
  input  logic [15:0]                fill_base,
  input  logic [15:0]                fill_step,
  input  logic [15:0]                fill_count,
  input  logic [15:0]                drain_count,

  // to every slice
  output logic                       fill_take,
  output logic [15:0]                fill_address,
  output logic                       drain_token,
  output logic                       drain_start,
  output logic                       drain_load,
  output logic                       drain_open,

  // from the slices
  input  logic [mcol_pkg::TILES-1:0] fill_room,
  input  logic [mcol_pkg::TILES-1:0] drain_arrive,
  input  logic [mcol_pkg::TILES-1:0] drain_range,

  output logic                       fill_busy,
  output logic                       drain_busy,
  output logic [1:0]                 stream_range_event
);

  localparam int TILES = mcol_pkg::TILES;
  localparam int AVAIL_BITS = $clog2(RETURN_DEPTH + 1);

  logic [15:0]                 fill_left;
  logic                        fill_accept;
  logic                        fill_beat;
  logic                        fill_more;
  logic                        fill_range;
  logic [15:0]                 fill_increment;

  logic [15:0]                 drain_tokens;
  logic [15:0]                 drain_beats;
  logic                        drain_accept;
  logic                        drain_taken;
  logic [AVAIL_BITS-1:0]       drain_used;
  logic [AVAIL_BITS-1:0]       drain_used_next;
  logic                        token_next;
  logic [TILES-1:0][AVAIL_BITS-1:0] avail;
  logic [TILES-1:0][AVAIL_BITS-1:0] avail_sum;
  logic [TILES-1:0]            keep_ready;
  logic [TILES-1:0]            pop_ready;
  logic                        beat_ready;

  // fill transfer, with fill_ready a register that leaves every slice room for one more beat
  assign fill_busy = fill_left != '0;
  assign fill_accept = fill_start_command && !fill_busy;
  assign fill_beat = fill_valid && fill_ready;

  always_comb begin
    if (fill_accept) begin
      fill_more = fill_count != '0;
    end else begin
      fill_more = fill_left > 16'd1 || (fill_left == 16'd1 && !fill_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      fill_left <= '0;
      fill_ready <= 1'b0;
      fill_take <= 1'b0;
      fill_range <= 1'b0;
    end else begin
      if (fill_accept) begin
        fill_left <= fill_count;
      end else if (fill_beat) begin
        fill_left <= fill_left - 16'd1;
      end
      fill_ready <= ports_open && fill_more && fill_room == '1;
      fill_take <= fill_beat;
      fill_range <= fill_take && out_of_range(fill_address);
    end
  end

  // each queued word carries its own address, so a new transfer can start behind the last beat.
  // FILL_STEP comes from the AXI block at the west end and is copied next to the adder.
  always_ff @(posedge clk) begin
    fill_increment <= fill_step;
    if (fill_accept) begin
      fill_address <= fill_base;
    end else if (fill_take) begin
      fill_address <= fill_address + fill_increment;
    end
  end

  // drain transfer, one token per beat to every slice. Every slice takes the same tokens and
  // releases its word with the same beat, so one count of reserved words covers all return buffers.
  assign drain_busy = drain_beats != '0 || drain_start;
  assign drain_accept = drain_start_command && !drain_busy;
  assign drain_taken = drain_valid && drain_ready;

  assign token_next = !drain_start
                   && drain_tokens != '0
                   && 32'(drain_used) + 32'(drain_token) <= RETURN_DEPTH - 1;
  assign drain_used_next = drain_used + AVAIL_BITS'(drain_token) - AVAIL_BITS'(drain_load);

  // drain_ready reaches every slice's output register, so it meets only two gates on the way
  assign drain_load = beat_ready && (!drain_valid || drain_ready);

  // every term that drain_load selects is prepared without it
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      avail_sum[tile] = avail[tile] + AVAIL_BITS'(drain_arrive[tile]);
      keep_ready[tile] = avail_sum[tile] != '0;
      pop_ready[tile] = avail_sum[tile] > AVAIL_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      drain_tokens <= '0;
      drain_beats <= '0;
      drain_token <= 1'b0;
      drain_start <= 1'b0;
      drain_valid <= 1'b0;
      drain_used <= '0;
      drain_open <= 1'b0;
      avail <= '0;
      beat_ready <= 1'b0;
    end else begin
      drain_start <= drain_accept;
      if (drain_accept) begin
        drain_beats <= drain_count;
      end else if (drain_taken) begin
        drain_beats <= drain_beats - 16'd1;
      end
      drain_token <= token_next;
      if (drain_accept) begin
        drain_tokens <= drain_count;
      end else if (token_next) begin
        drain_tokens <= drain_tokens - 16'd1;
      end
      drain_used <= drain_used_next;
      drain_open <= drain_used_next != '0;
      drain_valid <= drain_load || (drain_valid && !drain_ready);
      for (int tile = 0; tile < TILES; tile++) begin
        avail[tile] <= drain_load ? avail_sum[tile] - AVAIL_BITS'(1) : avail_sum[tile];
      end
      beat_ready <= drain_load ? pop_ready == '1 : keep_ready == '1;
    end
  end

  assign stream_range_event = {|drain_range, fill_range};

endmodule
