`timescale 1ns/1ps

module power_activity;

  string file = "activity.vcd";
  // the run ends at the window's end (window) or at the bench's own end (bench)
  string run_end = "bench";
  real start_ns;

  mcol_row_tb bench ();

  initial begin
    void'($value$plusargs("activity=%s", file));
    void'($value$plusargs("activity_end=%s", run_end));
    if (run_end != "bench" && run_end != "window")
      $fatal(1, "activity_end must be bench or window, not %s", run_end);
    wait (bench.window_open === 1'b1);
    start_ns = $realtime;
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    wait (bench.window_open === 1'b0);
    // A run that goes on switches the dump off here. $dumpoff writes every signal as unknown, so the
    // driver cuts the file at that line.
    if (run_end == "bench")
      $dumpoff;
    $dumpflush;
    $display("ACTIVITY WINDOW %0.3f %0.3f", start_ns, $realtime);
    if (run_end == "window")
      $finish;
  end

endmodule
