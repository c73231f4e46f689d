package mcol_row_pkg;

  localparam int ROW_GENERATORS = mcol_pkg::TILES * mcol_pkg::GENERATORS;

  // register word index, address[7:2]
  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_START_MASK = 6'd2;
  localparam logic [5:0] REG_STATUS = 6'd3;
  localparam logic [5:0] REG_GEN_PTR0 = 6'd4;
  localparam logic [5:0] REG_RANGE_STICKY = 6'd12;
  localparam logic [5:0] REG_DROP_STICKY = 6'd13;
  localparam logic [5:0] REG_WAIT_STICKY = 6'd14;
  localparam logic [5:0] REG_STREAM_STICKY = 6'd15;
  localparam logic [5:0] REG_FILL_BASE = 6'd16;
  localparam logic [5:0] REG_FILL_STEP = 6'd17;
  localparam logic [5:0] REG_FILL_COUNT = 6'd18;
  localparam logic [5:0] REG_DRAIN_BASE = 6'd20;
  localparam logic [5:0] REG_DRAIN_STEP = 6'd21;
  localparam logic [5:0] REG_DRAIN_COUNT = 6'd22;
  localparam logic [5:0] REG_STALL_COUNT = 6'd24;
  localparam logic [5:0] REG_ACCESS_COUNT = 6'd25;
  localparam logic [5:0] REG_CYCLE_COUNT = 6'd26;
  localparam logic [5:0] REG_WIN_ADDR = 6'd28;
  localparam logic [5:0] REG_WIN_LO = 6'd29;
  localparam logic [5:0] REG_WIN_HI = 6'd30;

  localparam logic [15:0] ID_CODE = 16'h4D43;

  // CTRL command bits
  localparam int CMD_START = 0;
  localparam int CMD_FILL_START = 1;
  localparam int CMD_DRAIN_START = 2;
  localparam int CMD_COUNT_CLEAR = 3;

  // write-1-to-clear and command registers seen by the clk logic
  localparam int SEL_CTRL = 0;
  localparam int SEL_RANGE = 1;
  localparam int SEL_DROP = 2;
  localparam int SEL_WAIT = 3;
  localparam int SEL_STREAM = 4;
  localparam int SEL_STALL_COUNT = 5;
  localparam int SEL_ACCESS_COUNT = 6;
  localparam int SEL_CYCLE_COUNT = 7;
  localparam int SELECTS = 8;

  // STATUS bits
  localparam int STATUS_FILL_BUSY = 0;
  localparam int STATUS_DRAIN_BUSY = 1;
  localparam int STATUS_SEQUENCER_BUSY = 2;
  localparam int STATUS_RUNNING = 3;
  localparam int STATUS_START_PENDING = 4;
  localparam int STATUS_STALL_STOPPED = 5;
  localparam int STATUS_ACCESS_STOPPED = 6;
  localparam int STATUS_CYCLE_STOPPED = 7;
  localparam int STATUS_BITS = 8;

  // stream slice buffers, words per tile
  localparam int FILL_DEPTH = 4;
  localparam int RETURN_DEPTH = 8;

  // sequencer SRAM slot
  typedef enum logic [2:0] {
    OP_NONE,
    OP_WORD0,
    OP_WORD1,
    OP_READ,
    OP_WRITE,
    OP_APPLY,
    OP_START
  } op_t;

  function automatic logic register_mapped(input logic [5:0] index);
    register_mapped = index < 6'd31
                   && index != 6'd19
                   && index != 6'd23
                   && index != 6'd27;
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    merge_bytes = (old_value & ~byte_mask(strobe)) | (new_value & byte_mask(strobe));
  endfunction

  // performance counters stop at all ones
  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [5:0] increment);
    logic [32:0] sum;
    sum = 33'(count) + 33'(increment);
    saturating_add = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic out_of_range(input logic [15:0] address);
    out_of_range = address[15:3] >= 13'(mcol_pkg::BANK_DEPTH);
  endfunction

endpackage
