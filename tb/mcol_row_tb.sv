`timescale 1ns/1ps

module mcol_row_tb;
  import mcol_model_pkg::*;
  import mcol_tb_pkg::*;

  string test = "workload";
  int unsigned seed = 1;
  bit gaps = 0;
  longint watchdog_cycles = 12000;

  logic         clk;
  logic         rst_n = 0;
  logic         clk_axi_en;
  logic [511:0] col_load_data;
  logic [31:0]  col_load_valid;
  logic [511:0] col_store_data;
  logic [31:0]  col_store_valid;
  logic         stall_out;
  logic [127:0] fill_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] drain_data;
  logic         drain_valid;
  logic         drain_ready;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [mcol_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [mcol_pkg::SCAN_CHAINS-1:0] scan_out;

  mcol_row dut (.*);

  mcol_row_harness harness (.*);

  row_model model = new(32);
  int depth = 32;

  // cycle-exact stall check, armed by a START of load generators
  pipeline_model pipeline = new();
  bit pipeline_tracking = 0;
  bit pipeline_armed = 0;
  bit pipeline_running = 0;
  bit stall_before [2];
  longint pipeline_stalls = 0;

  // far above any stall that a queue of four entries per port can make
  localparam int STALL_WATCHDOG = 64;

  function automatic void fail(string message);
    report::fail(message);
  endfunction

  // inputs change 100 ps after the rising edge
  task automatic drive_point();
    @(posedge clk);
    #0.1;
  endtask

  task automatic cycles(int count);
    repeat (count) drive_point();
  endtask

  // monitor state, sampled at every falling edge for the coming rising edge

  longint cycle = 0;
  bit armed = 0;
  int reset_cycles = 0;
  int release_cycles = 1000;
  bit axi_edge_before = 0;

  logic [31:0] previous_axi_out [2];
  logic [1:0] previous_bresp = '0;
  logic [1:0] previous_rresp = '0;
  logic previous_bvalid = 0;
  logic previous_rvalid = 0;
  logic previous_bready = 0;
  logic previous_rready = 0;
  logic [31:0] previous_rdata = '0;
  logic previous_drain_valid = 0;
  logic previous_drain_ready = 0;
  logic [127:0] previous_drain_data = '0;
  logic previous_reset_window = 0;

  // expected generator accesses
  access_t load_expected [LANES][$];
  access_t store_expected [LANES][$];
  bit load_started [LANES];
  bit load_only [LANES];
  bit align_pending [LANES];
  longint group_first_cycle = -1;
  bit waits_allowed = 0;
  bit start_appends = 0;
  int start_drops [LANES];
  bit start_ignored = 0;
  bit fill_start_ignored = 0;
  bit gap_seen [LANES];
  bit range_expected [LANES];
  bit drop_expected [LANES];
  bit stream_range_expected [2];

  // stall
  bit stall_allowed = 1;
  bit expect_collision = 0;
  bit stall_since_start = 0;
  longint first_word_cycle = -1;
  longint first_stall_cycle = -1;
  longint first_stall_end = -1;
  longint lane_first_cycle [LANES];
  int stall_run = 0;
  int longest_stall = 0;
  longint stall_total = 0;

  // accesses
  longint lane_words = 0;
  longint store_beats = 0;
  bit window_open = 0;
  longint window_accesses = 0;
  longint window_cycles = 0;

  // streams
  bit fill_active = 0;
  int fill_beat = 0;
  int fill_total = 0;
  logic [15:0] fill_run_base = '0;
  logic [15:0] fill_run_step = '0;
  bit drain_active = 0;
  int drain_beat = 0;
  int drain_total = 0;
  logic [15:0] drain_run_base = '0;
  logic [15:0] drain_run_step = '0;
  longint fill_taken = 0;
  longint drain_taken = 0;

  // axi write pairing
  logic [7:0] aw_queue [$];
  logic [35:0] w_queue [$];

  function automatic int pending_accesses();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++) total += load_expected[lane].size() + store_expected[lane].size();
    return total;
  endfunction

  function automatic void clear_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      load_expected[lane].delete();
      store_expected[lane].delete();
      load_started[lane] = 0;
      load_only[lane] = 0;
      align_pending[lane] = 0;
      gap_seen[lane] = 0;
      range_expected[lane] = 0;
      drop_expected[lane] = 0;
    end
    stream_range_expected[0] = 0;
    stream_range_expected[1] = 0;
    group_first_cycle = -1;
    fill_active = 0;
    drain_active = 0;
    aw_queue.delete();
    w_queue.delete();
  endfunction

  // a START as the row takes it
  function automatic void start_lanes(logic [31:0] mask);
    access_t list [$];
    bit running;
    if (start_ignored) begin
      start_ignored = 0;
      return;
    end
    stall_since_start = 0;
    first_word_cycle = -1;
    first_stall_cycle = -1;
    first_stall_end = -1;
    group_first_cycle = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!mask[lane]) continue;
      running = load_expected[lane].size() != 0 || store_expected[lane].size() != 0;
      if (running && !start_appends) begin
        fail($sformatf("bench: START selects lane %0d while its generator still runs", lane));
        continue;
      end
      if (!model.descriptor_known(model.first_descriptor(lane))) begin
        fail($sformatf("bench: lane %0d starts from a descriptor that was never written", lane));
        continue;
      end
      // the START's first descriptor replaces what follows the active one
      if (running) repeat (start_drops[lane]) void'(load_expected[lane].pop_back());
      start_drops[lane] = 0;
      model.chain(lane, list);
      if (pipeline_tracking) pipeline.load(lane, list);
      if (!running) load_only[lane] = 1;
      foreach (list[index]) begin
        if (list[index].store) begin
          store_expected[lane].push_back(list[index]);
          load_only[lane] = 0;
        end else begin
          load_expected[lane].push_back(list[index]);
        end
      end
      if (running) continue;
      load_started[lane] = 0;
      lane_first_cycle[lane] = -1;
      align_pending[lane] = list.size() > 0 && !list[0].store;
    end
    if (pipeline_tracking) pipeline_armed = 1;
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [1:0] response;
    logic [3:0] commands;
    commands = model.write(address, data, strobe, response);
    if (commands[CMD_START]) start_lanes(model.start_mask);
    if (commands[CMD_FILL_START] && fill_start_ignored) begin
      fill_start_ignored = 0;
    end else if (commands[CMD_FILL_START]) begin
      fill_active = model.fill_count != 0;
      fill_beat = 0;
      fill_total = int'(model.fill_count);
      fill_run_base = model.fill_base;
      fill_run_step = model.fill_step;
    end
    if (commands[CMD_DRAIN_START]) begin
      drain_active = model.drain_count != 0;
      drain_beat = 0;
      drain_total = int'(model.drain_count);
      drain_run_base = model.drain_base;
      drain_run_step = model.drain_step;
    end
  endfunction

  function automatic logic [15:0] stream_address(logic [15:0] base, logic [15:0] step, int beat);
    return base + 16'(beat) * step;
  endfunction

  function automatic void check_loads();
    logic [15:0] seen;
    logic [15:0] expected;
    access_t item;
    for (int lane = 0; lane < LANES; lane++) begin
      if (col_load_valid[lane]) begin
        if (load_expected[lane].size() == 0) begin
          fail($sformatf("col_load_valid[%0d] high with no load outstanding", lane));
          continue;
        end
        item = load_expected[lane].pop_front();
        seen = col_load_data[16*lane +: 16];
        expected = model.read_word(lane / GENERATORS, item.address);
        if (!model.in_range(item.address)) range_expected[lane] = 1;
        else begin
          model.count_access();
          if (window_open) window_accesses++;
        end
        lane_words++;
        if (seen !== expected)
          fail($sformatf("col_load_data lane %0d address 0x%04h: expected 0x%04h, seen 0x%04h",
                         lane, item.address, expected, seen));
        if (!load_started[lane]) begin
          load_started[lane] = 1;
          lane_first_cycle[lane] = cycle;
          if (expect_collision && !stall_since_start)
            fail($sformatf("lane %0d shows a word in an unstalled cycle before the stall, although the first accesses collide",
                           lane));
          if (align_pending[lane]) begin
            align_pending[lane] = 0;
            if (group_first_cycle < 0) group_first_cycle = cycle;
            else if (cycle != group_first_cycle)
              fail($sformatf("lane %0d shows its first word in cycle %0d, other lanes of the same START in %0d",
                             lane, cycle, group_first_cycle));
          end
        end
      end else if (load_started[lane] && load_only[lane] && load_expected[lane].size() != 0) begin
        gap_seen[lane] = 1;
        if (!waits_allowed)
          fail($sformatf("col_load_valid[%0d] low in an unstalled cycle with %0d words outstanding",
                         lane, load_expected[lane].size()));
      end
    end
  endfunction

  function automatic void check_stores();
    access_t item;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!col_store_valid[lane]) continue;
      if (store_expected[lane].size() == 0) begin
        drop_expected[lane] = 1;
        continue;
      end
      item = store_expected[lane].pop_front();
      if (!model.in_range(item.address)) range_expected[lane] = 1;
      else begin
        model.count_access();
        if (window_open) window_accesses++;
      end
      store_beats++;
      model.write_word(lane / GENERATORS, item.address, col_store_data[16*lane +: 16]);
    end
  endfunction

  function automatic void check_streams();
    logic [15:0] address;
    logic [127:0] expected;
    if (fill_valid && fill_ready) begin
      fill_taken++;
      if (!fill_active) fail("fill beat taken with no fill transfer running");
      else begin
        address = stream_address(fill_run_base, fill_run_step, fill_beat);
        if (!model.in_range(address)) stream_range_expected[0] = 1;
        for (int tile = 0; tile < TILES; tile++) model.write_word(tile, address, fill_data[16*tile +: 16]);
        fill_beat++;
        if (fill_beat == fill_total) fill_active = 0;
      end
    end else if (fill_ready && !fill_active) begin
      fail("fill_ready high with no fill transfer running");
    end

    if (drain_valid && !drain_active) fail("drain_valid high with no drain transfer running");
    if (drain_valid && drain_ready && drain_active) begin
      drain_taken++;
      address = stream_address(drain_run_base, drain_run_step, drain_beat);
      if (!model.in_range(address)) stream_range_expected[1] = 1;
      for (int tile = 0; tile < TILES; tile++) expected[16*tile +: 16] = model.read_word(tile, address);
      if (drain_data !== expected)
        fail($sformatf("drain beat %0d address 0x%04h: expected 0x%032h, seen 0x%032h",
                       drain_beat, address, expected, drain_data));
      drain_beat++;
      if (drain_beat == drain_total) drain_active = 0;
    end
  endfunction

  function automatic void check_axi(bit reset_window, bit axi_edge);
    logic [31:0] outputs [2];
    outputs[0] = {26'(0), axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, 1'b0};
    outputs[1] = axi_rdata;

    // outputs move at clk_axi edges alone
    if (armed && !axi_edge_before) begin
      if (outputs[0] !== previous_axi_out[0] || outputs[1] !== previous_axi_out[1] ||
          axi_bresp !== previous_bresp || axi_rresp !== previous_rresp)
        fail($sformatf("AXI outputs changed at a clk edge that is not a clk_axi edge: ready/valid %06b to %06b, rdata 0x%08h to 0x%08h",
                       previous_axi_out[0][5:0], outputs[0][5:0], previous_axi_out[1], outputs[1]));
    end

    // a response once offered holds until it is taken
    if (armed && !reset_window && !previous_reset_window && rst_n) begin
      if (previous_bvalid && !previous_bready && !axi_bvalid)
        fail("axi_bvalid fell before the response was taken");
      if (previous_bvalid && !previous_bready && axi_bvalid && axi_bresp !== previous_bresp)
        fail("axi_bresp changed before the response was taken");
      if (previous_rvalid && !previous_rready && !axi_rvalid)
        fail("axi_rvalid fell before the data was taken");
      if (previous_rvalid && !previous_rready && axi_rvalid &&
          (axi_rdata !== previous_rdata || axi_rresp !== previous_rresp))
        fail($sformatf("axi_rdata changed from 0x%08h to 0x%08h before it was taken", previous_rdata, axi_rdata));
    end

    previous_axi_out = outputs;
    previous_bresp = axi_bresp;
    previous_rresp = axi_rresp;
    previous_bvalid = axi_bvalid;
    previous_rvalid = axi_rvalid;
    previous_rdata = axi_rdata;
    if (axi_edge) begin
      previous_bready = axi_bready;
      previous_rready = axi_rready;
    end else begin
      // no edge, so nothing is taken before the next sample
      previous_bready = 0;
      previous_rready = 0;
    end

    if (!axi_edge || reset_window || !rst_n) return;
    if (axi_awvalid && axi_awready) aw_queue.push_back(axi_awaddr);
    if (axi_wvalid && axi_wready) w_queue.push_back({axi_wstrb, axi_wdata});
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      logic [7:0] address = aw_queue.pop_front();
      logic [35:0] data = w_queue.pop_front();
      apply_write(address, data[31:0], data[35:32]);
    end
  endfunction

  // Every generator's first read meets the arbiters two cycles before the
  // first lane word, and the runs that arm this check keep those reads on
  // distinct banks, so the model starts two cycles back from that word.
  function automatic void check_pipeline(bit stalled);
    bit expected;
    if (pipeline_armed && col_load_valid != '0) begin
      pipeline_armed = 0;
      pipeline_running = 1;
      for (int back = 1; back >= 0; back--) begin
        expected = pipeline.step();
        if (expected != stall_before[back])
          fail($sformatf("stall_out was %b %0d cycles before the first load word, the pipeline model expects %b",
                         stall_before[back], back + 1, expected));
      end
    end
    if (pipeline_running) begin
      expected = pipeline.step();
      if (expected) pipeline_stalls++;
      if (expected != stalled)
        fail($sformatf("stall_out is %b, the pipeline model expects %b", stalled, expected));
      if (pipeline.idle() && !stalled) pipeline_running = 0;
    end
    stall_before[1] = stall_before[0];
    stall_before[0] = stalled;
  endfunction

  function automatic void check_known();
    if ($isunknown({col_load_valid, stall_out, fill_ready, drain_valid}))
      fail($sformatf("unknown lane or stream control: col_load_valid 0x%08h stall_out %b fill_ready %b drain_valid %b",
                     col_load_valid, stall_out, fill_ready, drain_valid));
    if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      fail($sformatf("unknown AXI control: awready %b wready %b bvalid %b arready %b rvalid %b",
                     axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid));
  endfunction

  function automatic void check_reset_outputs(bit axi_closed);
    if (fill_ready !== 1'b0) fail($sformatf("fill_ready is %b in reset", fill_ready));
    if (drain_valid !== 1'b0) fail($sformatf("drain_valid is %b in reset", drain_valid));
    if (stall_out !== 1'b0) fail($sformatf("stall_out is %b in reset", stall_out));
    if (col_load_valid !== '0) fail($sformatf("col_load_valid is 0x%08h in reset", col_load_valid));
    if (axi_closed && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      fail($sformatf("AXI awready/wready/arready/bvalid/rvalid are %05b in reset",
                     {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));
  endfunction

  // Ports are closed from two cycles after rst_n falls, the third cycle of
  // reset, and the AXI outputs from the fourth at the latest, until two
  // cycles after it rises.
  always @(negedge clk) begin
    bit reset_window;
    bit axi_window;
    bit axi_edge;
    bit stalled;
    cycle++;
    report::cycle = cycle;
    axi_edge = clk_axi_en;

    if (!rst_n) begin
      reset_cycles++;
      release_cycles = 0;
      if (reset_cycles == 1) begin
        model.reset();
        pipeline.reset();
        pipeline_armed = 0;
        pipeline_running = 0;
        clear_expectations();
      end
    end else begin
      if (reset_cycles > 0) release_cycles = 0;
      else if (release_cycles < 1000) release_cycles++;
      reset_cycles = 0;
    end
    if (!rst_n && reset_cycles == 4) armed = 1;
    reset_window = (!rst_n && reset_cycles >= 3) || (rst_n && release_cycles < 2);
    axi_window = (!rst_n && reset_cycles >= 4) || (rst_n && release_cycles < 2);
    stalled = stall_out === 1'b1;

    if (armed && reset_window) check_reset_outputs(axi_window);
    if (armed && rst_n && !reset_window) check_known();
    check_axi(reset_window, axi_edge);

    if (armed && rst_n && !reset_window) begin
      if (stall_out !== 1'b0 && stall_out !== 1'b1) fail("stall_out is unknown");
      if (stalled) begin
        if (expect_collision && !stall_since_start) $display("stall latency: stall_out first high in cycle %0d", cycle);
        if (first_stall_cycle < 0) first_stall_cycle = cycle;
        stall_run++;
        if (stall_run > longest_stall) longest_stall = stall_run;
        if (stall_run == STALL_WATCHDOG) fail($sformatf("stall_out high for %0d cycles in a row", STALL_WATCHDOG));
        stall_total++;
        model.count_stall();
        stall_since_start = 1;
        if (!stall_allowed) fail("stall_out high in a conflict-free run");
      end
      if (expect_collision && first_word_cycle < 0 && col_load_valid != '0) begin
        first_word_cycle = cycle;
        $display("stall latency: first load word in cycle %0d, stall_out %s", cycle,
                 stall_since_start ? "already high" : "not yet high");
      end
      if (expect_collision && first_word_cycle >= 0 && cycle == first_word_cycle + 2 && !stall_since_start)
        fail($sformatf("stall_out not high within two cycles of the first load word (cycle %0d) although the requests collide",
                       first_word_cycle));
      check_pipeline(stalled);
      if (!stalled) begin
        stall_run = 0;
        if (first_stall_cycle >= 0 && first_stall_end < 0) first_stall_end = cycle;
        check_loads();
        check_stores();
      end
      check_streams();
      if (window_open) window_cycles++;
    end

    if (armed && !reset_window && rst_n) begin
      if (previous_drain_valid && !previous_drain_ready && !previous_reset_window) begin
        if (!drain_valid) fail("drain_valid fell before the beat was taken");
        else if (drain_data !== previous_drain_data) fail("drain_data changed before the beat was taken");
      end
    end
    previous_drain_valid = drain_valid;
    previous_drain_ready = drain_ready;
    previous_drain_data = drain_data;
    previous_reset_window = reset_window || !rst_n;
    axi_edge_before = axi_edge;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
      $display("BENCH FAIL %s: watchdog", test);
      $finish;
    end
  end

  // reset and register access

  // rst_n is low for exactly length cycles and rises in a cycle in which
  // clk_axi_en is high for phase 0 and low for phase 1
  task automatic reset_row(int length, int phase);
    bit first_enable = (length % 2 == 0) ? (phase == 0) : (phase != 0);
    forever begin
      @(negedge clk);
      if (!clk_axi_en == first_enable) break;
    end
    drive_point();
    rst_n = 0;
    cycles(length);
    rst_n = 1;
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    harness.u_axi.write(address, data, strobe, model.mapped(address) ? RESP_OKAY : RESP_SLVERR);
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    harness.u_axi.read(address, model.mapped(address) ? RESP_OKAY : RESP_SLVERR, data);
  endtask

  task automatic axi_check(logic [7:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit exact;
    axi_read(address, data);
    if (model.read(address, response, exact) !== data && exact)
      report::expect_value($sformatf("register 0x%02h", address), model.read(address, response, exact), data);
  endtask

  task automatic axi_expect(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(address, data);
    report::expect_value(name, expected, data);
  endtask

  task automatic read_id();
    logic [31:0] data;
    axi_read(REG_ID, data);
    if (data[31:16] !== ID_MAGIC || data[7:0] !== 8'(TILES))
      fail($sformatf("ID: expected 0x%04h in 31:16 and %0d tiles, seen 0x%08h", ID_MAGIC, TILES, data));
    if (int'(data[15:8]) < MIN_DEPTH || int'(data[15:8]) > MAX_DEPTH)
      fail($sformatf("ID bank depth %0d outside %0d to %0d", data[15:8], MIN_DEPTH, MAX_DEPTH));
    else begin
      depth = int'(data[15:8]);
      model.depth = depth;
    end
  endtask

  task automatic put_sram_word(int word, logic [63:0] value);
    logic [7:0] addresses [3] = '{REG_WIN_ADDR, REG_WIN_LO, REG_WIN_HI};
    logic [31:0] values [3] = '{32'(word), value[31:0], value[63:32]};
    foreach (addresses[index]) axi_write(addresses[index], values[index]);
  endtask

  // descriptors are written to the SRAM when the pointers are next set
  logic [71:0] descriptor_words [$];

  function automatic void put_descriptor(int index, descriptor item);
    descriptor_words.push_back({8'(2 * index), item.word0()});
    descriptor_words.push_back({8'(2 * index + 1), item.word1()});
  endfunction

  task automatic write_descriptors();
    logic [71:0] word;
    while (descriptor_words.size() != 0) begin
      word = descriptor_words.pop_front();
      put_sram_word(int'(word[71:64]), word[63:0]);
    end
  endtask

  task automatic set_pointers(logic [6:0] pointers [LANES]);
    write_descriptors();
    for (int tile = 0; tile < TILES; tile++)
      axi_write(REG_GEN_PTR0 + 8'(4 * tile), {1'b0, pointers[4*tile+3], 1'b0, pointers[4*tile+2],
                                               1'b0, pointers[4*tile+1], 1'b0, pointers[4*tile]});
  endtask

  task automatic command(int bit_index);
    axi_write(REG_CTRL, 32'(1) << bit_index);
  endtask

  // start the selected generators and feed their store lanes once they run
  task automatic start_generators(logic [31:0] mask);
    bit has_stores = 0;
    logic [31:0] status;
    int polls = 0;
    axi_write(REG_START_MASK, mask);
    command(CMD_START);
    for (int lane = 0; lane < LANES; lane++) if (mask[lane] && store_expected[lane].size() != 0) has_stores = 1;
    if (!has_stores) return;

    // a beat is taken only while its generator runs
    forever begin
      if (group_first_cycle >= 0) break;
      axi_read(REG_STATUS, status);
      if (status[STATUS_RUNNING] && !status[STATUS_START_PENDING]) break;
      polls++;
      if (polls > 200) begin
        fail("STATUS never showed the started generators running");
        break;
      end
    end
    feed_store_lanes(mask);
  endtask

  task automatic run_generators(logic [31:0] mask, int limit);
    start_generators(mask);
    wait_generators(limit);
  endtask

  function automatic void feed_store_lanes(logic [31:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) repeat (store_expected[lane].size()) harness.u_column.push(lane, 16'($urandom));
  endfunction

  task automatic wait_generators(int limit);
    int waited = 0;
    while (pending_accesses() != 0 && waited < limit) begin
      drive_point();
      waited++;
    end
    if (pending_accesses() != 0) begin
      for (int lane = 0; lane < LANES; lane++)
        if (load_expected[lane].size() != 0 || store_expected[lane].size() != 0)
          fail($sformatf("lane %0d still expects %0d load words and %0d store beats after %0d cycles",
                         lane, load_expected[lane].size(), store_expected[lane].size(), limit));
    end
    cycles(8);
  endtask

  // a stream command is ignored while that stream is busy
  task automatic wait_stream_idle(int busy_bit);
    logic [31:0] status;
    int polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
    end while (status[busy_bit] && polls < 100);
    if (status[busy_bit]) fail($sformatf("STATUS bit %0d still busy after 100 reads", busy_bit));
  endtask

  task automatic fill_start(logic [15:0] base, logic [15:0] step, int count, int extra = 0);
    wait_stream_idle(STATUS_FILL_BUSY);
    axi_write(REG_FILL_BASE, 32'(base));
    axi_write(REG_FILL_STEP, 32'(step));
    axi_write(REG_FILL_COUNT, 32'(count));
    repeat (count + extra) harness.u_fill.push({$urandom, $urandom, $urandom, $urandom});
    command(CMD_FILL_START);
  endtask

  task automatic fill_wait(int limit);
    int waited = 0;
    while (fill_active && waited < limit) begin
      drive_point();
      waited++;
    end
    if (fill_active) fail($sformatf("fill transfer took only %0d of %0d beats in %0d cycles", fill_beat, fill_total, limit));
    cycles(4);
    harness.u_fill.flush();
  endtask

  task automatic drain_start(logic [15:0] base, logic [15:0] step, int count);
    wait_stream_idle(STATUS_DRAIN_BUSY);
    axi_write(REG_DRAIN_BASE, 32'(base));
    axi_write(REG_DRAIN_STEP, 32'(step));
    axi_write(REG_DRAIN_COUNT, 32'(count));
    command(CMD_DRAIN_START);
  endtask

  task automatic drain_wait(int limit);
    int waited = 0;
    while (drain_active && waited < limit) begin
      drive_point();
      waited++;
    end
    if (drain_active) fail($sformatf("drain transfer gave only %0d of %0d beats in %0d cycles", drain_beat, drain_total, limit));
    cycles(4);
  endtask

  task automatic wait_streams_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
    end while ((status[STATUS_FILL_BUSY] || status[STATUS_DRAIN_BUSY]) && polls < 100);
    if (status[STATUS_FILL_BUSY] || status[STATUS_DRAIN_BUSY])
      fail($sformatf("STATUS still shows a stream busy (0x%08h) after its last beat", status));
  endtask

  task automatic wait_generators_idle();
    logic [31:0] status;
    int polls = 0;
    do begin
      axi_read(REG_STATUS, status);
      polls++;
    end while ((status[STATUS_RUNNING] || status[STATUS_START_PENDING] || status[STATUS_SEQUENCER_BUSY]) && polls < 100);
    if (status[STATUS_RUNNING] || status[STATUS_START_PENDING])
      fail($sformatf("STATUS still shows generators running (0x%08h) after their last access", status));
  endtask

  function automatic logic [31:0] lane_bits(ref bit flags [LANES]);
    logic [31:0] value = '0;
    for (int lane = 0; lane < LANES; lane++) value[lane] = flags[lane];
    return value;
  endfunction

  // reads a sticky register against what the ports showed, then clears it
  task automatic check_sticky(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("%s: expected 0x%08h, seen 0x%08h", name, expected, data));
    if (data != 0) axi_write(address, data);
  endtask

  task automatic check_stickies();
    logic [31:0] wait_bits;
    cycles(8);
    check_sticky(REG_RANGE_STICKY, lane_bits(range_expected), "RANGE_STICKY");
    check_sticky(REG_DROP_STICKY, lane_bits(drop_expected), "DROP_STICKY");
    check_sticky(REG_WAIT_STICKY, lane_bits(gap_seen), "WAIT_STICKY");
    check_sticky(REG_STREAM_STICKY, {30'(0), stream_range_expected[1], stream_range_expected[0]}, "STREAM_STICKY");
    for (int lane = 0; lane < LANES; lane++) begin
      range_expected[lane] = 0;
      drop_expected[lane] = 0;
      gap_seen[lane] = 0;
    end
    stream_range_expected[0] = 0;
    stream_range_expected[1] = 0;
  endtask

  task automatic check_counters();
    axi_expect(REG_STALL_COUNT, model.stall_count, "STALL_COUNT");
    axi_expect(REG_ACCESS_COUNT, model.access_count, "ACCESS_COUNT");
  endtask

  // descriptors

  function automatic descriptor linear(logic [15:0] base, int stride0, int count, bit store = 0);
    return pattern::linear(base, stride0, count, store);
  endfunction

  function automatic descriptor stationary(int bank, bit store, bit downward, int minimum);
    return pattern::stationary(depth, bank, store, downward, minimum);
  endfunction

  function automatic descriptor linked(descriptor item, int next);
    return pattern::linked(item, next);
  endfunction

  // runs

  task automatic begin_run();
    reset_row(MIN_RESET_CYCLES, $urandom_range(1));
    cycles(2);
    read_id();
    command(CMD_COUNT_CLEAR);
  endtask

  `include "mcol_row_tests.svh"

  // Each run is a process of its own, which keeps every one a separate
  // routine for the simulator's compiler.
  bit run_started = 0;
  bit run_done = 0;

  initial begin wait (run_started); if (test == "workload") begin test_workload(); run_done = 1; end end
  initial begin wait (run_started); if (test == "conflicts") begin test_conflicts(); run_done = 1; end end
  initial begin wait (run_started); if (test == "reset") begin test_reset(); begin_run(); test_counter_reset(); run_done = 1; end end
  initial begin wait (run_started); if (test == "axi") begin test_axi(); begin_run(); test_counter_stop(); begin_run(); test_counter_write(); run_done = 1; end end
  initial begin wait (run_started); if (test == "idle") begin test_idle(); run_done = 1; end end
  initial begin wait (run_started); if (test == "short") begin test_short(); run_done = 1; end end
  initial begin wait (run_started); if (test == "common_start") begin test_common_start(); run_done = 1; end end
  initial begin wait (run_started); if (test == "range") begin test_range(); run_done = 1; end end
  initial begin wait (run_started); if (test == "streams") begin test_streams(); run_done = 1; end end
  initial begin wait (run_started); if (test == "two_tiles") begin test_two_tiles(); run_done = 1; end end
  initial begin wait (run_started); if (test == "chains") begin test_chains(); run_done = 1; end end
  initial begin wait (run_started); if (test == "random") begin test_random(); run_done = 1; end end

  initial begin
    void'($value$plusargs("test=%s", test));
    report::run = test;
    void'($value$plusargs("seed=%d", seed));
    gaps = $test$plusargs("gaps");
    void'($urandom(seed));
    if (gaps) begin
      harness.u_axi.gap_pct = 30;
      harness.u_fill.gap_pct = 30;
      harness.u_drain.gap_pct = 30;
      harness.u_column.gap_pct = 20;
    end
    rst_n = 1;
    $display("run %s seed %0d%s", test, seed, gaps ? " with gaps" : "");

    begin_run();
    run_started = 1;
    if (!(test inside {"workload", "conflicts", "reset", "axi", "idle", "short", "common_start", "range", "streams",
                       "two_tiles", "chains", "random"})) begin
      fail($sformatf("no run named %s", test));
      run_done = 1;
    end
    wait (run_done);

    cycles(8);
    $display("run %s ended at cycle %0d: bank depth %0d, %0d load words, %0d store beats, %0d stalled cycles (longest %0d), %0d fill and %0d drain beats",
             test, cycle, depth, lane_words, store_beats, stall_total, longest_stall, fill_taken, drain_taken);
    if (report::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test, report::errors);
    $finish;
  end

endmodule
