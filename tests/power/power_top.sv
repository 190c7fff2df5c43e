`timescale 1ns/1ps

module power_top;

  galley_me_tb bench ();

  // activity dump
  // SAIF activity is counted from time zero whatever the time of $dumpvars,
  // so a window is taken as the difference of two dumps that end at its two
  // edges.
  string   saif_file;
  realtime stop_ns;

  initial begin
    if ($value$plusargs("saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("DUMP END %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
