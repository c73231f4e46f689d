  // contents for every word of every tile
  task automatic fill_everything();
    fill_start(16'd0, 16'd1, 8 * depth);
    fill_wait(64 * depth);
    wait_streams_idle();
  endtask

  // every row of the banks in the mask
  task automatic fill_banks(logic [7:0] banks);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!banks[bank]) continue;
      fill_start(16'(bank), 16'd8, depth);
      fill_wait(64 * depth);
    end
    wait_streams_idle();
  endtask

  task automatic drain_check(logic [15:0] base, logic [15:0] step, int count);
    drain_start(base, step, count);
    drain_wait(64 * count + 200);
  endtask

  function automatic logic [31:0] tile_mask(int first, int count);
    logic [31:0] mask = '0;
    for (int tile = first; tile < first + count; tile++) mask[4*tile +: 4] = 4'hF;
    return mask;
  endfunction

  task automatic open_window();
    window_accesses = 0;
    window_cycles = 0;
    window_open = 1;
  endtask

  task automatic close_window(string name);
    window_open = 0;
    $display("FIGURE %s_start_ns %0.1f", name, $realtime - window_cycles * harness.period_ns);
    $display("FIGURE %s_end_ns %0.1f", name, $realtime);
  endtask

  // banks 0 and 1 are loaded and banks 2 and 3 stored by generators 0 to 3,
  // so banks 4 to 7 are free for the streams
  task automatic stationary_chains(int minimum, int chain_base);
    for (int generator = 0; generator < GENERATORS; generator++) begin
      bit store = generator >= 2;
      int index = chain_base + 4 * generator;
      put_descriptor(index + 0, linked(stationary(generator, store, 0, minimum), index + 1));
      put_descriptor(index + 1, linked(stationary(generator, store, 1, minimum), -1));
      put_descriptor(index + 2, linked(stationary(generator, store, 1, minimum), index + 3));
      put_descriptor(index + 3, linked(stationary(generator, store, 0, minimum), -1));
    end
  endtask

  function automatic void stationary_pointers(ref logic [6:0] pointers [LANES], input int chain_base);
    for (int lane = 0; lane < LANES; lane++)
      pointers[lane] = 7'(chain_base + 4 * (lane % GENERATORS) + ((lane / GENERATORS) % 2 == 0 ? 0 : 2));
  endfunction

  task automatic wait_first_word(int limit);
    int waited = 0;
    while (group_first_cycle < 0 && waited < limit) begin
      drive_point();
      waited++;
    end
    if (group_first_cycle < 0) fail($sformatf("no load word within %0d cycles of START", limit));
  endtask

  // sustained full load with both streams running
  task automatic test_workload();
    logic [6:0] pointers [LANES];
    int window_length = 384;
    real rate;

    fill_banks(8'b0010_0011);
    stationary_chains(256, 0);
    stationary_pointers(pointers, 0);
    set_pointers(pointers);
    axi_write(REG_FILL_BASE, 32'd4);
    axi_write(REG_FILL_STEP, 32'd8);
    axi_write(REG_FILL_COUNT, 32'(depth));
    axi_write(REG_DRAIN_BASE, 32'd5);
    axi_write(REG_DRAIN_STEP, 32'd8);
    axi_write(REG_DRAIN_COUNT, 32'(depth));
    stall_allowed = 0;

    axi_write(REG_START_MASK, '1);
    command(CMD_START);
    wait_first_word(400);
    feed_store_lanes('1);
    cycles(8);
    open_window();

    // restart each stream once STATUS shows its last transfer done
    while (window_cycles < window_length) begin
      logic [31:0] status;
      if (!fill_active || !drain_active) begin
        axi_read(REG_STATUS, status);
        if (!fill_active && !status[STATUS_FILL_BUSY]) begin
          repeat (depth) harness.u_fill.push({$urandom, $urandom, $urandom, $urandom});
          command(CMD_FILL_START);
        end
        if (!drain_active && !status[STATUS_DRAIN_BUSY]) command(CMD_DRAIN_START);
      end
      drive_point();
    end
    rate = real'(window_accesses) / real'(window_cycles);
    close_window("workload");
    $display("FIGURE accesses_per_cycle %0.2f", rate);
    if (rate < 31.0) fail($sformatf("workload: %0.2f accesses per cycle, at least 31 required", rate));

    wait_generators(4000);
    fill_wait(64 * depth);
    drain_wait(64 * depth);
    wait_streams_idle();
    stall_allowed = 1;

    for (int bank = 2; bank < 5; bank++) drain_check(16'(bank), 16'd8, depth);
    check_stickies();
    check_counters();
  endtask

  // two tiles at full load, six idle, no streams
  task automatic test_two_tiles();
    logic [6:0] pointers [LANES];
    fill_banks(8'b0000_0011);
    stationary_chains(MIN_DESCRIPTOR_CYCLES, 0);
    stationary_pointers(pointers, 0);
    set_pointers(pointers);
    stall_allowed = 0;
    axi_write(REG_START_MASK, tile_mask(0, 2));
    command(CMD_START);
    wait_first_word(400);
    feed_store_lanes(tile_mask(0, 2));
    cycles(8);
    open_window();
    cycles(200);
    $display("FIGURE two_tiles_accesses_per_cycle %0.2f", real'(window_accesses) / real'(window_cycles));
    close_window("two_tiles");
    wait_generators(4000);
    stall_allowed = 1;
    drain_check(16'd2, 16'd8, depth);
    drain_check(16'd3, 16'd8, depth);
    check_stickies();
    check_counters();
  endtask

  // descriptors loaded into idle tiles, which must capture them; then a
  // window with descriptors loaded and no requests
  task automatic test_idle();
    logic [6:0] pointers [LANES];
    stall_allowed = 0;
    for (int index = 0; index < 2 * GENERATORS; index++)
      put_descriptor(index, linked(linear(16'(index % GENERATORS + 8 * $urandom_range(depth - 16)), 8, 16), -1));
    for (int lane = 0; lane < LANES; lane++) pointers[lane] = 7'(lane % GENERATORS);
    set_pointers(pointers);

    // banks were cleared by the reset
    run_generators('1, 400);
    wait_generators_idle();

    open_window();
    cycles(600);
    close_window("idle");

    fill_everything();
    for (int lane = 0; lane < LANES; lane++) pointers[lane] = 7'(GENERATORS + lane % GENERATORS);
    set_pointers(pointers);
    run_generators('1, 400);
    wait_generators_idle();
    check_stickies();
    check_counters();
  endtask

  // stride 1 from bases 0, 2, 4 and 6 never meets if the four start together
  task automatic test_common_start();
    logic [6:0] pointers [LANES];
    int bases [GENERATORS] = '{0, 2, 4, 6};
    int count = 4 * depth;
    fill_everything();
    for (int generator = 0; generator < GENERATORS; generator++) begin
      put_descriptor(2 * generator, linked(linear(16'(bases[generator]), 1, count), 2 * generator + 1));
      put_descriptor(2 * generator + 1, linked(linear(16'(bases[generator]), 1, count), -1));
    end
    // every tile takes the bases in another order
    for (int lane = 0; lane < LANES; lane++)
      pointers[lane] = 7'(2 * (((lane % GENERATORS) + lane / GENERATORS) % GENERATORS));
    set_pointers(pointers);
    stall_allowed = 0;
    run_generators('1, 4 * count);
    stall_allowed = 1;
    check_stickies();
    check_counters();

    // the same in one tile alone
    stall_allowed = 0;
    run_generators(tile_mask(3, 1), 4 * count);
    stall_allowed = 1;
    check_stickies();
    check_counters();

    return_slot_rounds(100);
  endtask

  // A short load on rows in range that starts on the given bank, either
  // staying on its bank or moving across banks, over one or two loop levels.
  function automatic descriptor conflict_load(int bank);
    int steps [10] = '{0, 8, -8, 16, 1, -1, 2, 3, 9, -7};
    int outer [4] = '{1, 8, 3, -5};
    descriptor item;
    access_t list [$];
    bit in_range;
    do begin
      item = new();
      item.base = 16'(bank + 8 * $urandom_range(depth / 4, 3 * depth / 4));
      item.stride[0] = 16'(steps[$urandom_range(9)]);
      item.bound[0] = 16'($urandom_range(2, 9));
      if ($urandom_range(1)) begin
        item.stride[1] = 16'(outer[$urandom_range(3)]);
        item.bound[1] = 16'($urandom_range(1, 2));
      end
      list.delete();
      item.expand(list);
      in_range = 1;
      foreach (list[index]) if (!model.in_range(list[index].address)) in_range = 0;
    end while (!in_range);
    return item;
  endfunction

  // Every tile runs four short loads that start on distinct banks and then
  // meet in uneven patterns, so the order in which the arbiters serve them
  // decides how long queues hold and the stall lasts. The pipeline model
  // predicts stall_out in every cycle from the round-robin rule.
  task automatic arbitration_rounds(int rounds, int pool_base);
    logic [6:0] pointers [LANES];
    int banks [$];
    longint stalls_before = pipeline_stalls;
    for (int index = 0; index < 2 * BANKS; index++)
      put_descriptor(pool_base + index, linked(conflict_load(index % BANKS), -1));
    pipeline_tracking = 1;
    repeat (rounds) begin
      for (int tile = 0; tile < TILES; tile++) begin
        banks.delete();
        for (int bank = 0; bank < BANKS; bank++) banks.push_back(bank);
        banks.shuffle();
        for (int generator = 0; generator < GENERATORS; generator++)
          pointers[GENERATORS * tile + generator] = 7'(pool_base + banks[generator] + BANKS * $urandom_range(1));
      end
      set_pointers(pointers);
      run_generators('1, 400);
      if (pipeline_armed || pipeline_running) fail("arbitration: the pipeline model still holds requests after the last word");
      pipeline_armed = 0;
      pipeline_running = 0;
    end
    pipeline_tracking = 0;
    $display("arbitration: %0d rounds, %0d stalled cycles, queues up to %0d deep", rounds,
             pipeline_stalls - stalls_before, pipeline.deepest);
    if (pipeline_stalls == stalls_before) fail("arbitration: no round stalled");
    check_stickies();
  endtask

  // The loads below meet two, three and four at a time, and every six reads
  // the whole pattern moves up one bank, so each bank of a tile is met in
  // the same way twice. Which port a meeting serves first decides what the
  // queues hold next, so the stall sequence follows every move of every
  // pointer: one that stays put, moves while no generator asks, or moves
  // past the wrong port changes stall_out against the pipeline model. The
  // tiles run one at a time, because the stall is shared and one tile's
  // longer stall would hide another's shorter one.
  task automatic pointer_probes(int descriptor_base);
    int first_bank [GENERATORS] = '{1, 0, 5, 2};
    int inner_stride [GENERATORS] = '{1, 2, 3, 0};
    int inner_count [GENERATORS] = '{3, 6, 6, 6};
    int outer_stride [GENERATORS] = '{4, 0, 0, 0};
    int outer_count [GENERATORS] = '{2, 1, 1, 1};
    logic [6:0] pointers [LANES];
    longint stalls_before = pipeline_stalls;
    int crowded_before = pipeline.crowded;
    for (int generator = 0; generator < GENERATORS; generator++) begin
      descriptor item = new();
      item.base = 16'(16 + first_bank[generator]);
      item.stride[0] = 16'(inner_stride[generator]);
      item.bound[0] = 16'(inner_count[generator] - 1);
      item.stride[1] = 16'(outer_stride[generator]);
      item.bound[1] = 16'(outer_count[generator] - 1);
      item.stride[2] = 16'd1;
      item.bound[2] = 16'd15;
      put_descriptor(descriptor_base + generator, linked(item, -1));
    end
    foreach (pointers[lane]) pointers[lane] = 7'(descriptor_base + lane % GENERATORS);
    set_pointers(pointers);

    pipeline_tracking = 1;
    for (int tile = 0; tile < TILES; tile++) begin
      run_generators(tile_mask(tile, 1), 1000);
      if (pipeline_armed || pipeline_running) fail($sformatf("pointer probe: the pipeline model still holds requests of tile %0d", tile));
      pipeline_armed = 0;
      pipeline_running = 0;
    end
    pipeline_tracking = 0;
    $display("pointer probes: 8 tiles, %0d stalled cycles, %0d meetings of three or four generators",
             pipeline_stalls - stalls_before, pipeline.crowded - crowded_before);
    if (pipeline.crowded == crowded_before) fail("pointer probe: no three generators met on one bank");
    check_stickies();
    check_counters();
  endtask

  // Bursts of one or two reads leave the generators of each tile at
  // different return slots. All four then read every bank in both slots,
  // conflict-free, so every word must still reach its own lane.
  task automatic return_slot_rounds(int descriptor_base);
    logic [6:0] pointers [LANES];
    int lengths [3][GENERATORS] = '{'{1, 2, 1, 2}, '{1, 1, 2, 2}, '{2, 1, 1, 2}};
    for (int generator = 0; generator < GENERATORS; generator++) begin
      descriptor item = linear(16'(2 * generator + 8 * (depth / 2)), 1, 9);
      put_descriptor(descriptor_base + generator, linked(linear(16'(2 * generator + 8), 1, 1), -1));
      put_descriptor(descriptor_base + 4 + generator, linked(linear(16'(2 * generator + 16), 1, 2), -1));
      // rows of nine reads, so that the next row meets each bank in the other slot
      item.base = 16'(2 * generator + 8 * (depth / 2 - 4 * generator));
      item.stride[1] = 16'd8;
      item.bound[1] = 16'd3;
      put_descriptor(descriptor_base + 8 + generator, linked(item, -1));
    end
    stall_allowed = 0;
    foreach (lengths[pattern]) begin
      for (int lane = 0; lane < LANES; lane++)
        pointers[lane] = 7'(descriptor_base + (lengths[pattern][lane % GENERATORS] == 1 ? 0 : 4) + lane % GENERATORS);
      set_pointers(pointers);
      run_generators('1, 400);
      for (int lane = 0; lane < LANES; lane++) pointers[lane] = 7'(descriptor_base + 8 + lane % GENERATORS);
      set_pointers(pointers);
      run_generators('1, 400);
    end
    stall_allowed = 1;
    check_stickies();
    check_counters();
  endtask

  // load ports that collide from the first access, queues at depth, stores
  // held through stalls, and a drain running under the stall
  task automatic test_conflicts();
    logic [6:0] pointers [LANES];
    int count = 8 * (depth / 2) - 32;
    fill_everything();
    pointer_probes(64);
    arbitration_rounds(12, 96);

    // tile 0: two loads on bases equal mod 8
    put_descriptor(0, linked(linear(16'd0, 1, count), -1));
    put_descriptor(1, linked(linear(16'd8, 1, count), -1));
    // tile 1: four loads on one bank at every access
    put_descriptor(2, linked(linear(16'd16, 1, count), -1));
    put_descriptor(3, linked(linear(16'd24, 1, count), -1));
    // tile 2: four loads that stay on bank 0
    put_descriptor(4, linked(linear(16'd0, 8, depth - 3), -1));
    put_descriptor(5, linked(linear(16'd8, 8, depth - 3), -1));
    put_descriptor(6, linked(linear(16'd16, 8, depth - 3), -1));
    put_descriptor(7, linked(linear(16'd24, 8, depth - 3), -1));
    // tile 3: two stores on bank 0, two loads on bank 1
    put_descriptor(8, linked(linear(16'd0, 16, depth / 2, 1), -1));
    put_descriptor(9, linked(linear(16'd8, 16, depth / 2, 1), -1));
    put_descriptor(10, linked(linear(16'd1, 16, depth / 2), -1));
    put_descriptor(11, linked(linear(16'd9, 16, depth / 2), -1));
    // tile 4: a store and three loads on bank 6, on rows of their own
    put_descriptor(12, linked(linear(16'd6, 32, depth / 4, 1), -1));
    put_descriptor(13, linked(linear(16'd14, 32, depth / 4), -1));
    put_descriptor(14, linked(linear(16'd22, 32, depth / 4), -1));
    put_descriptor(15, linked(linear(16'd30, 32, depth / 4), -1));

    // tile 5: one load at unit stride that never collides, beside the drain
    pointers[20] = 0;
    // tile 6: stores on bank 2, one of them then loading its last word
    // back, with a fill waiting on the upper rows of bank 2
    put_descriptor(16, linked(linear(16'd2, 16, depth / 4, 1), -1));
    put_descriptor(17, linked(linear(16'd10, 16, depth / 4, 1), 18));
    put_descriptor(18, linked(linear(16'(10 + 16 * (depth / 4 - 1)), -16, depth / 4), -1));
    // tile 7: two stores on bank 1 whose generators then load bank 0 and
    // the word they stored last
    put_descriptor(19, linked(linear(16'd9, 8, 8, 1), 20));
    put_descriptor(20, linked(linear(16'(9 + 8 * 7), -1, 16), -1));
    put_descriptor(21, linked(linear(16'(9 + 8 * 10), 8, 8, 1), 22));
    put_descriptor(22, linked(linear(16'(9 + 8 * 17), -1, 16), -1));

    foreach (pointers[lane]) if (lane != 20) pointers[lane] = 7'd0;
    pointers[24] = 16;
    pointers[25] = 17;
    pointers[28] = 19;
    pointers[29] = 21;
    pointers[0] = 0;
    pointers[1] = 1;
    pointers[4] = 0;
    pointers[5] = 1;
    pointers[6] = 2;
    pointers[7] = 3;
    for (int generator = 0; generator < GENERATORS; generator++) begin
      pointers[8 + generator] = 7'(4 + generator);
      pointers[12 + generator] = 7'(8 + generator);
      pointers[16 + generator] = 7'(12 + generator);
    end
    set_pointers(pointers);

    // the drain reads bank 7, which only the stream touches, under the stall
    fill_start(16'(2 + 16 * (depth / 4)), 16'd8, depth / 2);
    expect_collision = 1;
    start_generators(32'h331F_FFF3);
    wait_first_word(400);
    drain_start(16'd7, 16'd8, depth);
    wait_generators(16 * count);
    expect_collision = 0;
    fill_wait(64 * depth);
    drain_wait(64 * depth);
    wait_streams_idle();
    if (stall_total == 0) fail("conflicts: the colliding generators never raised stall_out");

    drain_check(16'd0, 16'd8, depth);
    drain_check(16'd6, 16'd32, depth / 4);
    drain_check(16'd1, 16'd8, depth);
    drain_check(16'd2, 16'd8, depth);
    check_stickies();
    check_counters();

    // one read each of two generators on bank 0: one stalled cycle, after
    // which both words show together
    put_descriptor(30, linked(linear(16'd0, 1, 1), -1));
    put_descriptor(31, linked(linear(16'd8, 1, 1), -1));
    pointers[0] = 30;
    pointers[1] = 31;
    set_pointers(pointers);
    expect_collision = 1;
    run_generators(32'h0000_0003, 400);
    expect_collision = 0;
    if (first_stall_cycle < 0) fail("single reads on one bank: stall_out never rose");
    else begin
      $display("single reads on one bank: stall_out high in cycles %0d to %0d, words in cycles %0d and %0d",
               first_stall_cycle, first_stall_end - 1, lane_first_cycle[0], lane_first_cycle[1]);
      if (first_stall_end - first_stall_cycle != 1)
        fail($sformatf("single reads on one bank: stall_out high for %0d cycles, expected 1", first_stall_end - first_stall_cycle));
      if (lane_first_cycle[0] != first_stall_end || lane_first_cycle[1] != first_stall_end)
        fail($sformatf("single reads on one bank: words in cycles %0d and %0d, expected both in %0d, the first unstalled cycle after the stall",
                       lane_first_cycle[0], lane_first_cycle[1], first_stall_end));
    end
    check_stickies();
  endtask

  // 32 short descriptors outrun the refill; at the minimum length with
  // window traffic throughout, no generator waits and no beat is dropped
  task automatic test_short();
    logic [6:0] pointers [LANES];
    bit any_wait = 0;
    bit done = 0;
    fill_everything();

    for (int generator = 0; generator < GENERATORS; generator++)
      for (int link = 0; link < 4; link++)
        put_descriptor(4 * generator + link, linked(stationary(generator, 0, link % 2, 32), link == 3 ? -1 : 4 * generator + link + 1));
    for (int lane = 0; lane < LANES; lane++) pointers[lane] = 7'(4 * (lane % GENERATORS));
    set_pointers(pointers);
    waits_allowed = 1;
    run_generators('1, 4000);
    for (int lane = 0; lane < LANES; lane++) any_wait |= gap_seen[lane];
    if (!any_wait) fail("short descriptors: no lane waited although 32 generators switch every 32 cycles");
    check_stickies();
    waits_allowed = 0;

    // three descriptors of the minimum length per generator
    for (int generator = 0; generator < GENERATORS; generator++)
      for (int link = 0; link < 3; link++)
        put_descriptor(16 + 3 * generator + link,
                       linked(stationary(generator, generator >= 2, link % 2, MIN_DESCRIPTOR_CYCLES),
                              link == 2 ? -1 : 16 + 3 * generator + link + 1));
    for (int word = 240; word < SRAM_WORDS; word++) put_sram_word(word, {$urandom, $urandom});
    for (int lane = 0; lane < LANES; lane++) pointers[lane] = 7'(16 + 3 * (lane % GENERATORS));
    set_pointers(pointers);
    harness.u_column.gap_pct = 0;
    start_generators('1);
    fork
      wait_generators(4000);
      begin
        // window reads and writes for as long as the generators run
        while (pending_accesses() != 0) begin
          int word = 240 + $urandom_range(SRAM_WORDS - 241);
          axi_write(REG_WIN_ADDR, 32'(word));
          axi_check(REG_WIN_LO);
          axi_check(REG_WIN_HI);
          if ($urandom_range(3) == 0) begin
            axi_write(REG_WIN_LO, $urandom);
            axi_write(REG_WIN_HI, $urandom);
          end
        end
      end
    join
    if (gaps) harness.u_column.gap_pct = 20;
    for (int bank = 2; bank < 4; bank++) drain_check(16'(bank), 16'd8, depth);
    check_stickies();
  endtask

  // out-of-range rows read zero, drop writes and set the sticky bits
  task automatic test_range();
    logic [6:0] pointers [LANES];
    int top = 8 * depth;
    fill_everything();

    put_descriptor(0, linked(linear(16'(top - 4), 1, 8), -1));
    put_descriptor(1, linked(linear(16'd3, -1, 8), -1));
    put_descriptor(2, linked(linear(16'(top), 1, 8, 1), -1));
    put_descriptor(3, linked(linear(16'd40, 1, 16), -1));
    put_descriptor(4, linked(linear(16'h8000, 8, 4), -1));
    put_descriptor(5, linked(linear(16'hFFF8, 1, 8, 1), -1));
    put_descriptor(6, linked(linear(16'(top - 8), 8, 3, 1), -1));
    foreach (pointers[lane]) pointers[lane] = 7'(lane < 7 ? lane : 0);
    set_pointers(pointers);
    run_generators(32'h0000_007F, 2000);

    // nothing aliased into rows in range
    drain_check(16'd0, 16'd1, 16);
    drain_check(16'(top - 16), 16'd1, 16);
    check_stickies();

    // every generator past the last row, and in range at the same bank
    for (int generator = 0; generator < GENERATORS; generator++) begin
      put_descriptor(8 + generator, linked(linear(16'(top + generator), 8 * depth, 4), -1));
      put_descriptor(12 + generator, linked(linear(16'(generator + 4), -8, 2), -1));
    end
    foreach (pointers[lane]) pointers[lane] = 7'(8 + lane % GENERATORS + (lane / GENERATORS % 2 == 0 ? 0 : 4));
    set_pointers(pointers);
    run_generators('1, 2000);
    check_stickies();

    // streams past the last row
    fill_start(16'(top - 2), 16'd1, 4);
    fill_wait(400);
    wait_streams_idle();
    check_stickies();
    drain_check(16'(top - 2), 16'd1, 4);
    wait_streams_idle();
    check_stickies();
    drain_check(16'hFFFF, 16'd1, 3);
    wait_streams_idle();
    check_stickies();
  endtask

  // fill and drain with the programmed base, step and count
  task automatic test_streams();
    int top = 8 * depth;

    // a transfer that waits for its beats shows busy
    fill_start(16'd8, 16'd8, 8);
    harness.u_fill.flush();
    axi_expect(REG_STATUS, 32'(1) << STATUS_FILL_BUSY, "STATUS with a fill waiting for beats");
    fill_start_ignored = 1;
    command(CMD_FILL_START);
    if (fill_start_ignored) fail("bench: the FILL_START sent while busy was not seen");
    repeat (fill_total - fill_beat) harness.u_fill.push({$urandom, $urandom, $urandom, $urandom});
    fill_wait(400);
    wait_streams_idle();

    // a count of 0 takes nothing
    fill_start(16'd0, 16'd1, 0, 4);
    cycles(40);
    harness.u_fill.flush();
    wait_streams_idle();

    // beats beyond the count are refused; then a step that wraps at 2^16
    // and one across banks and rows
    fill_start(16'd0, 16'd1, top, 3);
    fill_wait(64 * depth);
    cycles(20);
    harness.u_fill.flush();
    fill_start(16'(top - 1), 16'hFFFF, top / 2);
    fill_wait(64 * depth);
    fill_start(16'd3, 16'd5, (top - 3) / 5);
    fill_wait(64 * depth);
    wait_streams_idle();
    drain_check(16'd0, 16'd1, top);

    // both at once on different words
    fill_start(16'd4, 16'd8, depth);
    drain_start(16'd1, 16'd8, depth);
    fill_wait(64 * depth);
    drain_wait(64 * depth);
    wait_streams_idle();

    // a drain held back keeps its beat
    harness.u_drain.hold = 1;
    drain_start(16'd4, 16'd8, depth);
    cycles(60);
    axi_expect(REG_STATUS, 32'(1) << STATUS_DRAIN_BUSY, "STATUS with a drain held back");
    repeat (8) begin
      harness.u_drain.hold = 0;
      cycles($urandom_range(1, 4));
      harness.u_drain.hold = 1;
      cycles($urandom_range(1, 12));
    end
    harness.u_drain.hold = 0;
    drain_wait(64 * depth);
    wait_streams_idle();
    check_stickies();

    fill_behind_generators(0);
    fill_behind_generators(4);
  endtask

  // Generator g reads the lower rows of bank first + g for (g + 3) x 32
  // cycles while a fill of two rows from bank first onward waits for the
  // upper rows, so the fill port meets a busy bank on four banks in turn. It
  // must take none of them while its generator asks, and every beat lands
  // once they are done.
  task automatic fill_behind_generators(int first);
    int half = depth / 2;
    int taken;
    logic [31:0] mask = '0;
    for (int generator = 0; generator < GENERATORS; generator++) begin
      descriptor item = linear(16'(first + generator), 8, half);
      item.stride[1] = 16'd0;
      item.bound[1] = 16'(((generator + 3) * 32 + half - 1) / half - 1);
      put_descriptor(40 + generator, linked(item, -1));
    end
    begin
      logic [6:0] pointers [LANES];
      foreach (pointers[lane]) pointers[lane] = 7'(40 + lane % GENERATORS);
      set_pointers(pointers);
    end
    start_generators('1);
    wait_first_word(400);
    fill_start(16'(8 * half + first), 16'd1, 16);
    // the slice register, the slice's fill buffer and the fill queue
    cycles(16);
    taken = fill_beat;
    if (taken > 9) fail($sformatf("fill took %0d beats while bank %0d was busy, at most 9 fit ahead of the fill port",
                                  taken, first));
    wait_generators(2000);
    fill_wait(400);
    wait_streams_idle();
    drain_check(16'(8 * half + first), 16'd1, 16);
    drain_check(16'(first), 16'd8, half);
    check_stickies();
  endtask

  // chains linked out of order, a store then a load of the same words in one
  // generator, a start of a few generators while others run, a START while
  // one is pending, and a START of generators that still run
  task automatic test_chains();
    logic [6:0] pointers [LANES];
    fill_everything();

    put_descriptor(10, linked(stationary(0, 0, 0, MIN_DESCRIPTOR_CYCLES), 77));
    put_descriptor(77, linked(stationary(0, 0, 1, MIN_DESCRIPTOR_CYCLES), 3));
    put_descriptor(3, linked(linear(16'd0, 8, depth), -1));
    put_descriptor(20, linked(stationary(1, 1, 0, MIN_DESCRIPTOR_CYCLES), 21));
    put_descriptor(21, linked(stationary(1, 0, 0, MIN_DESCRIPTOR_CYCLES), -1));
    put_descriptor(30, linked(stationary(2, 0, 1, MIN_DESCRIPTOR_CYCLES), 31));
    put_descriptor(31, linked(stationary(2, 0, 0, MIN_DESCRIPTOR_CYCLES), 32));
    put_descriptor(32, linked(stationary(2, 0, 1, MIN_DESCRIPTOR_CYCLES), -1));
    put_descriptor(40, linked(stationary(3, 1, 0, MIN_DESCRIPTOR_CYCLES), -1));
    foreach (pointers[lane]) begin
      case (lane % GENERATORS)
        0: pointers[lane] = 7'd10;
        1: pointers[lane] = 7'd20;
        2: pointers[lane] = 7'd30;
        default: pointers[lane] = 7'd40;
      endcase
    end
    set_pointers(pointers);
    run_generators(tile_mask(2, 1) | tile_mask(5, 1), 4000);
    wait_generators_idle();
    check_stickies();
    check_counters();
    drain_check(16'd1, 16'd8, depth);
    drain_check(16'd3, 16'd8, depth);

    // tiles 0 to 3 run while tile 6 is started on its own
    for (int generator = 0; generator < GENERATORS; generator++) begin
      put_descriptor(50 + generator, linked(linear(16'(2 * generator), 1, 4 * depth), -1));
      put_descriptor(60 + generator, linked(linear(16'(generator), 8, 16), -1));
    end
    put_descriptor(54, linked(linear(16'd5, 8, depth), -1));
    foreach (pointers[lane]) pointers[lane] = 7'(50 + lane % GENERATORS);
    set_pointers(pointers);
    axi_write(REG_START_MASK, tile_mask(0, 4));
    command(CMD_START);
    wait_first_word(400);
    foreach (pointers[lane]) pointers[lane] = 7'(60 + lane % GENERATORS);
    set_pointers(pointers);
    run_generators(tile_mask(6, 1), 4000);
    wait_generators_idle();
    check_stickies();

    // a second START while the first is pending is ignored
    axi_write(REG_START_MASK, '1);
    command(CMD_START);
    start_ignored = 1;
    command(CMD_START);
    if (start_ignored) fail("bench: the second START was not seen");
    start_ignored = 0;
    wait_first_word(400);
    wait_generators(4000);
    wait_generators_idle();
    check_stickies();

    // a running generator selected again takes the new chain as its next,
    // and store beats on a load lane are dropped
    foreach (pointers[lane]) pointers[lane] = 7'(50 + lane % GENERATORS);
    set_pointers(pointers);
    axi_write(REG_START_MASK, tile_mask(0, 1));
    command(CMD_START);
    wait_first_word(400);
    cycles(20);
    repeat (3) harness.u_column.push(1, 16'($urandom));
    foreach (pointers[lane]) pointers[lane] = 7'd54;
    set_pointers(pointers);
    start_appends = 1;
    run_generators(tile_mask(0, 2), 4000);
    start_appends = 0;
    wait_generators_idle();
    check_stickies();

    // lane 0 runs a long descriptor with the next one of its chain already in
    // its shadow when a START selects it and the stopped lane 5: lane 0 takes
    // the START's descriptor in place of that one, and lane 5 starts within
    // the load latency rather than when lane 0's descriptor ends
    put_descriptor(70, linked(linear(16'd0, 1, 8 * depth), 71));
    put_descriptor(71, linked(linear(16'd1, 8, depth), -1));
    put_descriptor(72, linked(linear(16'd2, 8, depth), -1));
    put_descriptor(73, linked(linear(16'd3, 8, depth), -1));
    foreach (pointers[lane]) pointers[lane] = 7'd70;
    set_pointers(pointers);
    start_generators(32'h0000_0001);
    wait_first_word(400);
    cycles(40);
    pointers[0] = 7'd72;
    pointers[5] = 7'd73;
    set_pointers(pointers);
    start_appends = 1;
    start_drops[0] = depth;
    start_generators(32'h0000_0021);
    wait_first_word(200);
    start_appends = 0;
    wait_generators(4000);
    wait_generators_idle();
    check_stickies();
  endtask

  // random loads over all three loop levels in every tile, with a drain
  // beside them and beats dropped on idle lanes; every access is a read, so
  // the order between generators is free and every word is known
  function automatic int random_stride();
    case ($urandom_range(4))
      0, 1: return $urandom_range(40) - 20;
      2: return 8 * ($urandom_range(12) - 6);
      3: return 8 * depth * ($urandom_range(2) - 1) + $urandom_range(7);
      default: return $urandom;
    endcase
  endfunction

  function automatic descriptor random_load();
    descriptor item = new();
    item.base = $urandom_range(3) == 0 ? 16'($urandom) : 16'($urandom_range(8 * depth - 1));
    foreach (item.stride[level]) item.stride[level] = 16'(random_stride());
    item.bound[0] = 16'($urandom_range(15));
    item.bound[1] = 16'($urandom_range(3));
    item.bound[2] = 16'($urandom_range(2));
    return item;
  endfunction

  task automatic test_random();
    logic [6:0] pointers [LANES];
    logic [31:0] mask;
    fill_everything();
    waits_allowed = 1;
    repeat (2) begin
      // sixteen descriptors, each linked only to a later one
      for (int index = 0; index < 16; index++)
        put_descriptor(index, linked(random_load(), index == 15 || $urandom_range(1) ? -1 : $urandom_range(index + 1, 15)));
      mask = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        pointers[lane] = 7'($urandom_range(15));
        mask[lane] = $urandom_range(7) != 0;
      end
      set_pointers(pointers);
      start_generators(mask);
      for (int lane = 0; lane < LANES; lane++) if (!mask[lane] && $urandom_range(1)) harness.u_column.push(lane, 16'($urandom));
      drain_start(16'($urandom_range(8 * depth - 1)), 16'($urandom_range(1, 9)), 24);
      wait_generators(3000);
      drain_wait(64 * depth);
      wait_generators_idle();
      wait_streams_idle();
      check_stickies();
      check_counters();
    end
  endtask

  // a store beat offered when no descriptor runs sets its DROP_STICKY bit;
  // it is offered at a swept offset from a write that clears the bit
  task automatic sticky_clear_sweep();
    int first_kept = 1000;
    int last_lost = -1000;
    int axi_gaps = harness.u_axi.gap_pct;
    int column_gaps = harness.u_column.gap_pct;
    logic [31:0] data;
    harness.u_axi.gap_pct = 0;
    harness.u_column.gap_pct = 0;
    for (int offset = -6; offset <= 8; offset++) begin
      harness.u_column.push(0, 16'hA5A5);
      cycles(16);
      axi_expect(REG_DROP_STICKY, 32'h1, "DROP_STICKY before its clear");

      // start on a known clk_axi phase
      @(negedge clk);
      while (clk_axi_en) @(negedge clk);
      fork
        axi_write(REG_DROP_STICKY, 32'h1);
        begin
          repeat (offset + 6) @(posedge clk);
          harness.u_column.push(0, 16'h5A5A);
        end
      join
      cycles(16);
      axi_read(REG_DROP_STICKY, data);
      if (data[0]) begin
        if (offset < first_kept) first_kept = offset;
        axi_write(REG_DROP_STICKY, 32'h1);
      end else if (offset > last_lost) last_lost = offset;
      cycles(4);
    end
    harness.u_axi.gap_pct = axi_gaps;
    harness.u_column.gap_pct = column_gaps;
    for (int lane = 0; lane < LANES; lane++) drop_expected[lane] = 0;
    $display("sticky clear: first event kept at offset %0d, last event lost at offset %0d", first_kept, last_lost);
    if (first_kept > 8) fail("DROP_STICKY: no event near its clear was kept");
    if (last_lost < -6) fail("DROP_STICKY: the clear removed no event before it");
    if (last_lost > first_kept)
      fail($sformatf("DROP_STICKY: an event at offset %0d was lost after one at offset %0d was kept", last_lost, first_kept));
  endtask

  task automatic test_axi();
    logic [7:0] writable [$] = '{REG_START_MASK, REG_FILL_BASE, REG_FILL_STEP, REG_FILL_COUNT, REG_DRAIN_BASE,
                                 REG_DRAIN_STEP, REG_DRAIN_COUNT, REG_WIN_ADDR, REG_STALL_COUNT, REG_ACCESS_COUNT};
    logic [7:0] unmapped [$] = '{8'h4C, 8'h5C, 8'h6C, 8'h7C, 8'h80, 8'hA4, 8'hFC};
    logic [7:0] read_only [$] = '{REG_ID, REG_STATUS};
    logic [31:0] data;
    logic [31:0] cycle_first;
    for (int tile = 0; tile < TILES; tile++) writable.push_back(REG_GEN_PTR0 + 8'(4 * tile));

    // values after reset
    foreach (writable[index]) axi_check(writable[index]);
    axi_expect(REG_STATUS, 32'h0, "STATUS after reset");
    axi_expect(REG_CTRL, 32'h0, "CTRL");
    for (logic [7:0] address = REG_RANGE_STICKY; address <= REG_STREAM_STICKY; address += 4)
      axi_expect(address, 32'h0, "sticky register after reset");

    // one register of each width takes each byte strobe alone over ones and
    // over zeros; every register takes random data and strobes, read back
    // also with address bits 1:0 set
    foreach (writable[index]) begin
      bit every_strobe = writable[index] inside {REG_START_MASK, REG_GEN_PTR0 + 8'h04, REG_DRAIN_STEP, REG_WIN_ADDR,
                                                 REG_ACCESS_COUNT};
      for (int strobe = 1; strobe < 16 && every_strobe; strobe <<= 1) begin
        axi_write(writable[index], '1);
        axi_write(writable[index], '0, 4'(15 - strobe));
        axi_check(writable[index]);
        axi_write(writable[index], '1, 4'(strobe));
        axi_check(writable[index]);
      end
      axi_write(writable[index] | 8'($urandom_range(3)), $urandom, 4'($urandom_range(1, 15)));
      axi_check(writable[index] | 8'($urandom_range(3)));
    end

    // read-only and unmapped writes change nothing
    foreach (read_only[index]) axi_write(read_only[index], $urandom);
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], $urandom);
      axi_expect(unmapped[index], 32'h0, "unmapped read");
    end
    axi_check(REG_ID);
    axi_expect(REG_STATUS, 32'h0, "STATUS after writes to it");
    foreach (writable[index]) axi_check(writable[index]);

    // address well ahead of data, and data well ahead of address
    foreach (writable[index]) begin
      harness.u_axi.address_lag = index % 2 == 0 ? 0 : 3;
      harness.u_axi.data_lag = index % 2 == 0 ? 3 : 0;
      axi_write(writable[index], $urandom);
      harness.u_axi.address_lag = 0;
      harness.u_axi.data_lag = 0;
      axi_check(writable[index]);
    end

    // a write and a read at the same time
    repeat (8) begin
      int first = $urandom_range(writable.size() - 1);
      int second = $urandom_range(writable.size() - 1);
      if (first == second) continue;
      fork
        axi_write(writable[first], $urandom);
        axi_check(writable[second]);
      join
      axi_check(writable[first]);
    end

    // descriptor SRAM window: write, rewrite with the complement, read back
    for (int word = 0; word < 12; word++) put_sram_word(word * 21 + $urandom_range(20), {$urandom, $urandom});
    for (int word = 0; word < SRAM_WORDS; word++) begin
      if (!model.sram_known[word]) continue;
      axi_write(REG_WIN_ADDR, 32'(word));
      axi_check(REG_WIN_LO);
      axi_check(REG_WIN_HI);
      put_sram_word(word, ~model.sram[word]);
    end
    for (int word = 0; word < SRAM_WORDS; word++) begin
      if (!model.sram_known[word]) continue;
      axi_write(REG_WIN_ADDR, 32'(word));
      axi_check(REG_WIN_HI);
      axi_check(REG_WIN_LO);
    end

    // counters
    command(CMD_COUNT_CLEAR);
    axi_read(REG_CYCLE_COUNT, cycle_first);
    cycles(200);
    axi_read(REG_CYCLE_COUNT, data);
    if (data <= cycle_first || data - cycle_first < 200 || data - cycle_first > 260)
      fail($sformatf("CYCLE_COUNT went from %0d to %0d over about 210 cycles", cycle_first, data));
    axi_expect(REG_STALL_COUNT, 32'h0, "STALL_COUNT");
    axi_expect(REG_ACCESS_COUNT, 32'h0, "ACCESS_COUNT");

    // CYCLE_COUNT counts on from a written value; a byte strobe keeps the other bytes
    axi_write(REG_CYCLE_COUNT, 32'h8000_0000);
    axi_read(REG_CYCLE_COUNT, data);
    if (data < 32'h8000_0000 || data > 32'h8000_0040)
      fail($sformatf("CYCLE_COUNT read 0x%08h soon after a write of 0x80000000", data));
    axi_write(REG_CYCLE_COUNT, 32'h00A5_0000, 4'b0100);
    axi_read(REG_CYCLE_COUNT, data);
    if (data[31:16] !== 16'h80A5 || data[15:0] > 16'h0080)
      fail($sformatf("CYCLE_COUNT read 0x%08h soon after a write of 0xA5 to byte 2 over 0x800000xx", data));

    sticky_clear_sweep();
    check_stickies();

    // a dropped beat on every lane
    for (int lane = 0; lane < LANES; lane++) harness.u_column.push(lane, 16'($urandom));
    check_stickies();
  endtask

  // reset alone in mid-traffic, during an AXI read, at its minimum length on
  // both clk_axi phases, with accesses offered in the first cycles after it
  task automatic test_reset();
    logic [6:0] pointers [LANES];
    logic [31:0] data;
    logic [63:0] kept_word;
    bit read_done = 0;
    fill_everything();
    stationary_chains(256, 0);
    stationary_pointers(pointers, 0);
    set_pointers(pointers);
    kept_word = model.sram[5];

    // generators, both streams and the store lanes busy
    axi_write(REG_FILL_BASE, 32'd4);
    axi_write(REG_FILL_STEP, 32'd8);
    axi_write(REG_FILL_COUNT, 32'(depth));
    axi_write(REG_DRAIN_BASE, 32'd5);
    axi_write(REG_DRAIN_STEP, 32'd8);
    axi_write(REG_DRAIN_COUNT, 32'(depth));
    repeat (depth) harness.u_fill.push({$urandom, $urandom, $urandom, $urandom});
    axi_write(REG_START_MASK, '1);
    command(CMD_START);
    command(CMD_FILL_START);
    command(CMD_DRAIN_START);
    wait_first_word(400);
    feed_store_lanes('1);
    cycles(60 + $urandom_range(20));

    // the column and the fill stream keep offering through the reset, and a
    // read is offered from its middle; a store beat one cycle after the
    // reset is ignored and one two cycles after it is dropped
    fork
      begin
        reset_row(MIN_RESET_CYCLES, 0);
        harness.u_column.flush();
        @(posedge clk);
        harness.u_column.push(1, 16'h1111);
        @(posedge clk);
        harness.u_column.push(2, 16'h2222);
      end
      begin
        cycles(6);
        axi_check(REG_START_MASK);
      end
    join
    cycles(20);
    harness.u_fill.flush();
    for (int tile = 0; tile < TILES; tile++) axi_check(REG_GEN_PTR0 + 8'(4 * tile));
    axi_check(REG_FILL_COUNT);
    axi_check(REG_DRAIN_COUNT);
    axi_check(REG_WIN_ADDR);
    check_counters();
    axi_write(REG_WIN_ADDR, 32'd5);
    axi_expect(REG_WIN_LO, kept_word[31:0], "descriptor SRAM word 5 after reset");
    axi_expect(REG_WIN_HI, kept_word[63:32], "descriptor SRAM word 5 after reset");
    check_stickies();

    // banks were cleared; a step of 5 passes every bank
    drain_check(16'd0, 16'd5, 8 * depth / 5);
    wait_streams_idle();

    // a read held at the outputs when reset comes, on each clk_axi phase;
    // the master keeps its clock and offers the next read during the reset
    for (int phase = 1; phase >= 0; phase--) begin
      harness.u_axi.hold_rready = 1;
      fork
        begin
          int abandoned = harness.u_axi.abandoned;
          harness.u_axi.read(REG_ID, RESP_OKAY, data);
          if (harness.u_axi.abandoned == abandoned) fail("a read held through a reset completed");
        end
        begin
          cycles(20);
          fork
            reset_row(MIN_RESET_CYCLES, phase);
            begin
              cycles(5);
              harness.u_axi.abandon = 1;
              cycles(5);
              harness.u_axi.abandon = 0;
              harness.u_axi.hold_rready = 0;
              read_id();
            end
          join
        end
      join
      axi_check(REG_START_MASK);
    end

    // resets in the middle of a stall, a cycle apart, so that the return
    // buffers hold either slot when the reset comes; each start after a
    // reset reads bank 0, filled again, through every lane
    put_descriptor(0, linked(linear(16'd0, 8, depth - 3), -1));
    put_descriptor(1, linked(linear(16'd8, 8, depth - 3), -1));
    put_descriptor(2, linked(linear(16'd16, 8, depth - 3), -1));
    put_descriptor(3, linked(linear(16'd24, 8, depth - 3), -1));
    foreach (pointers[lane]) pointers[lane] = 7'(lane % GENERATORS);
    for (int offset = 10; offset < 13; offset++) begin
      fill_banks(8'b0000_0001);
      set_pointers(pointers);
      axi_write(REG_START_MASK, '1);
      command(CMD_START);
      wait_first_word(400);
      cycles(offset);
      reset_row(MIN_RESET_CYCLES, offset % 2);
      fork
        read_id();
        cycles(40);
      join
      check_counters();
    end
    fill_banks(8'b0000_0001);
    set_pointers(pointers);
    run_generators('1, 4000);
    check_stickies();
  endtask

  // performance counters: 0 STALL_COUNT, 1 ACCESS_COUNT and 2 CYCLE_COUNT,
  // each shown by STATUS bit 5 + counter
  string counter_names [3] = '{"STALL_COUNT", "ACCESS_COUNT", "CYCLE_COUNT"};
  string access_names [3] = '{"counter read", "STATUS read", "counter write"};

  // offsets in clk_axi cycles between a write and a read that runs beside it
  localparam int SWEEP = 6;

  function automatic logic [7:0] counter_register(int counter);
    return REG_STALL_COUNT + 8'(4 * counter);
  endfunction

  function automatic logic [2:0] stopped_bits(logic [31:0] status);
    return status[STATUS_CYCLE_STOPPED:STATUS_STALL_STOPPED];
  endfunction

  // at the falling edge before a clk_axi edge, so that every sequence below
  // starts on the same phase and repeats with the same timing
  task automatic before_axi_edge();
    @(negedge clk);
    while (!clk_axi_en) @(negedge clk);
  endtask

  task automatic write_read(logic [7:0] write_address, logic [31:0] data, logic [7:0] read_address,
                            output logic [31:0] value);
    before_axi_edge();
    axi_write(write_address, data);
    axi_read(read_address, value);
  endtask

  task automatic two_writes_read(logic [7:0] first_address, logic [31:0] first_data, logic [7:0] second_address,
                                 logic [31:0] second_data, logic [3:0] second_strobe, logic [7:0] read_address,
                                 output logic [31:0] value);
    before_axi_edge();
    axi_write(first_address, first_data);
    axi_write(second_address, second_data, second_strobe);
    axi_read(read_address, value);
  endtask

  // a read that starts offset clk_axi cycles after a write
  task automatic write_beside_read(logic [7:0] write_address, logic [31:0] data, logic [7:0] read_address,
                                   int offset, output logic [31:0] value);
    logic [31:0] seen;
    before_axi_edge();
    fork
      axi_write(write_address, data);
      begin
        cycles(2 * offset);
        axi_read(read_address, seen);
      end
    join
    value = seen;
  endtask

  task automatic stop_counters();
    for (int counter = 0; counter < 3; counter++) axi_write(counter_register(counter), COUNT_STOP);
    cycles(4);
  endtask

  // Every generator loads its own bank in every cycle, with no stall and no
  // gap, so ACCESS_COUNT gains exactly 32 in every cycle of the run.
  task automatic start_full_load();
    logic [6:0] pointers [LANES];
    for (int generator = 0; generator < GENERATORS; generator++) begin
      put_descriptor(4 * generator, linked(stationary(generator, 0, 0, 256), 4 * generator + 1));
      put_descriptor(4 * generator + 1, linked(stationary(generator, 0, 1, 256), -1));
    end
    foreach (pointers[lane]) pointers[lane] = 7'(4 * (lane % GENERATORS));
    set_pointers(pointers);
    stall_allowed = 0;
    axi_write(REG_START_MASK, '1);
    command(CMD_START);
    wait_first_word(400);
    cycles(16);
  endtask

  task automatic finish_full_load();
    wait_generators(4000);
    wait_generators_idle();
    stall_allowed = 1;
  endtask

  // the counts below hold only while every lane has loads to come
  function automatic void expect_full_load(string where);
    int fewest = 1 << 30;
    for (int lane = 0; lane < LANES; lane++)
      if (load_expected[lane].size() < fewest) fewest = load_expected[lane].size();
    if (fewest < 64) fail($sformatf("bench: %s with only %0d loads left on a lane, the access rate may have fallen",
                                    where, fewest));
  endfunction

  // A write of all ones stops a counter, and a read beside it is swept over
  // the clk_axi edges around the write. The first read that sees all ones is
  // taken at the first clk_axi edge after the counter changed, so STATUS read
  // at that offset must still show the bit clear, and set one offset later.
  task automatic stop_sweep(int counter);
    logic [31:0] counts [SWEEP];
    logic [31:0] statuses [SWEEP];
    int first = -1;
    for (int offset = 0; offset < SWEEP; offset++) begin
      axi_write(counter_register(counter), 32'h0);
      cycles(4);
      write_beside_read(counter_register(counter), COUNT_STOP, counter_register(counter), offset, counts[offset]);
      axi_write(counter_register(counter), 32'h0);
      cycles(4);
      write_beside_read(counter_register(counter), COUNT_STOP, REG_STATUS, offset, statuses[offset]);
      if (first < 0 && counts[offset] === COUNT_STOP) first = offset;
    end
    $display("stop sweep %s: counter %p", counter_names[counter], counts);
    $display("stop sweep %s: STATUS %p", counter_names[counter], statuses);
    if (first < 1 || first > SWEEP - 2) begin
      fail($sformatf("%s: a read beside the write of all ones first saw it at offset %0d, outside 1 to %0d",
                     counter_names[counter], first, SWEEP - 2));
      return;
    end
    for (int offset = 0; offset < SWEEP; offset++) begin
      bit stopped = offset > first;
      if (offset >= first && counts[offset] !== COUNT_STOP)
        fail($sformatf("%s: read 0x%08h at offset %0d after it first read all ones at %0d",
                       counter_names[counter], counts[offset], offset, first));
      if (offset < first && counter != 2 && counts[offset] !== 32'h0)
        fail($sformatf("%s: read 0x%08h at offset %0d before the write, expected 0", counter_names[counter],
                       counts[offset], offset));
      if (offset < first && counter == 2 && counts[offset] > 32'h100)
        fail($sformatf("CYCLE_COUNT: read 0x%08h at offset %0d, soon after a write of 0", counts[offset], offset));
      if (statuses[offset] !== 32'(stopped) << (STATUS_STALL_STOPPED + counter))
        fail($sformatf("STATUS read 0x%08h at offset %0d, %s first read all ones at %0d, expected 0x%08h",
                       statuses[offset], offset, counter_names[counter], first,
                       32'(stopped) << (STATUS_STALL_STOPPED + counter)));
    end
    axi_write(counter_register(counter), 32'h0);
  endtask

  // each counter preset near all ones counts up to it and stays there, and
  // its STATUS bit follows one cycle late
  task automatic test_counter_stop();
    logic [6:0] pointers [LANES];
    logic [31:0] value;
    logic [31:0] status;
    int lag;

    // cycles counted from the write's own cycle to the read of the same sequence
    write_read(REG_CYCLE_COUNT, 32'h4000_0000, REG_CYCLE_COUNT, value);
    lag = int'(value - 32'h4000_0000);
    $display("counter stop: a read after a write sees the counter %0d cycles on", lag);
    if (lag < 2 || lag > 64) begin
      fail($sformatf("CYCLE_COUNT read 0x%08h right after a write of 0x40000000", value));
      return;
    end

    // CYCLE_COUNT reaches all ones around the read, one cycle apart in each
    // step; STATUS shows it only if it got there a cycle before the read
    for (int distance = lag + 2; distance >= 0 && distance >= lag - 3; distance--) begin
      logic [31:0] start = COUNT_STOP - 32'(distance);
      write_read(REG_CYCLE_COUNT, start, REG_CYCLE_COUNT, value);
      report::expect_value($sformatf("CYCLE_COUNT %0d cycles after a write of 0x%08h", lag, start),
                           count_add(start, lag), value);
      write_read(REG_CYCLE_COUNT, start, REG_STATUS, status);
      report::expect_value($sformatf("STATUS %0d cycles after a write of 0x%08h to CYCLE_COUNT", lag, start),
                           32'(distance < lag) << STATUS_CYCLE_STOPPED, status);
    end

    // a longer run up to the stop
    axi_write(REG_CYCLE_COUNT, COUNT_STOP - 32'd300);
    cycles(100);
    axi_read(REG_CYCLE_COUNT, value);
    if (value <= COUNT_STOP - 32'd300 || value >= COUNT_STOP - 32'd100)
      fail($sformatf("CYCLE_COUNT read 0x%08h about 100 cycles after a write of all ones less 300", value));
    axi_expect(REG_STATUS, 32'h0, "STATUS with CYCLE_COUNT short of all ones");
    cycles(300);
    axi_expect(REG_CYCLE_COUNT, COUNT_STOP, "CYCLE_COUNT run past all ones");
    axi_expect(REG_STATUS, 32'(1) << STATUS_CYCLE_STOPPED, "STATUS with CYCLE_COUNT stopped");
    cycles(100);
    axi_expect(REG_CYCLE_COUNT, COUNT_STOP, "CYCLE_COUNT stopped for 100 more cycles");
    axi_write(REG_CYCLE_COUNT, 32'h0);

    for (int counter = 0; counter < 3; counter++) stop_sweep(counter);

    // two single reads on one bank stall the row for one cycle a round
    put_descriptor(0, linked(linear(16'd0, 1, 1), -1));
    put_descriptor(1, linked(linear(16'd8, 1, 1), -1));
    foreach (pointers[lane]) pointers[lane] = 7'(lane == 1);
    set_pointers(pointers);
    axi_write(REG_STALL_COUNT, COUNT_STOP - 32'd2);
    for (int round = 0; round < 3; round++) begin
      logic [31:0] expected = COUNT_STOP - 32'(round < 2 ? 1 - round : 0);
      run_generators(32'h0000_0003, 400);
      if (model.stall_count !== expected)
        fail($sformatf("bench: round %0d of single reads left %0d stalled cycles to count, expected one a round",
                       round, COUNT_STOP - model.stall_count));
      check_counters();
      axi_read(REG_STATUS, status);
      report::expect_value($sformatf("STATUS after stall round %0d", round),
                           32'(model.stall_count == COUNT_STOP) << STATUS_STALL_STOPPED, status);
    end
    axi_write(REG_STALL_COUNT, 32'h0);

    // ACCESS_COUNT, preset near all ones under full load: the 32 accesses of
    // one cycle land on it, pass it, or stop it a cycle before the read. The
    // write and the read take the same path as on CYCLE_COUNT, so the same
    // number of cycles is counted between them.
    begin
      logic [31:0] starts [$];
      starts.push_back(COUNT_STOP - 32'(32 * lag) + 32'd1);
      starts.push_back(COUNT_STOP - 32'(32 * lag));
      starts.push_back(COUNT_STOP - 32'(32 * lag) - 32'd1);
      starts.push_back(COUNT_STOP - 32'(32 * (lag - 1)) + 32'd5);
      starts.push_back(COUNT_STOP - 32'(32 * (lag - 1)));
      starts.push_back(COUNT_STOP - 32'(32 * (lag - 1)) - 32'd1);
      starts.push_back(COUNT_STOP - 32'd17);
      start_full_load();
      foreach (starts[index]) begin
        logic [31:0] start = starts[index];
        expect_full_load("ACCESS_COUNT preset");
        write_read(REG_ACCESS_COUNT, start, REG_ACCESS_COUNT, value);
        report::expect_value($sformatf("ACCESS_COUNT %0d cycles of 32 accesses after a write of 0x%08h", lag, start),
                             count_add(start, 32 * lag), value);
        write_read(REG_ACCESS_COUNT, start, REG_STATUS, status);
        if (stopped_bits(status) !== 3'(count_add(start, 32 * (lag - 1)) == COUNT_STOP) << 1)
          fail($sformatf("STATUS 0x%08h %0d cycles of 32 accesses after a write of 0x%08h to ACCESS_COUNT",
                         status, lag, start));
        expect_full_load("ACCESS_COUNT read");
      end

      // the last preset stopped the counter, which keeps it to the end
      model.access_count = COUNT_STOP;
      finish_full_load();
      check_counters();
      axi_expect(REG_STATUS, 32'(1) << STATUS_ACCESS_STOPPED, "STATUS with ACCESS_COUNT stopped");
      cycles(50);
      check_counters();
    end
    check_stickies();
  endtask

  // Presets with byte strobes in cycles that count. The bench cannot see the
  // cycle in which the row acts on a write, so CYCLE_COUNT is judged against
  // sequences of the same shape: a COUNT_CLEAR in place of the preset gives
  // the cycles counted after it, and a harmless write gives the count that
  // the preset meets. A clear leaves 0 at the end of its cycle, so a preset
  // that also drops its cycle's increment must read the same distance on.
  task automatic test_counter_write();
    logic [3:0] strobes [$] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b0110, 4'b1001,
                                4'b0111, 4'b1110, 4'b1111, 4'b0000};
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] data;
    logic [31:0] old;
    int after;
    int between;

    two_writes_read(REG_CYCLE_COUNT, 32'h1234_5678, REG_CTRL, 32'(1) << CMD_COUNT_CLEAR, 4'hF, REG_CYCLE_COUNT, value);
    after = int'(value);
    two_writes_read(REG_CYCLE_COUNT, 32'h0101_0000, REG_START_MASK, model.start_mask, 4'hF, REG_CYCLE_COUNT, value);
    between = int'(value - 32'h0101_0000) - after - 1;
    $display("counter write: %0d cycles counted after the second write, %0d between the two", after, between);
    if (after < 2 || after > 64 || between < 1 || between > 64) begin
      fail($sformatf("CYCLE_COUNT: %0d cycles counted after a COUNT_CLEAR and %0d between two writes", after, between));
      return;
    end

    // a whole word, then bytes over a counter that has counted on from the
    // first write; a write with no strobes keeps every byte and still drops
    // the increment of its cycle
    data = 32'h9E37_79B9;
    two_writes_read(REG_CYCLE_COUNT, 32'h1111_1111, REG_CYCLE_COUNT, data, 4'hF, REG_CYCLE_COUNT, value);
    report::expect_value("CYCLE_COUNT after a whole-word preset", count_add(data, after), value);
    foreach (strobes[index]) begin
      first = $urandom & 32'hFFFF_FF00;
      data = $urandom;
      old = count_add(first, between);
      two_writes_read(REG_CYCLE_COUNT, first, REG_CYCLE_COUNT, data, strobes[index], REG_CYCLE_COUNT, value);
      report::expect_value($sformatf("CYCLE_COUNT after a preset of 0x%08h under strobes %04b over 0x%08h",
                                     data, strobes[index], old),
                           count_add(model.merge(old, data, strobes[index]), after), value);
    end

    // a byte preset restarts a stopped counter, and one that completes all ones stops it
    two_writes_read(REG_CYCLE_COUNT, COUNT_STOP - 32'd1, REG_CYCLE_COUNT, 32'h0000_0010, 4'b0001, REG_CYCLE_COUNT,
                    value);
    report::expect_value("CYCLE_COUNT restarted by a byte preset", 32'hFFFF_FF10 + 32'(after), value);
    two_writes_read(REG_CYCLE_COUNT, COUNT_STOP - 32'd1, REG_CYCLE_COUNT, 32'h0000_0010, 4'b0001, REG_STATUS, status);
    report::expect_value("STATUS after CYCLE_COUNT was restarted", 32'h0, status);
    two_writes_read(REG_CYCLE_COUNT, 32'hFFFF_FF00, REG_CYCLE_COUNT, 32'h0000_00FF, 4'b0001, REG_CYCLE_COUNT, value);
    report::expect_value("CYCLE_COUNT stopped by a byte preset", COUNT_STOP, value);
    two_writes_read(REG_CYCLE_COUNT, 32'hFFFF_FF00, REG_CYCLE_COUNT, 32'h0000_00FF, 4'b0001, REG_STATUS, status);
    report::expect_value("STATUS after a byte preset stopped CYCLE_COUNT", 32'(1) << STATUS_CYCLE_STOPPED, status);

    // Byte presets under full load: the count stays below 2^16, so each
    // preset adds its byte to the count, and each drops the 32 accesses of
    // its own cycle.
    command(CMD_COUNT_CLEAR);
    start_full_load();
    expect_full_load("ACCESS_COUNT preset of byte 2");
    axi_write(REG_ACCESS_COUNT, 32'h0055_0000, 4'b0100);
    expect_full_load("ACCESS_COUNT preset of byte 2 done");
    cycles(40);
    axi_write(REG_ACCESS_COUNT, 32'h7F00_0000, 4'b1000);
    expect_full_load("ACCESS_COUNT preset of byte 3 done");
    finish_full_load();
    if (model.access_count[31:16] !== 16'h7F55)
      fail($sformatf("bench: the access count reached 0x%08h, which carries into the preset bytes", model.access_count));
    model.access_count -= 32'd64;
    check_counters();

    // a stopped counter restarts from a write, and the others stay stopped
    stop_counters();
    axi_write(REG_STALL_COUNT, 32'h0000_0005);
    axi_write(REG_ACCESS_COUNT, 32'h0000_0A00, 4'b0010);
    check_counters();
    axi_expect(REG_STATUS, 32'(1) << STATUS_CYCLE_STOPPED, "STATUS with only CYCLE_COUNT left stopped");

    // COUNT_CLEAR on three stopped counters, with reads swept around it
    begin
      logic [31:0] seen [4][SWEEP];
      int cleared = -1;
      for (int offset = 0; offset < SWEEP; offset++) begin
        for (int probe = 0; probe < 4; probe++) begin
          stop_counters();
          write_beside_read(REG_CTRL, 32'(1) << CMD_COUNT_CLEAR, probe < 3 ? counter_register(probe) : REG_STATUS,
                            offset, seen[probe][offset]);
        end
        if (cleared < 0 && seen[2][offset] !== COUNT_STOP) cleared = offset;
      end
      for (int probe = 0; probe < 4; probe++)
        $display("clear sweep %s: %p", probe < 3 ? counter_names[probe] : "STATUS", seen[probe]);
      if (cleared < 1 || cleared > SWEEP - 2) begin
        fail($sformatf("CYCLE_COUNT: a read beside a COUNT_CLEAR first saw it cleared at offset %0d, outside 1 to %0d",
                       cleared, SWEEP - 2));
      end else begin
        for (int offset = 0; offset < SWEEP; offset++) begin
          // a clear leaves 0 at the end of its cycle, and the first read after it is
          // taken at the next clk_axi edge
          logic [31:0] expected [3];
          expected[0] = offset < cleared ? COUNT_STOP : 32'h0;
          expected[1] = expected[0];
          expected[2] = offset < cleared ? COUNT_STOP : 32'(2 * (offset - cleared));
          for (int counter = 0; counter < 3; counter++)
            report::expect_value($sformatf("%s read at offset %0d from a COUNT_CLEAR", counter_names[counter], offset),
                                 expected[counter], seen[counter][offset]);
          report::expect_value($sformatf("STATUS read at offset %0d from a COUNT_CLEAR", offset),
                               offset <= cleared ? 32'hE0 : 32'h0, seen[3][offset]);
        end
      end
    end
    check_counters();
    axi_expect(REG_STATUS, 32'h0, "STATUS after COUNT_CLEAR");
    check_stickies();
  endtask

  // Reset alone, asserted from two cycles before a write to a counter is
  // offered to five cycles after, so that the row enters reset (two cycles
  // after rst_n falls) at each step of the write, with every counter stopped
  // before it. A read or write is offered in the first cycle after the reset
  // ends, from the last clk_axi edge before it.
  task automatic test_counter_reset();
    logic [31:0] value;
    int kind = 0;
    for (int counter = 0; counter < 3; counter++) begin
      for (int offset = 0; offset < 8; offset++) begin
        logic [31:0] data = $urandom & 32'h7FFF_FFFF;
        logic [31:0] written = $urandom & 32'h7FFF_FFFF;
        logic [31:0] first_read;
        longint released = 0;
        longint answered = 0;
        int abandoned = harness.u_axi.abandoned;
        stop_counters();
        axi_expect(REG_STATUS, 32'hE0, "STATUS with every counter stopped");

        before_axi_edge();
        fork
          begin
            cycles(2);
            axi_write(counter_register(counter), data);
          end
          begin
            cycles(offset + 1);
            fork
              begin
                rst_n = 0;
                cycles(3);
                harness.u_axi.abandon = 1;
                cycles(4);
                harness.u_axi.abandon = 0;
                cycles(MIN_RESET_CYCLES - 7);
                rst_n = 1;
                released = cycle;
                @(negedge clk);
                if (!(axi_arvalid || axi_awvalid)) fail("bench: no access offered in the first cycle after the reset");
              end
              begin
                cycles(MIN_RESET_CYCLES - 2);
                @(negedge clk);
                if (!clk_axi_en) @(negedge clk);
                case (kind)
                  0: axi_read(counter_register(counter), first_read);
                  1: axi_read(REG_STATUS, first_read);
                  default: axi_write(counter_register(counter), written);
                endcase
                answered = cycle;
              end
            join
          end
        join

        // CYCLE_COUNT counts from the end of the reset, which the read follows
        // by its own latency
        case (kind)
          0: begin
            if (counter < 2) report::expect_value($sformatf("%s read as the reset ended", counter_names[counter]),
                                                  32'h0, first_read);
            else if (first_read > 32'(answered - released))
              fail($sformatf("CYCLE_COUNT read %0d in a read that ended %0d cycles after the reset",
                             first_read, answered - released));
          end
          1: report::expect_value("STATUS read as the reset ended", 32'h0, first_read);
          default: begin
            if (counter == 2) begin
              axi_read(REG_CYCLE_COUNT, value);
              if (value <= written || value > written + 32'd64)
                fail($sformatf("CYCLE_COUNT read 0x%08h after a write of 0x%08h as the reset ended", value, written));
            end
          end
        endcase
        check_counters();
        if (!(kind == 2 && counter == 2)) begin
          axi_read(REG_CYCLE_COUNT, value);
          if (value > 32'(cycle - released))
            fail($sformatf("CYCLE_COUNT read %0d, %0d cycles after the reset", value, cycle - released));
        end
        axi_expect(REG_STATUS, 32'h0, $sformatf("STATUS after a reset in a write to %s", counter_names[counter]));
        $display("counter reset: %s, rst_n low %0d cycles from the write's start (%s), %s as it ended",
                 counter_names[counter], offset - 2, harness.u_axi.abandoned == abandoned ? "answered" : "abandoned",
                 access_names[kind]);
        kind = (kind + 1) % 3;
      end
    end
    check_stickies();
  endtask
