package mcol_model_pkg;

  // sizes
  localparam int TILES = 8;
  localparam int GENERATORS = 4;
  localparam int LANES = TILES * GENERATORS;
  localparam int BANKS = 8;
  localparam int MAX_DEPTH = 48;
  localparam int MIN_DEPTH = 16;
  localparam int DESCRIPTORS = 128;
  localparam int SRAM_WORDS = 256;
  localparam int MIN_RESET_CYCLES = 16;
  localparam int MIN_DESCRIPTOR_CYCLES = 128;
  localparam int STALL_LATENCY_LIMIT = 4;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_START_MASK = 8'h08;
  localparam logic [7:0] REG_STATUS = 8'h0C;
  localparam logic [7:0] REG_GEN_PTR0 = 8'h10;
  localparam logic [7:0] REG_RANGE_STICKY = 8'h30;
  localparam logic [7:0] REG_DROP_STICKY = 8'h34;
  localparam logic [7:0] REG_WAIT_STICKY = 8'h38;
  localparam logic [7:0] REG_STREAM_STICKY = 8'h3C;
  localparam logic [7:0] REG_FILL_BASE = 8'h40;
  localparam logic [7:0] REG_FILL_STEP = 8'h44;
  localparam logic [7:0] REG_FILL_COUNT = 8'h48;
  localparam logic [7:0] REG_DRAIN_BASE = 8'h50;
  localparam logic [7:0] REG_DRAIN_STEP = 8'h54;
  localparam logic [7:0] REG_DRAIN_COUNT = 8'h58;
  localparam logic [7:0] REG_STALL_COUNT = 8'h60;
  localparam logic [7:0] REG_ACCESS_COUNT = 8'h64;
  localparam logic [7:0] REG_CYCLE_COUNT = 8'h68;
  localparam logic [7:0] REG_WIN_ADDR = 8'h70;
  localparam logic [7:0] REG_WIN_LO = 8'h74;
  localparam logic [7:0] REG_WIN_HI = 8'h78;

  localparam logic [15:0] ID_MAGIC = 16'h4D43;

  // CTRL command bits
  localparam int CMD_START = 0;
  localparam int CMD_FILL_START = 1;
  localparam int CMD_DRAIN_START = 2;
  localparam int CMD_COUNT_CLEAR = 3;

  // STATUS bits
  localparam int STATUS_FILL_BUSY = 0;
  localparam int STATUS_DRAIN_BUSY = 1;
  localparam int STATUS_SEQUENCER_BUSY = 2;
  localparam int STATUS_RUNNING = 3;
  localparam int STATUS_START_PENDING = 4;
  localparam int STATUS_STALL_STOPPED = 5;
  localparam int STATUS_ACCESS_STOPPED = 6;
  localparam int STATUS_CYCLE_STOPPED = 7;

  // performance counters stop here
  localparam logic [31:0] COUNT_STOP = 32'hFFFF_FFFF;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef struct {
    bit store;
    logic [15:0] address;
  } access_t;

  // an addition that would pass all ones leaves the counter there
  function automatic logic [31:0] count_add(logic [31:0] count, longint unsigned increment);
    longint unsigned sum = longint'(count) + increment;
    return sum > longint'(COUNT_STOP) ? COUNT_STOP : 32'(sum);
  endfunction

  class descriptor;
    logic [15:0] base;
    logic [15:0] stride [3];
    logic [15:0] bound [3];
    bit store;
    bit last;
    logic [6:0] next;

    function new();
      base = '0;
      foreach (stride[level]) stride[level] = '0;
      foreach (bound[level]) bound[level] = '0;
      store = 0;
      last = 1;
      next = '0;
    endfunction

    function logic [63:0] word0();
      return {stride[2], stride[1], stride[0], base};
    endfunction

    function logic [63:0] word1();
      logic [63:0] word;
      word = '0;
      word[15:0] = bound[0];
      word[31:16] = bound[1];
      word[47:32] = bound[2];
      word[48] = store;
      word[49] = last;
      word[62:56] = next;
      return word;
    endfunction

    function void decode(logic [63:0] first, logic [63:0] second);
      base = first[15:0];
      stride[0] = first[31:16];
      stride[1] = first[47:32];
      stride[2] = first[63:48];
      bound[0] = second[15:0];
      bound[1] = second[31:16];
      bound[2] = second[47:32];
      store = second[48];
      last = second[49];
      next = second[62:56];
    endfunction

    function int unsigned accesses();
      return (int'(bound[0]) + 1) * (int'(bound[1]) + 1) * (int'(bound[2]) + 1);
    endfunction

    // i0 counts fastest; the sum wraps at 2^16
    function void expand(ref access_t list [$]);
      access_t item;
      item.store = store;
      for (int i2 = 0; i2 <= int'(bound[2]); i2++) begin
        for (int i1 = 0; i1 <= int'(bound[1]); i1++) begin
          for (int i0 = 0; i0 <= int'(bound[0]); i0++) begin
            item.address = base + 16'(i0) * stride[0] + 16'(i1) * stride[1] + 16'(i2) * stride[2];
            list.push_back(item);
          end
        end
      end
    endfunction
  endclass

  class row_model;
    int depth;

    // bank words, addressed by word address, kept for rows below the depth
    logic [15:0] memory [TILES][BANKS*MAX_DEPTH];

    logic [63:0] sram [SRAM_WORDS];
    bit sram_known [SRAM_WORDS];
    logic [31:0] staged_low;

    logic [31:0] start_mask;
    logic [31:0] gen_ptr [TILES];
    logic [15:0] fill_base;
    logic [15:0] fill_step;
    logic [15:0] fill_count;
    logic [15:0] drain_base;
    logic [15:0] drain_step;
    logic [15:0] drain_count;
    logic [7:0] win_addr;

    // CYCLE_COUNT is left out, since its value depends on when it is read
    logic [31:0] stall_count;
    logic [31:0] access_count;

    function new(int bank_depth);
      depth = bank_depth;
      foreach (sram_known[word]) sram_known[word] = 0;
      reset();
    endfunction

    // descriptor SRAM keeps its contents
    function void reset();
      foreach (memory[tile, word]) memory[tile][word] = '0;
      staged_low = '0;
      start_mask = '0;
      foreach (gen_ptr[tile]) gen_ptr[tile] = '0;
      fill_base = '0;
      fill_step = '0;
      fill_count = '0;
      drain_base = '0;
      drain_step = '0;
      drain_count = '0;
      win_addr = '0;
      stall_count = '0;
      access_count = '0;
    endfunction

    function void count_stall();
      stall_count = count_add(stall_count, 1);
    endfunction

    function void count_access();
      access_count = count_add(access_count, 1);
    endfunction

    function bit in_range(logic [15:0] address);
      return int'(address[15:3]) < depth;
    endfunction

    function logic [15:0] read_word(int tile, logic [15:0] address);
      if (!in_range(address)) return '0;
      return memory[tile][int'(address)];
    endfunction

    function void write_word(int tile, logic [15:0] address, logic [15:0] data);
      if (in_range(address)) memory[tile][int'(address)] = data;
    endfunction

    function logic [15:0] fill_address(int beat);
      return fill_base + 16'(beat) * fill_step;
    endfunction

    function logic [15:0] drain_address(int beat);
      return drain_base + 16'(beat) * drain_step;
    endfunction

    function logic [127:0] drain_beat(int beat);
      logic [127:0] data;
      for (int tile = 0; tile < TILES; tile++) data[16*tile +: 16] = read_word(tile, drain_address(beat));
      return data;
    endfunction

    function void fill_beat(int beat, logic [127:0] data);
      for (int tile = 0; tile < TILES; tile++) write_word(tile, fill_address(beat), data[16*tile +: 16]);
    endfunction

    function logic [6:0] first_descriptor(int lane);
      return 7'(gen_ptr[lane / GENERATORS] >> (8 * (lane % GENERATORS)));
    endfunction

    function descriptor read_descriptor(logic [6:0] index);
      descriptor item = new();
      item.decode(sram[2*index], sram[2*index+1]);
      return item;
    endfunction

    function bit descriptor_known(logic [6:0] index);
      return sram_known[2*index] && sram_known[2*index+1];
    endfunction

    // accesses of the chain that starts at the lane's pointer
    function void chain(int lane, ref access_t list [$]);
      logic [6:0] index = first_descriptor(lane);
      descriptor item;
      list.delete();
      for (int link = 0; link < DESCRIPTORS; link++) begin
        item = read_descriptor(index);
        item.expand(list);
        if (item.last) break;
        index = item.next;
      end
    endfunction

    function bit mapped(logic [7:0] address);
      logic [7:0] offset = {address[7:2], 2'b00};
      if (offset <= 8'h48) return 1;
      if (offset inside {8'h50, 8'h54, 8'h58, 8'h60, 8'h64, 8'h68, 8'h70, 8'h74, 8'h78}) return 1;
      return 0;
    endfunction

    function logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value = old_value;
      for (int lane = 0; lane < 4; lane++) if (strobe[lane]) value[8*lane +: 8] = data[8*lane +: 8];
      return value;
    endfunction

    // register write as the row takes it; returns the commands it carries
    function logic [3:0] write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                               output logic [1:0] response);
      logic [7:0] offset = {address[7:2], 2'b00};
      logic [31:0] value;
      logic [3:0] commands = '0;
      response = mapped(address) ? RESP_OKAY : RESP_SLVERR;
      if (response != RESP_OKAY) return commands;
      case (offset)
        REG_CTRL: begin
          commands = merge('0, data, strobe) & 32'hF;
          if (commands[CMD_COUNT_CLEAR]) begin
            stall_count = '0;
            access_count = '0;
          end
        end
        REG_START_MASK: start_mask = merge(start_mask, data, strobe);
        REG_FILL_BASE: fill_base = 16'(merge(32'(fill_base), data, strobe));
        REG_FILL_STEP: fill_step = 16'(merge(32'(fill_step), data, strobe));
        REG_FILL_COUNT: fill_count = 16'(merge(32'(fill_count), data, strobe));
        REG_DRAIN_BASE: drain_base = 16'(merge(32'(drain_base), data, strobe));
        REG_DRAIN_STEP: drain_step = 16'(merge(32'(drain_step), data, strobe));
        REG_DRAIN_COUNT: drain_count = 16'(merge(32'(drain_count), data, strobe));
        REG_WIN_ADDR: win_addr = 8'(merge(32'(win_addr), data, strobe));
        REG_STALL_COUNT: stall_count = merge(stall_count, data, strobe);
        REG_ACCESS_COUNT: access_count = merge(access_count, data, strobe);
        REG_WIN_LO: staged_low = merge(staged_low, data, strobe);
        REG_WIN_HI: begin
          // a partial high half leaves the word's contents open
          sram[win_addr] = {data, staged_low};
          sram_known[win_addr] = (strobe == 4'hF);
        end
        default: begin
          if (offset >= REG_GEN_PTR0 && offset < REG_RANGE_STICKY) begin
            value = merge(gen_ptr[(offset - REG_GEN_PTR0) / 4], data, strobe);
            gen_ptr[(offset - REG_GEN_PTR0) / 4] = value & 32'h7F7F7F7F;
          end
        end
      endcase
      return commands;
    endfunction

    // expected read; exact is low where the value follows the row's timing.
    // The two counters are exact only while nothing counts near a write.
    function logic [31:0] read(logic [7:0] address, output logic [1:0] response, output bit exact);
      logic [7:0] offset = {address[7:2], 2'b00};
      exact = 1;
      response = mapped(address) ? RESP_OKAY : RESP_SLVERR;
      if (response != RESP_OKAY) return '0;
      case (offset)
        REG_ID: return {ID_MAGIC, 8'(depth), 8'(TILES)};
        REG_CTRL: return '0;
        REG_START_MASK: return start_mask;
        REG_FILL_BASE: return 32'(fill_base);
        REG_FILL_STEP: return 32'(fill_step);
        REG_FILL_COUNT: return 32'(fill_count);
        REG_DRAIN_BASE: return 32'(drain_base);
        REG_DRAIN_STEP: return 32'(drain_step);
        REG_DRAIN_COUNT: return 32'(drain_count);
        REG_WIN_ADDR: return 32'(win_addr);
        REG_STALL_COUNT: return stall_count;
        REG_ACCESS_COUNT: return access_count;
        REG_WIN_LO: begin
          exact = sram_known[win_addr];
          return sram[win_addr][31:0];
        end
        REG_WIN_HI: begin
          exact = sram_known[win_addr];
          return sram[win_addr][63:32];
        end
        REG_STATUS, REG_RANGE_STICKY, REG_DROP_STICKY, REG_WAIT_STICKY, REG_STREAM_STICKY,
        REG_CYCLE_COUNT: begin
          exact = 0;
          return '0;
        end
        default: begin
          if (offset >= REG_GEN_PTR0 && offset < REG_RANGE_STICKY) return gen_ptr[(offset - REG_GEN_PTR0) / 4];
          return '0;
        end
      endcase
    endfunction
  endclass

  // Generator requests cycle by cycle: issue registers, conflict queues, the
  // round-robin arbiter of every bank and the stall register. Only load
  // generators are modelled, which issue in every unstalled cycle. The fill
  // port never refuses a generator and never moves a pointer, so it is left out.
  class pipeline_model;
    int pointer [TILES][BANKS];
    logic [15:0] issue [TILES][GENERATORS][$];
    logic [15:0] queue [TILES][GENERATORS][$];
    bit conflict [TILES];
    bit stall;
    int deepest;
    int crowded;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (pointer[tile, bank]) pointer[tile][bank] = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        for (int generator = 0; generator < GENERATORS; generator++) begin
          issue[tile][generator].delete();
          queue[tile][generator].delete();
        end
        conflict[tile] = 0;
      end
      stall = 0;
      deepest = 0;
      crowded = 0;
    endfunction

    function void load(int lane, ref access_t list [$]);
      foreach (list[index]) issue[lane / GENERATORS][lane % GENERATORS].push_back(list[index].address);
    endfunction

    function bit idle();
      if (stall) return 0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (conflict[tile]) return 0;
        for (int generator = 0; generator < GENERATORS; generator++)
          if (issue[tile][generator].size() != 0 || queue[tile][generator].size() != 0) return 0;
      end
      return 1;
    endfunction

    // one cycle; returns stall_out as seen during it
    function bit step();
      bit stalled = stall;
      bit any_conflict = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        bit presented [GENERATORS];
        bit queued [GENERATORS];
        bit granted [GENERATORS];
        logic [15:0] address [GENERATORS];
        logic [15:0] entry;
        bit waiting = 0;

        // a queue head goes ahead of the issue register
        for (int generator = 0; generator < GENERATORS; generator++) begin
          presented[generator] = !stalled && issue[tile][generator].size() != 0;
          queued[generator] = queue[tile][generator].size() != 0;
          granted[generator] = 0;
          if (queued[generator]) address[generator] = queue[tile][generator][0];
          else if (presented[generator]) address[generator] = issue[tile][generator][0];
        end

        // first requester at or after the pointer; the pointer moves past the winner
        for (int bank = 0; bank < BANKS; bank++) begin
          int requesters = 0;
          for (int generator = 0; generator < GENERATORS; generator++)
            if ((queued[generator] || presented[generator]) && int'(address[generator][2:0]) == bank) requesters++;
          if (requesters >= 3) crowded++;
          for (int offset = 0; offset < GENERATORS; offset++) begin
            int candidate = (pointer[tile][bank] + offset) % GENERATORS;
            if ((queued[candidate] || presented[candidate]) && int'(address[candidate][2:0]) == bank) begin
              granted[candidate] = 1;
              pointer[tile][bank] = (candidate + 1) % GENERATORS;
              break;
            end
          end
        end

        // a new request joins the tail of a queue that is not empty
        for (int generator = 0; generator < GENERATORS; generator++) begin
          if (queued[generator] && granted[generator]) void'(queue[tile][generator].pop_front());
          if (presented[generator]) begin
            entry = issue[tile][generator].pop_front();
            if (queued[generator] || !granted[generator]) queue[tile][generator].push_back(entry);
          end
          if (queue[tile][generator].size() != 0) waiting = 1;
          if (queue[tile][generator].size() > deepest) deepest = queue[tile][generator].size();
        end

        any_conflict |= conflict[tile];
        conflict[tile] = waiting;
      end
      stall = any_conflict;
      return stalled;
    endfunction
  endclass

endpackage
