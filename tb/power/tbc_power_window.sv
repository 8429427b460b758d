// Workload bench with switching activity recorded over one window
`timescale 1ns / 1ps

module tbc_power_window;
  tbc_tb bench ();

  real from_ns;
  real to_ns;
  string activity_file;

  // Without +activity the bench runs to its own end
  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("POWER FAIL a window needs +from_ns and a later +to_ns");
        $finish;
      end

      #(from_ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);

      // The activity file is written when the run ends, so the run ends with the window
      #(to_ns - from_ns);
      $display("POWER window %0.3f %0.3f", from_ns, $realtime);
      $finish;
    end
  end
endmodule
