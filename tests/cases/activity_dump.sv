// Activity of one testbench run over a window, for the idle power check
module activity_dump;
  `BENCH bench ();

  // +dump=FILE +dump_to_ns=T: the activity from zero to T, where the run stops. A window's activity is the
  // difference of two such dumps.
  string file;
  longint to_ns;

  initial begin
    if ($value$plusargs("dump=%s", file) && $value$plusargs("dump_to_ns=%d", to_ns)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns * 1ns);
      $display("activity: 0 ns to %0d ns written to %s", to_ns, file);
      $finish;
    end
  end
endmodule
