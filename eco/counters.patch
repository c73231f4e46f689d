diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -206,8 +206,9 @@
      - ``STATUS``
      - RO
      - 0 fill busy; 1 drain busy; 2 sequencer busy; 3 any generator
-       running; 4 start pending. The bits are registered and follow the
-       state one cycle late.
+       running; 4 start pending; 5 ``STALL_COUNT`` stopped; 6
+       ``ACCESS_COUNT`` stopped; 7 ``CYCLE_COUNT`` stopped. The bits are
+       registered and follow the state one cycle late.
    * - 0x10 to 0x2C
      - ``GEN_PTR0`` to ``GEN_PTR7``
      - RW
@@ -257,17 +258,17 @@
      - 15:0
    * - 0x60
      - ``STALL_COUNT``
-     - RO
-     - Stalled cycles since reset or ``COUNT_CLEAR``
+     - RW
+     - Stalled cycles since reset, ``COUNT_CLEAR`` or the last write
    * - 0x64
      - ``ACCESS_COUNT``
-     - RO
-     - Bank accesses by generators since reset or ``COUNT_CLEAR``. An
-       access to a row out of range is not counted.
+     - RW
+     - Bank accesses by generators since reset, ``COUNT_CLEAR`` or the
+       last write. An access to a row out of range is not counted.
    * - 0x68
      - ``CYCLE_COUNT``
-     - RO
-     - Cycles since reset or ``COUNT_CLEAR``
+     - RW
+     - Cycles since reset, ``COUNT_CLEAR`` or the last write
    * - 0x70
      - ``WIN_ADDR``
      - RW
@@ -286,8 +287,31 @@
        that a write leaves out keeps the value of the last ``WIN_HI``
        write
 
-Counters wrap at 2^32. Every field that is not listed reads as zero, and
-writes to it are ignored.
+Every field that is not listed reads as zero, and writes to it are ignored.
+
+Performance counters
+--------------------
+
+``STALL_COUNT``, ``ACCESS_COUNT`` and ``CYCLE_COUNT`` stop at 0xFFFFFFFF.
+An addition that would pass it leaves the counter at 0xFFFFFFFF, which
+matters for ``ACCESS_COUNT``, since it adds up to 32 in a cycle. With every
+generator accessing in every cycle, ``ACCESS_COUNT`` stops after 2^27
+cycles (127 ms at 1.06 GHz). ``CYCLE_COUNT`` stops after 2^32 - 1 cycles
+(4.05 s).
+
+``STATUS`` bit 5, 6 or 7 reads 1 while ``STALL_COUNT``, ``ACCESS_COUNT`` or
+``CYCLE_COUNT`` holds 0xFFFFFFFF. Like bits 0 to 4, it follows the counter
+one cycle late, so a read of ``STATUS`` in the cycle in which a counter
+stops may still show 0. After reset or ``COUNT_CLEAR`` the bit reads 0 one
+cycle after the counter.
+
+A write to a counter replaces the bytes that its strobes select and leaves
+the other bytes as they are. It takes effect in the first ``clk`` cycle of
+the write (see the next section). In that cycle the counter takes the merged
+value and that cycle's increment is lost, and counting goes on from the new
+value in the next cycle. A write can start a stopped counter again, and a
+write of 0xFFFFFFFF stops it. ``COUNT_CLEAR`` clears all three counters,
+stopped or not. The write gets an OKAY response.
 
 Events and commands across clocks
 ---------------------------------
diff -ruN a/model/mcol_model_pkg.sv b/model/mcol_model_pkg.sv
--- a/model/mcol_model_pkg.sv
+++ b/model/mcol_model_pkg.sv
@@ -50,6 +50,12 @@
   localparam int STATUS_SEQUENCER_BUSY = 2;
   localparam int STATUS_RUNNING = 3;
   localparam int STATUS_START_PENDING = 4;
+  localparam int STATUS_STALL_STOPPED = 5;
+  localparam int STATUS_ACCESS_STOPPED = 6;
+  localparam int STATUS_CYCLE_STOPPED = 7;
+
+  // performance counters stop here
+  localparam logic [31:0] COUNT_STOP = 32'hFFFF_FFFF;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -59,6 +65,12 @@
     logic [15:0] address;
   } access_t;
 
+  // an addition that would pass all ones leaves the counter there
+  function automatic logic [31:0] count_add(logic [31:0] count, longint unsigned increment);
+    longint unsigned sum = longint'(count) + increment;
+    return sum > longint'(COUNT_STOP) ? COUNT_STOP : 32'(sum);
+  endfunction
+
   class descriptor;
     logic [15:0] base;
     logic [15:0] stride [3];
@@ -144,6 +156,10 @@
     logic [15:0] drain_count;
     logic [7:0] win_addr;
 
+    // CYCLE_COUNT is left out, since its value depends on when it is read
+    logic [31:0] stall_count;
+    logic [31:0] access_count;
+
     function new(int bank_depth);
       depth = bank_depth;
       foreach (sram_known[word]) sram_known[word] = 0;
@@ -163,6 +179,16 @@
       drain_step = '0;
       drain_count = '0;
       win_addr = '0;
+      stall_count = '0;
+      access_count = '0;
+    endfunction
+
+    function void count_stall();
+      stall_count = count_add(stall_count, 1);
+    endfunction
+
+    function void count_access();
+      access_count = count_add(access_count, 1);
     endfunction
 
     function bit in_range(logic [15:0] address);
@@ -245,7 +271,13 @@
       response = mapped(address) ? RESP_OKAY : RESP_SLVERR;
       if (response != RESP_OKAY) return commands;
       case (offset)
-        REG_CTRL: commands = merge('0, data, strobe) & 32'hF;
+        REG_CTRL: begin
+          commands = merge('0, data, strobe) & 32'hF;
+          if (commands[CMD_COUNT_CLEAR]) begin
+            stall_count = '0;
+            access_count = '0;
+          end
+        end
         REG_START_MASK: start_mask = merge(start_mask, data, strobe);
         REG_FILL_BASE: fill_base = 16'(merge(32'(fill_base), data, strobe));
         REG_FILL_STEP: fill_step = 16'(merge(32'(fill_step), data, strobe));
@@ -254,6 +286,8 @@
         REG_DRAIN_STEP: drain_step = 16'(merge(32'(drain_step), data, strobe));
         REG_DRAIN_COUNT: drain_count = 16'(merge(32'(drain_count), data, strobe));
         REG_WIN_ADDR: win_addr = 8'(merge(32'(win_addr), data, strobe));
+        REG_STALL_COUNT: stall_count = merge(stall_count, data, strobe);
+        REG_ACCESS_COUNT: access_count = merge(access_count, data, strobe);
         REG_WIN_LO: staged_low = merge(staged_low, data, strobe);
         REG_WIN_HI: begin
           // a partial high half leaves the word's contents open
@@ -270,7 +304,8 @@
       return commands;
     endfunction
 
-    // expected read; exact is low where the value follows the row's timing
+    // expected read; exact is low where the value follows the row's timing.
+    // The two counters are exact only while nothing counts near a write.
     function logic [31:0] read(logic [7:0] address, output logic [1:0] response, output bit exact);
       logic [7:0] offset = {address[7:2], 2'b00};
       exact = 1;
@@ -287,6 +322,8 @@
         REG_DRAIN_STEP: return 32'(drain_step);
         REG_DRAIN_COUNT: return 32'(drain_count);
         REG_WIN_ADDR: return 32'(win_addr);
+        REG_STALL_COUNT: return stall_count;
+        REG_ACCESS_COUNT: return access_count;
         REG_WIN_LO: begin
           exact = sram_known[win_addr];
           return sram[win_addr][31:0];
@@ -296,7 +333,7 @@
           return sram[win_addr][63:32];
         end
         REG_STATUS, REG_RANGE_STICKY, REG_DROP_STICKY, REG_WAIT_STICKY, REG_STREAM_STICKY,
-        REG_STALL_COUNT, REG_ACCESS_COUNT, REG_CYCLE_COUNT: begin
+        REG_CYCLE_COUNT: begin
           exact = 0;
           return '0;
         end
diff -ruN a/rtl/row/mcol_row_axi.sv b/rtl/row/mcol_row_axi.sv
--- a/rtl/row/mcol_row_axi.sv
+++ b/rtl/row/mcol_row_axi.sv
@@ -24,7 +24,7 @@
   output logic [31:0]                 axi_rdata,
   output logic [1:0]                  axi_rresp,
 
-  // read-only registers, from the clk logic
+  // registers of the clk logic
   input  logic [STATUS_BITS-1:0]      status,
   input  logic [31:0]                 range_sticky,
   input  logic [31:0]                 drop_sticky,
@@ -212,6 +212,9 @@
         write_select[SEL_DROP] <= aw_index == REG_DROP_STICKY;
         write_select[SEL_WAIT] <= aw_index == REG_WAIT_STICKY;
         write_select[SEL_STREAM] <= aw_index == REG_STREAM_STICKY;
+        write_select[SEL_STALL_COUNT] <= aw_index == REG_STALL_COUNT;
+        write_select[SEL_ACCESS_COUNT] <= aw_index == REG_ACCESS_COUNT;
+        write_select[SEL_CYCLE_COUNT] <= aw_index == REG_CYCLE_COUNT;
         write_data <= w_data;
         write_strobe <= w_strb;
       end
diff -ruN a/rtl/row/mcol_row_pkg.sv b/rtl/row/mcol_row_pkg.sv
--- a/rtl/row/mcol_row_pkg.sv
+++ b/rtl/row/mcol_row_pkg.sv
@@ -39,7 +39,10 @@
   localparam int SEL_DROP = 2;
   localparam int SEL_WAIT = 3;
   localparam int SEL_STREAM = 4;
-  localparam int SELECTS = 5;
+  localparam int SEL_STALL_COUNT = 5;
+  localparam int SEL_ACCESS_COUNT = 6;
+  localparam int SEL_CYCLE_COUNT = 7;
+  localparam int SELECTS = 8;
 
   // STATUS bits
   localparam int STATUS_FILL_BUSY = 0;
@@ -47,7 +50,10 @@
   localparam int STATUS_SEQUENCER_BUSY = 2;
   localparam int STATUS_RUNNING = 3;
   localparam int STATUS_START_PENDING = 4;
-  localparam int STATUS_BITS = 5;
+  localparam int STATUS_STALL_STOPPED = 5;
+  localparam int STATUS_ACCESS_STOPPED = 6;
+  localparam int STATUS_CYCLE_STOPPED = 7;
+  localparam int STATUS_BITS = 8;
 
   // stream slice buffers, words per tile
   localparam int FILL_DEPTH = 4;
@@ -83,6 +89,13 @@
     merge_bytes = (old_value & ~byte_mask(strobe)) | (new_value & byte_mask(strobe));
   endfunction
 
+  // performance counters stop at all ones
+  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [5:0] increment);
+    logic [32:0] sum;
+    sum = 33'(count) + 33'(increment);
+    saturating_add = sum[31:0] | {32{sum[32]}};
+  endfunction
+
   function automatic logic out_of_range(input logic [15:0] address);
     out_of_range = address[15:3] >= 13'(mcol_pkg::BANK_DEPTH);
   endfunction
diff -ruN a/rtl/row/mcol_row_status.sv b/rtl/row/mcol_row_status.sv
--- a/rtl/row/mcol_row_status.sv
+++ b/rtl/row/mcol_row_status.sv
@@ -47,6 +47,15 @@
   logic [5:0]  access_sum;
   logic [5:0]  access_sum_q;
   logic        stalled;
+  logic        stall_preset;
+  logic        access_preset;
+  logic        cycle_preset;
+  logic [31:0] stall_merged;
+  logic [31:0] access_merged;
+  logic [31:0] cycle_merged;
+  logic [31:0] stall_added;
+  logic [31:0] access_added;
+  logic [31:0] cycle_added;
 
   // a write lasts two clk cycles and is acted on in the first
   always_ff @(posedge clk) begin
@@ -64,6 +73,9 @@
   assign fill_start_command = act && write_select[SEL_CTRL] && set_bits[CMD_FILL_START];
   assign drain_start_command = act && write_select[SEL_CTRL] && set_bits[CMD_DRAIN_START];
   assign count_clear = act && write_select[SEL_CTRL] && set_bits[CMD_COUNT_CLEAR];
+  assign stall_preset = act && write_select[SEL_STALL_COUNT];
+  assign access_preset = act && write_select[SEL_ACCESS_COUNT];
+  assign cycle_preset = act && write_select[SEL_CYCLE_COUNT];
 
   // sticky bits: a set in the cycle of a clear wins
   always_ff @(posedge clk) begin
@@ -88,6 +100,15 @@
     end
   end
 
+  // A preset takes the merged value in place of the sum. The choice is written as an exclusive or, so
+  // that each counter flop keeps the type that synthesis gave it before the counters could be preset.
+  assign stall_merged = merge_bytes(stall_count, write_data, write_strobe);
+  assign access_merged = merge_bytes(access_count, write_data, write_strobe);
+  assign cycle_merged = merge_bytes(cycle_count, write_data, write_strobe);
+  assign stall_added = saturating_add(stall_count, 6'(stalled));
+  assign access_added = saturating_add(access_count, access_sum_q);
+  assign cycle_added = saturating_add(cycle_count, 6'd1);
+
   always_ff @(posedge clk) begin
     if (!row_rst_n) begin
       access_sum_q <= '0;
@@ -103,9 +124,9 @@
         access_count <= '0;
         cycle_count <= '0;
       end else begin
-        stall_count <= stall_count + 32'(stalled);
-        access_count <= access_count + 32'(access_sum_q);
-        cycle_count <= cycle_count + 32'd1;
+        stall_count <= stall_added ^ ({32{stall_preset}} & (stall_added ^ stall_merged));
+        access_count <= access_added ^ ({32{access_preset}} & (access_added ^ access_merged));
+        cycle_count <= cycle_added ^ ({32{cycle_preset}} & (cycle_added ^ cycle_merged));
       end
     end
   end
@@ -120,6 +141,9 @@
       status[STATUS_SEQUENCER_BUSY] <= sequencer_busy;
       status[STATUS_RUNNING] <= |running;
       status[STATUS_START_PENDING] <= start_pending;
+      status[STATUS_STALL_STOPPED] <= &stall_count;
+      status[STATUS_ACCESS_STOPPED] <= &access_count;
+      status[STATUS_CYCLE_STOPPED] <= &cycle_count;
     end
   end
 
diff -ruN a/tb/mcol_row_tb.sv b/tb/mcol_row_tb.sv
--- a/tb/mcol_row_tb.sv
+++ b/tb/mcol_row_tb.sv
@@ -123,11 +123,9 @@
   longint lane_first_cycle [LANES];
   int stall_run = 0;
   int longest_stall = 0;
-  longint stall_cycles = 0;
   longint stall_total = 0;
 
   // accesses
-  longint accesses = 0;
   longint lane_words = 0;
   longint store_beats = 0;
   bit window_open = 0;
@@ -176,8 +174,6 @@
     drain_active = 0;
     aw_queue.delete();
     w_queue.delete();
-    stall_cycles = 0;
-    accesses = 0;
   endfunction
 
   // a START as the row takes it
@@ -244,10 +240,6 @@
       drain_run_base = model.drain_base;
       drain_run_step = model.drain_step;
     end
-    if (commands[CMD_COUNT_CLEAR]) begin
-      stall_cycles = 0;
-      accesses = 0;
-    end
   endfunction
 
   function automatic logic [15:0] stream_address(logic [15:0] base, logic [15:0] step, int beat);
@@ -269,7 +261,7 @@
         expected = model.read_word(lane / GENERATORS, item.address);
         if (!model.in_range(item.address)) range_expected[lane] = 1;
         else begin
-          accesses++;
+          model.count_access();
           if (window_open) window_accesses++;
         end
         lane_words++;
@@ -310,7 +302,7 @@
       item = store_expected[lane].pop_front();
       if (!model.in_range(item.address)) range_expected[lane] = 1;
       else begin
-        accesses++;
+        model.count_access();
         if (window_open) window_accesses++;
       end
       store_beats++;
@@ -487,7 +479,7 @@
         if (stall_run > longest_stall) longest_stall = stall_run;
         if (stall_run == STALL_WATCHDOG) fail($sformatf("stall_out high for %0d cycles in a row", STALL_WATCHDOG));
         stall_total++;
-        stall_cycles++;
+        model.count_stall();
         stall_since_start = 1;
         if (!stall_allowed) fail("stall_out high in a conflict-free run");
       end
@@ -765,8 +757,8 @@
   endtask
 
   task automatic check_counters();
-    axi_expect(REG_STALL_COUNT, 32'(stall_cycles), "STALL_COUNT");
-    axi_expect(REG_ACCESS_COUNT, 32'(accesses), "ACCESS_COUNT");
+    axi_expect(REG_STALL_COUNT, model.stall_count, "STALL_COUNT");
+    axi_expect(REG_ACCESS_COUNT, model.access_count, "ACCESS_COUNT");
   endtask
 
   // descriptors
@@ -801,8 +793,8 @@
 
   initial begin wait (run_started); if (test == "workload") begin test_workload(); run_done = 1; end end
   initial begin wait (run_started); if (test == "conflicts") begin test_conflicts(); run_done = 1; end end
-  initial begin wait (run_started); if (test == "reset") begin test_reset(); run_done = 1; end end
-  initial begin wait (run_started); if (test == "axi") begin test_axi(); run_done = 1; end end
+  initial begin wait (run_started); if (test == "reset") begin test_reset(); begin_run(); test_counter_reset(); run_done = 1; end end
+  initial begin wait (run_started); if (test == "axi") begin test_axi(); begin_run(); test_counter_stop(); begin_run(); test_counter_write(); run_done = 1; end end
   initial begin wait (run_started); if (test == "idle") begin test_idle(); run_done = 1; end end
   initial begin wait (run_started); if (test == "short") begin test_short(); run_done = 1; end end
   initial begin wait (run_started); if (test == "common_start") begin test_common_start(); run_done = 1; end end
diff -ruN a/tb/mcol_row_tests.svh b/tb/mcol_row_tests.svh
--- a/tb/mcol_row_tests.svh
+++ b/tb/mcol_row_tests.svh
@@ -808,9 +808,9 @@
 
   task automatic test_axi();
     logic [7:0] writable [$] = '{REG_START_MASK, REG_FILL_BASE, REG_FILL_STEP, REG_FILL_COUNT, REG_DRAIN_BASE,
-                                 REG_DRAIN_STEP, REG_DRAIN_COUNT, REG_WIN_ADDR};
+                                 REG_DRAIN_STEP, REG_DRAIN_COUNT, REG_WIN_ADDR, REG_STALL_COUNT, REG_ACCESS_COUNT};
     logic [7:0] unmapped [$] = '{8'h4C, 8'h5C, 8'h6C, 8'h7C, 8'h80, 8'hA4, 8'hFC};
-    logic [7:0] read_only [$] = '{REG_ID, REG_STATUS, REG_STALL_COUNT, REG_ACCESS_COUNT, REG_CYCLE_COUNT};
+    logic [7:0] read_only [$] = '{REG_ID, REG_STATUS};
     logic [31:0] data;
     logic [31:0] cycle_first;
     for (int tile = 0; tile < TILES; tile++) writable.push_back(REG_GEN_PTR0 + 8'(4 * tile));
@@ -826,7 +826,8 @@
     // over zeros; every register takes random data and strobes, read back
     // also with address bits 1:0 set
     foreach (writable[index]) begin
-      bit every_strobe = writable[index] inside {REG_START_MASK, REG_GEN_PTR0 + 8'h04, REG_DRAIN_STEP, REG_WIN_ADDR};
+      bit every_strobe = writable[index] inside {REG_START_MASK, REG_GEN_PTR0 + 8'h04, REG_DRAIN_STEP, REG_WIN_ADDR,
+                                                 REG_ACCESS_COUNT};
       for (int strobe = 1; strobe < 16 && every_strobe; strobe <<= 1) begin
         axi_write(writable[index], '1);
         axi_write(writable[index], '0, 4'(15 - strobe));
@@ -845,6 +846,7 @@
       axi_expect(unmapped[index], 32'h0, "unmapped read");
     end
     axi_check(REG_ID);
+    axi_expect(REG_STATUS, 32'h0, "STATUS after writes to it");
     foreach (writable[index]) axi_check(writable[index]);
 
     // address well ahead of data, and data well ahead of address
@@ -895,6 +897,16 @@
     axi_expect(REG_STALL_COUNT, 32'h0, "STALL_COUNT");
     axi_expect(REG_ACCESS_COUNT, 32'h0, "ACCESS_COUNT");
 
+    // CYCLE_COUNT counts on from a written value; a byte strobe keeps the other bytes
+    axi_write(REG_CYCLE_COUNT, 32'h8000_0000);
+    axi_read(REG_CYCLE_COUNT, data);
+    if (data < 32'h8000_0000 || data > 32'h8000_0040)
+      fail($sformatf("CYCLE_COUNT read 0x%08h soon after a write of 0x80000000", data));
+    axi_write(REG_CYCLE_COUNT, 32'h00A5_0000, 4'b0100);
+    axi_read(REG_CYCLE_COUNT, data);
+    if (data[31:16] !== 16'h80A5 || data[15:0] > 16'h0080)
+      fail($sformatf("CYCLE_COUNT read 0x%08h soon after a write of 0xA5 to byte 2 over 0x800000xx", data));
+
     sticky_clear_sweep();
     check_stickies();
 
@@ -1020,3 +1032,444 @@
     run_generators('1, 4000);
     check_stickies();
   endtask
+
+  // performance counters: 0 STALL_COUNT, 1 ACCESS_COUNT and 2 CYCLE_COUNT,
+  // each shown by STATUS bit 5 + counter
+  string counter_names [3] = '{"STALL_COUNT", "ACCESS_COUNT", "CYCLE_COUNT"};
+  string access_names [3] = '{"counter read", "STATUS read", "counter write"};
+
+  // offsets in clk_axi cycles between a write and a read that runs beside it
+  localparam int SWEEP = 6;
+
+  function automatic logic [7:0] counter_register(int counter);
+    return REG_STALL_COUNT + 8'(4 * counter);
+  endfunction
+
+  function automatic logic [2:0] stopped_bits(logic [31:0] status);
+    return status[STATUS_CYCLE_STOPPED:STATUS_STALL_STOPPED];
+  endfunction
+
+  // at the falling edge before a clk_axi edge, so that every sequence below
+  // starts on the same phase and repeats with the same timing
+  task automatic before_axi_edge();
+    @(negedge clk);
+    while (!clk_axi_en) @(negedge clk);
+  endtask
+
+  task automatic write_read(logic [7:0] write_address, logic [31:0] data, logic [7:0] read_address,
+                            output logic [31:0] value);
+    before_axi_edge();
+    axi_write(write_address, data);
+    axi_read(read_address, value);
+  endtask
+
+  task automatic two_writes_read(logic [7:0] first_address, logic [31:0] first_data, logic [7:0] second_address,
+                                 logic [31:0] second_data, logic [3:0] second_strobe, logic [7:0] read_address,
+                                 output logic [31:0] value);
+    before_axi_edge();
+    axi_write(first_address, first_data);
+    axi_write(second_address, second_data, second_strobe);
+    axi_read(read_address, value);
+  endtask
+
+  // a read that starts offset clk_axi cycles after a write
+  task automatic write_beside_read(logic [7:0] write_address, logic [31:0] data, logic [7:0] read_address,
+                                   int offset, output logic [31:0] value);
+    logic [31:0] seen;
+    before_axi_edge();
+    fork
+      axi_write(write_address, data);
+      begin
+        cycles(2 * offset);
+        axi_read(read_address, seen);
+      end
+    join
+    value = seen;
+  endtask
+
+  task automatic stop_counters();
+    for (int counter = 0; counter < 3; counter++) axi_write(counter_register(counter), COUNT_STOP);
+    cycles(4);
+  endtask
+
+  // Every generator loads its own bank in every cycle, with no stall and no
+  // gap, so ACCESS_COUNT gains exactly 32 in every cycle of the run.
+  task automatic start_full_load();
+    logic [6:0] pointers [LANES];
+    for (int generator = 0; generator < GENERATORS; generator++) begin
+      put_descriptor(4 * generator, linked(stationary(generator, 0, 0, 256), 4 * generator + 1));
+      put_descriptor(4 * generator + 1, linked(stationary(generator, 0, 1, 256), -1));
+    end
+    foreach (pointers[lane]) pointers[lane] = 7'(4 * (lane % GENERATORS));
+    set_pointers(pointers);
+    stall_allowed = 0;
+    axi_write(REG_START_MASK, '1);
+    command(CMD_START);
+    wait_first_word(400);
+    cycles(16);
+  endtask
+
+  task automatic finish_full_load();
+    wait_generators(4000);
+    wait_generators_idle();
+    stall_allowed = 1;
+  endtask
+
+  // the counts below hold only while every lane has loads to come
+  function automatic void expect_full_load(string where);
+    int fewest = 1 << 30;
+    for (int lane = 0; lane < LANES; lane++)
+      if (load_expected[lane].size() < fewest) fewest = load_expected[lane].size();
+    if (fewest < 64) fail($sformatf("bench: %s with only %0d loads left on a lane, the access rate may have fallen",
+                                    where, fewest));
+  endfunction
+
+  // A write of all ones stops a counter, and a read beside it is swept over
+  // the clk_axi edges around the write. The first read that sees all ones is
+  // taken at the first clk_axi edge after the counter changed, so STATUS read
+  // at that offset must still show the bit clear, and set one offset later.
+  task automatic stop_sweep(int counter);
+    logic [31:0] counts [SWEEP];
+    logic [31:0] statuses [SWEEP];
+    int first = -1;
+    for (int offset = 0; offset < SWEEP; offset++) begin
+      axi_write(counter_register(counter), 32'h0);
+      cycles(4);
+      write_beside_read(counter_register(counter), COUNT_STOP, counter_register(counter), offset, counts[offset]);
+      axi_write(counter_register(counter), 32'h0);
+      cycles(4);
+      write_beside_read(counter_register(counter), COUNT_STOP, REG_STATUS, offset, statuses[offset]);
+      if (first < 0 && counts[offset] === COUNT_STOP) first = offset;
+    end
+    $display("stop sweep %s: counter %p", counter_names[counter], counts);
+    $display("stop sweep %s: STATUS %p", counter_names[counter], statuses);
+    if (first < 1 || first > SWEEP - 2) begin
+      fail($sformatf("%s: a read beside the write of all ones first saw it at offset %0d, outside 1 to %0d",
+                     counter_names[counter], first, SWEEP - 2));
+      return;
+    end
+    for (int offset = 0; offset < SWEEP; offset++) begin
+      bit stopped = offset > first;
+      if (offset >= first && counts[offset] !== COUNT_STOP)
+        fail($sformatf("%s: read 0x%08h at offset %0d after it first read all ones at %0d",
+                       counter_names[counter], counts[offset], offset, first));
+      if (offset < first && counter != 2 && counts[offset] !== 32'h0)
+        fail($sformatf("%s: read 0x%08h at offset %0d before the write, expected 0", counter_names[counter],
+                       counts[offset], offset));
+      if (offset < first && counter == 2 && counts[offset] > 32'h100)
+        fail($sformatf("CYCLE_COUNT: read 0x%08h at offset %0d, soon after a write of 0", counts[offset], offset));
+      if (statuses[offset] !== 32'(stopped) << (STATUS_STALL_STOPPED + counter))
+        fail($sformatf("STATUS read 0x%08h at offset %0d, %s first read all ones at %0d, expected 0x%08h",
+                       statuses[offset], offset, counter_names[counter], first,
+                       32'(stopped) << (STATUS_STALL_STOPPED + counter)));
+    end
+    axi_write(counter_register(counter), 32'h0);
+  endtask
+
+  // each counter preset near all ones counts up to it and stays there, and
+  // its STATUS bit follows one cycle late
+  task automatic test_counter_stop();
+    logic [6:0] pointers [LANES];
+    logic [31:0] value;
+    logic [31:0] status;
+    int lag;
+
+    // cycles counted from the write's own cycle to the read of the same sequence
+    write_read(REG_CYCLE_COUNT, 32'h4000_0000, REG_CYCLE_COUNT, value);
+    lag = int'(value - 32'h4000_0000);
+    $display("counter stop: a read after a write sees the counter %0d cycles on", lag);
+    if (lag < 2 || lag > 64) begin
+      fail($sformatf("CYCLE_COUNT read 0x%08h right after a write of 0x40000000", value));
+      return;
+    end
+
+    // CYCLE_COUNT reaches all ones around the read, one cycle apart in each
+    // step; STATUS shows it only if it got there a cycle before the read
+    for (int distance = lag + 2; distance >= 0 && distance >= lag - 3; distance--) begin
+      logic [31:0] start = COUNT_STOP - 32'(distance);
+      write_read(REG_CYCLE_COUNT, start, REG_CYCLE_COUNT, value);
+      report::expect_value($sformatf("CYCLE_COUNT %0d cycles after a write of 0x%08h", lag, start),
+                           count_add(start, lag), value);
+      write_read(REG_CYCLE_COUNT, start, REG_STATUS, status);
+      report::expect_value($sformatf("STATUS %0d cycles after a write of 0x%08h to CYCLE_COUNT", lag, start),
+                           32'(distance < lag) << STATUS_CYCLE_STOPPED, status);
+    end
+
+    // a longer run up to the stop
+    axi_write(REG_CYCLE_COUNT, COUNT_STOP - 32'd300);
+    cycles(100);
+    axi_read(REG_CYCLE_COUNT, value);
+    if (value <= COUNT_STOP - 32'd300 || value >= COUNT_STOP - 32'd100)
+      fail($sformatf("CYCLE_COUNT read 0x%08h about 100 cycles after a write of all ones less 300", value));
+    axi_expect(REG_STATUS, 32'h0, "STATUS with CYCLE_COUNT short of all ones");
+    cycles(300);
+    axi_expect(REG_CYCLE_COUNT, COUNT_STOP, "CYCLE_COUNT run past all ones");
+    axi_expect(REG_STATUS, 32'(1) << STATUS_CYCLE_STOPPED, "STATUS with CYCLE_COUNT stopped");
+    cycles(100);
+    axi_expect(REG_CYCLE_COUNT, COUNT_STOP, "CYCLE_COUNT stopped for 100 more cycles");
+    axi_write(REG_CYCLE_COUNT, 32'h0);
+
+    for (int counter = 0; counter < 3; counter++) stop_sweep(counter);
+
+    // two single reads on one bank stall the row for one cycle a round
+    put_descriptor(0, linked(linear(16'd0, 1, 1), -1));
+    put_descriptor(1, linked(linear(16'd8, 1, 1), -1));
+    foreach (pointers[lane]) pointers[lane] = 7'(lane == 1);
+    set_pointers(pointers);
+    axi_write(REG_STALL_COUNT, COUNT_STOP - 32'd2);
+    for (int round = 0; round < 3; round++) begin
+      logic [31:0] expected = COUNT_STOP - 32'(round < 2 ? 1 - round : 0);
+      run_generators(32'h0000_0003, 400);
+      if (model.stall_count !== expected)
+        fail($sformatf("bench: round %0d of single reads left %0d stalled cycles to count, expected one a round",
+                       round, COUNT_STOP - model.stall_count));
+      check_counters();
+      axi_read(REG_STATUS, status);
+      report::expect_value($sformatf("STATUS after stall round %0d", round),
+                           32'(model.stall_count == COUNT_STOP) << STATUS_STALL_STOPPED, status);
+    end
+    axi_write(REG_STALL_COUNT, 32'h0);
+
+    // ACCESS_COUNT, preset near all ones under full load: the 32 accesses of
+    // one cycle land on it, pass it, or stop it a cycle before the read. The
+    // write and the read take the same path as on CYCLE_COUNT, so the same
+    // number of cycles is counted between them.
+    begin
+      logic [31:0] starts [$];
+      starts.push_back(COUNT_STOP - 32'(32 * lag) + 32'd1);
+      starts.push_back(COUNT_STOP - 32'(32 * lag));
+      starts.push_back(COUNT_STOP - 32'(32 * lag) - 32'd1);
+      starts.push_back(COUNT_STOP - 32'(32 * (lag - 1)) + 32'd5);
+      starts.push_back(COUNT_STOP - 32'(32 * (lag - 1)));
+      starts.push_back(COUNT_STOP - 32'(32 * (lag - 1)) - 32'd1);
+      starts.push_back(COUNT_STOP - 32'd17);
+      start_full_load();
+      foreach (starts[index]) begin
+        logic [31:0] start = starts[index];
+        expect_full_load("ACCESS_COUNT preset");
+        write_read(REG_ACCESS_COUNT, start, REG_ACCESS_COUNT, value);
+        report::expect_value($sformatf("ACCESS_COUNT %0d cycles of 32 accesses after a write of 0x%08h", lag, start),
+                             count_add(start, 32 * lag), value);
+        write_read(REG_ACCESS_COUNT, start, REG_STATUS, status);
+        if (stopped_bits(status) !== 3'(count_add(start, 32 * (lag - 1)) == COUNT_STOP) << 1)
+          fail($sformatf("STATUS 0x%08h %0d cycles of 32 accesses after a write of 0x%08h to ACCESS_COUNT",
+                         status, lag, start));
+        expect_full_load("ACCESS_COUNT read");
+      end
+
+      // the last preset stopped the counter, which keeps it to the end
+      model.access_count = COUNT_STOP;
+      finish_full_load();
+      check_counters();
+      axi_expect(REG_STATUS, 32'(1) << STATUS_ACCESS_STOPPED, "STATUS with ACCESS_COUNT stopped");
+      cycles(50);
+      check_counters();
+    end
+    check_stickies();
+  endtask
+
+  // Presets with byte strobes in cycles that count. The bench cannot see the
+  // cycle in which the row acts on a write, so CYCLE_COUNT is judged against
+  // sequences of the same shape: a COUNT_CLEAR in place of the preset gives
+  // the cycles counted after it, and a harmless write gives the count that
+  // the preset meets. A clear leaves 0 at the end of its cycle, so a preset
+  // that also drops its cycle's increment must read the same distance on.
+  task automatic test_counter_write();
+    logic [3:0] strobes [$] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b0110, 4'b1001,
+                                4'b0111, 4'b1110, 4'b1111, 4'b0000};
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] first;
+    logic [31:0] data;
+    logic [31:0] old;
+    int after;
+    int between;
+
+    two_writes_read(REG_CYCLE_COUNT, 32'h1234_5678, REG_CTRL, 32'(1) << CMD_COUNT_CLEAR, 4'hF, REG_CYCLE_COUNT, value);
+    after = int'(value);
+    two_writes_read(REG_CYCLE_COUNT, 32'h0101_0000, REG_START_MASK, model.start_mask, 4'hF, REG_CYCLE_COUNT, value);
+    between = int'(value - 32'h0101_0000) - after - 1;
+    $display("counter write: %0d cycles counted after the second write, %0d between the two", after, between);
+    if (after < 2 || after > 64 || between < 1 || between > 64) begin
+      fail($sformatf("CYCLE_COUNT: %0d cycles counted after a COUNT_CLEAR and %0d between two writes", after, between));
+      return;
+    end
+
+    // a whole word, then bytes over a counter that has counted on from the
+    // first write; a write with no strobes keeps every byte and still drops
+    // the increment of its cycle
+    data = 32'h9E37_79B9;
+    two_writes_read(REG_CYCLE_COUNT, 32'h1111_1111, REG_CYCLE_COUNT, data, 4'hF, REG_CYCLE_COUNT, value);
+    report::expect_value("CYCLE_COUNT after a whole-word preset", count_add(data, after), value);
+    foreach (strobes[index]) begin
+      first = $urandom & 32'hFFFF_FF00;
+      data = $urandom;
+      old = count_add(first, between);
+      two_writes_read(REG_CYCLE_COUNT, first, REG_CYCLE_COUNT, data, strobes[index], REG_CYCLE_COUNT, value);
+      report::expect_value($sformatf("CYCLE_COUNT after a preset of 0x%08h under strobes %04b over 0x%08h",
+                                     data, strobes[index], old),
+                           count_add(model.merge(old, data, strobes[index]), after), value);
+    end
+
+    // a byte preset restarts a stopped counter, and one that completes all ones stops it
+    two_writes_read(REG_CYCLE_COUNT, COUNT_STOP - 32'd1, REG_CYCLE_COUNT, 32'h0000_0010, 4'b0001, REG_CYCLE_COUNT,
+                    value);
+    report::expect_value("CYCLE_COUNT restarted by a byte preset", 32'hFFFF_FF10 + 32'(after), value);
+    two_writes_read(REG_CYCLE_COUNT, COUNT_STOP - 32'd1, REG_CYCLE_COUNT, 32'h0000_0010, 4'b0001, REG_STATUS, status);
+    report::expect_value("STATUS after CYCLE_COUNT was restarted", 32'h0, status);
+    two_writes_read(REG_CYCLE_COUNT, 32'hFFFF_FF00, REG_CYCLE_COUNT, 32'h0000_00FF, 4'b0001, REG_CYCLE_COUNT, value);
+    report::expect_value("CYCLE_COUNT stopped by a byte preset", COUNT_STOP, value);
+    two_writes_read(REG_CYCLE_COUNT, 32'hFFFF_FF00, REG_CYCLE_COUNT, 32'h0000_00FF, 4'b0001, REG_STATUS, status);
+    report::expect_value("STATUS after a byte preset stopped CYCLE_COUNT", 32'(1) << STATUS_CYCLE_STOPPED, status);
+
+    // Byte presets under full load: the count stays below 2^16, so each
+    // preset adds its byte to the count, and each drops the 32 accesses of
+    // its own cycle.
+    command(CMD_COUNT_CLEAR);
+    start_full_load();
+    expect_full_load("ACCESS_COUNT preset of byte 2");
+    axi_write(REG_ACCESS_COUNT, 32'h0055_0000, 4'b0100);
+    expect_full_load("ACCESS_COUNT preset of byte 2 done");
+    cycles(40);
+    axi_write(REG_ACCESS_COUNT, 32'h7F00_0000, 4'b1000);
+    expect_full_load("ACCESS_COUNT preset of byte 3 done");
+    finish_full_load();
+    if (model.access_count[31:16] !== 16'h7F55)
+      fail($sformatf("bench: the access count reached 0x%08h, which carries into the preset bytes", model.access_count));
+    model.access_count -= 32'd64;
+    check_counters();
+
+    // a stopped counter restarts from a write, and the others stay stopped
+    stop_counters();
+    axi_write(REG_STALL_COUNT, 32'h0000_0005);
+    axi_write(REG_ACCESS_COUNT, 32'h0000_0A00, 4'b0010);
+    check_counters();
+    axi_expect(REG_STATUS, 32'(1) << STATUS_CYCLE_STOPPED, "STATUS with only CYCLE_COUNT left stopped");
+
+    // COUNT_CLEAR on three stopped counters, with reads swept around it
+    begin
+      logic [31:0] seen [4][SWEEP];
+      int cleared = -1;
+      for (int offset = 0; offset < SWEEP; offset++) begin
+        for (int probe = 0; probe < 4; probe++) begin
+          stop_counters();
+          write_beside_read(REG_CTRL, 32'(1) << CMD_COUNT_CLEAR, probe < 3 ? counter_register(probe) : REG_STATUS,
+                            offset, seen[probe][offset]);
+        end
+        if (cleared < 0 && seen[2][offset] !== COUNT_STOP) cleared = offset;
+      end
+      for (int probe = 0; probe < 4; probe++)
+        $display("clear sweep %s: %p", probe < 3 ? counter_names[probe] : "STATUS", seen[probe]);
+      if (cleared < 1 || cleared > SWEEP - 2) begin
+        fail($sformatf("CYCLE_COUNT: a read beside a COUNT_CLEAR first saw it cleared at offset %0d, outside 1 to %0d",
+                       cleared, SWEEP - 2));
+      end else begin
+        for (int offset = 0; offset < SWEEP; offset++) begin
+          // a clear leaves 0 at the end of its cycle, and the first read after it is
+          // taken at the next clk_axi edge
+          logic [31:0] expected [3];
+          expected[0] = offset < cleared ? COUNT_STOP : 32'h0;
+          expected[1] = expected[0];
+          expected[2] = offset < cleared ? COUNT_STOP : 32'(2 * (offset - cleared));
+          for (int counter = 0; counter < 3; counter++)
+            report::expect_value($sformatf("%s read at offset %0d from a COUNT_CLEAR", counter_names[counter], offset),
+                                 expected[counter], seen[counter][offset]);
+          report::expect_value($sformatf("STATUS read at offset %0d from a COUNT_CLEAR", offset),
+                               offset <= cleared ? 32'hE0 : 32'h0, seen[3][offset]);
+        end
+      end
+    end
+    check_counters();
+    axi_expect(REG_STATUS, 32'h0, "STATUS after COUNT_CLEAR");
+    check_stickies();
+  endtask
+
+  // Reset alone, asserted from two cycles before a write to a counter is
+  // offered to five cycles after, so that the row enters reset (two cycles
+  // after rst_n falls) at each step of the write, with every counter stopped
+  // before it. A read or write is offered in the first cycle after the reset
+  // ends, from the last clk_axi edge before it.
+  task automatic test_counter_reset();
+    logic [31:0] value;
+    int kind = 0;
+    for (int counter = 0; counter < 3; counter++) begin
+      for (int offset = 0; offset < 8; offset++) begin
+        logic [31:0] data = $urandom & 32'h7FFF_FFFF;
+        logic [31:0] written = $urandom & 32'h7FFF_FFFF;
+        logic [31:0] first_read;
+        longint released = 0;
+        longint answered = 0;
+        int abandoned = harness.u_axi.abandoned;
+        stop_counters();
+        axi_expect(REG_STATUS, 32'hE0, "STATUS with every counter stopped");
+
+        before_axi_edge();
+        fork
+          begin
+            cycles(2);
+            axi_write(counter_register(counter), data);
+          end
+          begin
+            cycles(offset + 1);
+            fork
+              begin
+                rst_n = 0;
+                cycles(3);
+                harness.u_axi.abandon = 1;
+                cycles(4);
+                harness.u_axi.abandon = 0;
+                cycles(MIN_RESET_CYCLES - 7);
+                rst_n = 1;
+                released = cycle;
+                @(negedge clk);
+                if (!(axi_arvalid || axi_awvalid)) fail("bench: no access offered in the first cycle after the reset");
+              end
+              begin
+                cycles(MIN_RESET_CYCLES - 2);
+                @(negedge clk);
+                if (!clk_axi_en) @(negedge clk);
+                case (kind)
+                  0: axi_read(counter_register(counter), first_read);
+                  1: axi_read(REG_STATUS, first_read);
+                  default: axi_write(counter_register(counter), written);
+                endcase
+                answered = cycle;
+              end
+            join
+          end
+        join
+
+        // CYCLE_COUNT counts from the end of the reset, which the read follows
+        // by its own latency
+        case (kind)
+          0: begin
+            if (counter < 2) report::expect_value($sformatf("%s read as the reset ended", counter_names[counter]),
+                                                  32'h0, first_read);
+            else if (first_read > 32'(answered - released))
+              fail($sformatf("CYCLE_COUNT read %0d in a read that ended %0d cycles after the reset",
+                             first_read, answered - released));
+          end
+          1: report::expect_value("STATUS read as the reset ended", 32'h0, first_read);
+          default: begin
+            if (counter == 2) begin
+              axi_read(REG_CYCLE_COUNT, value);
+              if (value <= written || value > written + 32'd64)
+                fail($sformatf("CYCLE_COUNT read 0x%08h after a write of 0x%08h as the reset ended", value, written));
+            end
+          end
+        endcase
+        check_counters();
+        if (!(kind == 2 && counter == 2)) begin
+          axi_read(REG_CYCLE_COUNT, value);
+          if (value > 32'(cycle - released))
+            fail($sformatf("CYCLE_COUNT read %0d, %0d cycles after the reset", value, cycle - released));
+        end
+        axi_expect(REG_STATUS, 32'h0, $sformatf("STATUS after a reset in a write to %s", counter_names[counter]));
+        $display("counter reset: %s, rst_n low %0d cycles from the write's start (%s), %s as it ended",
+                 counter_names[counter], offset - 2, harness.u_axi.abandoned == abandoned ? "answered" : "abandoned",
+                 access_names[kind]);
+        kind = (kind + 1) % 3;
+      end
+    end
+    check_stickies();
+  endtask
