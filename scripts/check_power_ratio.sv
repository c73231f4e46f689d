`timescale 1ns/1ps

// Runs the row testbench unchanged and dumps the design's activity over the test's measurement
// window, which the bench marks with its window_open flag.
module check_power_ratio;

  string file = "activity.vcd";
  real start_ns;

  mcol_row_tb bench ();

  initial begin
    void'($value$plusargs("dump_file=%s", file));
    wait (bench.window_open === 1'b1);
    start_ns = $realtime;
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    wait (bench.window_open === 1'b0);
    $dumpflush;
    $display("DUMP DONE %0.3f %0.3f", start_ns, $realtime);
    $finish;
  end

endmodule
