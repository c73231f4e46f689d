package mcol_tb_pkg;
  import mcol_model_pkg::*;

  // Failures are counted and printed here, in class methods, so that each
  // place that checks something calls one routine instead of holding a copy.
  class report;
    static int errors = 0;
    static longint cycle = 0;
    static string run = "";

    static function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= 20) begin
        $display("BENCH FAIL %s: %0d errors", run, errors);
        $finish;
      end
    endfunction

    static function void expect_value(string name, logic [31:0] expected, logic [31:0] seen);
      if (seen !== expected) fail($sformatf("%s: expected 0x%08h, seen 0x%08h", name, expected, seen));
    endfunction

    static function void expect_response(string what, logic [7:0] address, logic [1:0] expected, logic [1:0] seen,
                                         bit completed);
      if (!completed) fail($sformatf("AXI %s 0x%02h did not complete", what, address));
      else if (seen !== expected)
        fail($sformatf("AXI %s 0x%02h: expected response %02b, seen %02b", what, address, expected, seen));
    endfunction
  endclass

  // descriptors the runs are built from
  class pattern;
    static function descriptor linear(logic [15:0] base, int stride0, int count, bit store);
      descriptor item = new();
      item.base = base;
      item.stride[0] = 16'(stride0);
      item.bound[0] = 16'(count - 1);
      item.store = store;
      return item;
    endfunction

    // every row of one bank, repeated until the descriptor holds at least
    // the given number of accesses
    static function descriptor stationary(int depth, int bank, bit store, bit downward, int minimum);
      descriptor item = new();
      int repeats = (minimum + depth - 1) / depth;
      item.base = 16'(downward ? bank + 8 * (depth - 1) : bank);
      item.stride[0] = 16'(downward ? -8 : 8);
      item.bound[0] = 16'(depth - 1);
      item.bound[1] = 16'(repeats - 1);
      item.store = store;
      return item;
    endfunction

    static function descriptor linked(descriptor item, int next);
      item.last = next < 0;
      item.next = next < 0 ? 7'd0 : 7'(next);
      return item;
    endfunction
  endclass

endpackage
