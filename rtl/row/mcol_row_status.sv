module mcol_row_status
  import mcol_row_pkg::*;
(
  input  logic                      clk,
  input  logic                      row_rst_n,
  input  logic                      clk_axi_en,

  // writes from the AXI clock
  input  logic                      write_event,
  input  logic [SELECTS-1:0]        write_select,
  input  logic [31:0]               write_data,
  input  logic [3:0]                write_strobe,

  // commands, one clk cycle each
  output logic                      start_command,
  output logic                      fill_start_command,
  output logic                      drain_start_command,

  // events
  input  logic                      stall,
  input  logic [ROW_GENERATORS-1:0] running,
  input  logic [ROW_GENERATORS-1:0] range_event,
  input  logic [ROW_GENERATORS-1:0] drop_event,
  input  logic [ROW_GENERATORS-1:0] wait_event,
  input  logic [1:0]                stream_range_event,
  input  logic [mcol_pkg::TILES*3-1:0] access,
  input  logic                      fill_busy,
  input  logic                      drain_busy,
  input  logic                      sequencer_busy,
  input  logic                      start_pending,

  // registers
  output logic [STATUS_BITS-1:0]    status,
  output logic [31:0]               range_sticky,
  output logic [31:0]               drop_sticky,
  output logic [31:0]               wait_sticky,
  output logic [1:0]                stream_sticky,
  output logic [31:0]               stall_count,
  output logic [31:0]               access_count,
  output logic [31:0]               cycle_count
);

  logic        axi_first;
  logic        act;
  logic [31:0] set_bits;
  logic        count_clear;
  logic [5:0]  access_sum;
  logic [5:0]  access_sum_q;
  logic        stalled;
  logic        stall_preset;
  logic        access_preset;
  logic        cycle_preset;

  // a write lasts two clk cycles and is acted on in the first
  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      axi_first <= 1'b0;
    end else begin
      axi_first <= clk_axi_en;
    end
  end

  assign act = write_event && axi_first;
  assign set_bits = write_data & byte_mask(write_strobe);

  assign start_command = act && write_select[SEL_CTRL] && set_bits[CMD_START];
  assign fill_start_command = act && write_select[SEL_CTRL] && set_bits[CMD_FILL_START];
  assign drain_start_command = act && write_select[SEL_CTRL] && set_bits[CMD_DRAIN_START];
  assign count_clear = act && write_select[SEL_CTRL] && set_bits[CMD_COUNT_CLEAR];
  assign stall_preset = act && write_select[SEL_STALL_COUNT];
  assign access_preset = act && write_select[SEL_ACCESS_COUNT];
  assign cycle_preset = act && write_select[SEL_CYCLE_COUNT];

  // sticky bits: a set in the cycle of a clear wins
  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      range_sticky <= '0;
      drop_sticky <= '0;
      wait_sticky <= '0;
      stream_sticky <= '0;
    end else begin
      range_sticky <= (range_sticky & ~({32{act && write_select[SEL_RANGE]}} & set_bits)) | range_event;
      drop_sticky <= (drop_sticky & ~({32{act && write_select[SEL_DROP]}} & set_bits)) | drop_event;
      wait_sticky <= (wait_sticky & ~({32{act && write_select[SEL_WAIT]}} & set_bits)) | wait_event;
      stream_sticky <= (stream_sticky & ~({2{act && write_select[SEL_STREAM]}} & set_bits[1:0])) | stream_range_event;
    end
  end

  // counters
  always_comb begin
    access_sum = '0;
    for (int tile = 0; tile < mcol_pkg::TILES; tile++) begin
      access_sum = access_sum + 6'(access[3 * tile +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      access_sum_q <= '0;
      stalled <= 1'b0;
      stall_count <= '0;
      access_count <= '0;
      cycle_count <= '0;
    end else begin
      access_sum_q <= access_sum;
      stalled <= stall;
      if (count_clear) begin
        stall_count <= '0;
        access_count <= '0;
        cycle_count <= '0;
      end else begin
        // a preset takes the place of that cycle's increment
        stall_count <= stall_preset ? merge_bytes(stall_count, write_data, write_strobe)
                                    : saturating_add(stall_count, 6'(stalled));
        access_count <= access_preset ? merge_bytes(access_count, write_data, write_strobe)
                                      : saturating_add(access_count, access_sum_q);
        cycle_count <= cycle_preset ? merge_bytes(cycle_count, write_data, write_strobe)
                                    : saturating_add(cycle_count, 6'd1);
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      status <= '0;
    end else begin
      status[STATUS_FILL_BUSY] <= fill_busy;
      status[STATUS_DRAIN_BUSY] <= drain_busy;
      status[STATUS_SEQUENCER_BUSY] <= sequencer_busy;
      status[STATUS_RUNNING] <= |running;
      status[STATUS_START_PENDING] <= start_pending;
      status[STATUS_STALL_STOPPED] <= &stall_count;
      status[STATUS_ACCESS_STOPPED] <= &access_count;
      status[STATUS_CYCLE_STOPPED] <= &cycle_count;
    end
  end

endmodule
