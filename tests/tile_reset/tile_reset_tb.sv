`timescale 1ns/1ps

module tile_reset_tb;

  // the row's 943 ps with the half period rounded to 1 ps
  localparam real PERIOD = 0.944;
  localparam int RESET_CYCLES = 16;
  localparam int WAIT_LIMIT = 32;
  // every word of every bank, word address = row * BANKS + bank
  localparam int WORDS = mcol_pkg::BANKS * mcol_pkg::BANK_DEPTH;

  // two words in range for every accepted bank depth (bank 5 row 2, bank 2 row 5)
  localparam logic [15:0] REFUSED_WORD = 16'h0015;
  localparam logic [15:0] TAKEN_WORD = 16'h002A;
  localparam logic [15:0] OTHER_WORD = 16'h0033;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] col_load_data;
  logic [3:0]  col_load_valid;
  logic [63:0] col_store_data = '0;
  logic [3:0]  col_store_valid = '0;
  logic        stall_in = 1'b0;
  logic        conflict_out;
  logic        fp_valid = 1'b0;
  logic        fp_write = 1'b0;
  logic [15:0] fp_addr = '0;
  logic [15:0] fp_wdata = '0;
  logic        fp_ready;
  logic        fp_rdata_valid;
  logic [15:0] fp_rdata;
  logic        fp_range;
  logic        ctx_valid = 1'b0;
  logic        ctx_load = 1'b0;
  logic [1:0]  ctx_gen = '0;
  logic        ctx_word = 1'b0;
  logic [63:0] ctx_data = '0;
  logic [3:0]  ctx_start = '0;
  logic [3:0]  ctx_shadow_free;
  logic [3:0]  ctx_running;
  logic [3:0]  ctx_range;
  logic [3:0]  ctx_drop;
  logic [3:0]  ctx_wait;
  logic [2:0]  ctx_access;
  logic        scan_en = 1'b0;
  logic [mcol_pkg::TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [mcol_pkg::TILE_SCAN_CHAINS-1:0] scan_out;

  mcol_tile dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  int cycle = 0;
  int items = 0;
  logic [15:0] responses [$];

  task automatic judge(input string item, input bit passed, input string seen);
    items++;
    if (passed) $display("PASS tile_reset %s", item);
    else $display("FAIL tile_reset %s: %s", item, seen);
  endtask

  // Outputs are sampled and inputs driven at the falling edge, so both hold their value for the cycle that
  // ends at the next rising edge. Every output judged here comes from tile registers.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    if (fp_rdata_valid !== 1'b0) responses.push_back(fp_rdata_valid === 1'b1 ? fp_rdata : 16'hxxxx);
  endtask

  task automatic drive_fill(input logic valid, input logic write, input logic [15:0] address, input logic [15:0] data);
    fp_valid = valid;
    fp_write = write;
    fp_addr = address;
    fp_wdata = data;
  endtask

  task automatic drive_context(input logic valid, input logic load, input logic word, input logic [63:0] data,
                               input logic [3:0] start);
    ctx_valid = valid;
    ctx_load = load;
    ctx_gen = 2'd0;
    ctx_word = word;
    ctx_data = data;
    ctx_start = start;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
      drive_fill(1'b0, 1'b0, 16'h0000, 16'h0000);
      drive_context(1'b0, 1'b0, 1'b0, 64'h0, 4'h0);
    end
  endtask

  // returns in the cycle at whose end the fill queue takes the request
  task automatic offer(input logic write, input logic [15:0] address, input logic [15:0] data);
    int waited = 0;
    next_cycle();
    drive_fill(1'b1, write, address, data);
    while (fp_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
  endtask

  task automatic await_responses(input int count);
    int waited = 0;
    while (responses.size() < count && waited < WAIT_LIMIT) begin
      idle(1);
      waited++;
    end
    idle(8);
  endtask

  function automatic string response_list();
    string text = "";
    foreach (responses[index]) text = {text, $sformatf(" %h", responses[index])};
    return responses.size() == 0 ? "none" : text;
  endfunction

  // Entered in the first cycle with rst_n low (f). The reset register is asserted from f + 1 to the first
  // cycle with rst_n high (r = f + RESET_CYCLES), and the write offered in r must be refused.
  task automatic reset_round(input int round, input logic [15:0] refused_value, input logic [15:0] taken_value);
    int first = cycle;
    int ready_open = 0;
    int valid_open = 0;
    int ready_first = -1;
    int valid_first = -1;
    string ready_seen;
    string valid_seen;
    logic ready_in_last;

    for (int index = 1; index <= RESET_CYCLES; index++) begin
      next_cycle();
      // judged from f + 1 in both rounds, since the ports close with the reset register, known from f + 1 even from X
      if (fp_ready !== 1'b0) begin
        ready_open++;
        if (ready_first < 0) begin
          ready_first = cycle;
          ready_seen = $sformatf("%b", fp_ready);
        end
      end
      if (col_load_valid !== 4'b0000) begin
        valid_open++;
        if (valid_first < 0) begin
          valid_first = cycle;
          valid_seen = $sformatf("%b", col_load_valid);
        end
      end
      rst_n = index == RESET_CYCLES;
      drive_fill(index == RESET_CYCLES, 1'b1, REFUSED_WORD, refused_value);
      drive_context(1'b0, 1'b0, 1'b0, 64'h0, 4'h0);
    end
    ready_in_last = fp_ready;
    responses.delete();

    judge($sformatf("round%0d_ready_low_in_reset (cycles %0d to %0d)", round, first + 1, cycle), ready_open == 0,
          $sformatf("fp_ready not 0 in %0d of %0d cycles, first %s in cycle %0d", ready_open, RESET_CYCLES,
                    ready_seen, ready_first));
    judge($sformatf("round%0d_load_valid_low_in_reset (cycles %0d to %0d)", round, first + 1, cycle), valid_open == 0,
          $sformatf("col_load_valid not 0 in %0d of %0d cycles, first %s in cycle %0d", valid_open, RESET_CYCLES,
                    valid_seen, valid_first));
    judge($sformatf("round%0d_write_refused_in_last_reset_cycle (cycle %0d)", round, cycle), ready_in_last === 1'b0,
          $sformatf("fp_ready %b with fp_valid 1 in cycle %0d, the last cycle of the reset register", ready_in_last,
                    cycle));

    // the first cycle after reset
    next_cycle();
    drive_fill(1'b1, 1'b1, TAKEN_WORD, taken_value);
    judge($sformatf("round%0d_write_taken_in_first_cycle (cycle %0d)", round, cycle), fp_ready === 1'b1,
          $sformatf("fp_ready %b in cycle %0d, the first cycle after reset", fp_ready, cycle));
    while (fp_ready !== 1'b1 && cycle < first + RESET_CYCLES + WAIT_LIMIT) next_cycle();

    // read both words back
    idle(2);
    offer(1'b0, REFUSED_WORD, 16'h0000);
    offer(1'b0, TAKEN_WORD, 16'h0000);
    idle(1);
    await_responses(2);
    judge($sformatf("round%0d_refused_word_reads_zero (word %h)", round, REFUSED_WORD),
          responses.size() == 2 && responses[0] === 16'h0000,
          $sformatf("responses%s, expected 0000 (cleared by reset) then %h", response_list(), taken_value));
    judge($sformatf("round%0d_taken_word_reads_back (word %h)", round, TAKEN_WORD),
          responses.size() == 2 && responses[1] === taken_value,
          $sformatf("responses%s, expected 0000 then %h", response_list(), taken_value));
    every_word_cleared(round, taken_value);
  endtask

  // Reset clears every bank word (Interface, section Clocks and reset): after the round's one write, every other
  // word reads zero, the ones written before the reset among them.
  task automatic every_word_cleared(input int round, input logic [15:0] taken_value);
    int wrong = 0;
    string first_wrong = "none";
    responses.delete();
    for (int address = 0; address < WORDS; address++) offer(1'b0, 16'(address), 16'h0000);
    idle(1);
    await_responses(WORDS);
    foreach (responses[index]) begin
      logic [15:0] expected = 16'(index) == TAKEN_WORD ? taken_value : 16'h0000;
      if (responses[index] !== expected) begin
        if (wrong == 0) first_wrong = $sformatf("word %h reads %h, expected %h", 16'(index), responses[index], expected);
        wrong++;
      end
    end
    judge($sformatf("round%0d_every_word_cleared (%0d words)", round, WORDS), responses.size() == WORDS && wrong == 0,
          $sformatf("%0d responses of %0d, %0d of them wrong, first %s", responses.size(), WORDS, wrong, first_wrong));
  endtask

  // load descriptor for generator 0: bank 0, rows 0 to 15 over and over, so that its lane stays busy
  localparam logic [63:0] LOAD_WORD0 = {16'h0000, 16'h0000, 16'h0008, 16'h0000};
  localparam logic [63:0] LOAD_WORD1 = {8'h00, 6'b000000, 1'b1, 1'b0, 16'hFFFF, 16'hFFFF, 16'h000F};

  task automatic traffic();
    next_cycle();
    drive_context(1'b1, 1'b0, 1'b0, 64'h0, 4'h0);
    next_cycle();
    drive_context(1'b1, 1'b1, 1'b0, LOAD_WORD0, 4'h0);
    next_cycle();
    drive_context(1'b1, 1'b1, 1'b1, LOAD_WORD1, 4'h0);
    next_cycle();
    drive_context(1'b0, 1'b0, 1'b0, 64'h0, 4'h1);
    idle(1);

    offer(1'b1, REFUSED_WORD, 16'h7E81);
    offer(1'b1, TAKEN_WORD, 16'h1357);
    offer(1'b1, OTHER_WORD, 16'hBEEF);
    idle(1);
    responses.delete();
    offer(1'b0, REFUSED_WORD, 16'h0000);
    idle(1);
    await_responses(1);
    judge($sformatf("traffic_word_written (word %h)", REFUSED_WORD),
          responses.size() == 1 && responses[0] === 16'h7E81,
          $sformatf("responses%s, expected 7e81", response_list()));

    // fill requests keep coming up to the cycle in which rst_n falls
    offer(1'b1, OTHER_WORD, 16'h4242);
    offer(1'b0, TAKEN_WORD, 16'h0000);
    next_cycle();
    rst_n = 1'b0;
    drive_fill(1'b1, 1'b0, TAKEN_WORD, 16'h0000);
    judge($sformatf("traffic_lane_valid_at_reset (cycle %0d)", cycle), col_load_valid[0] === 1'b1,
          $sformatf("col_load_valid %b in cycle %0d, the first cycle with rst_n low", col_load_valid, cycle));
  endtask

  initial begin
    reset_round(1, 16'hA5C3, 16'h5A3C);
    traffic();
    reset_round(2, 16'h9966, 16'h3C5A);
    $display("TILE_RESET DONE %0d items", items);
    $finish;
  end

  initial begin
    #(PERIOD * 4000);
    $display("FAIL tile_reset timeout: the run did not end after 4000 cycles");
    $finish;
  end

endmodule
