// Activity trace of the testbench
`timescale 1ns/1ps

module power_trace;

  karst_dly_tb bench ();

  string file;
  real end_ns;

  // Count the activity of the block from time zero, and stop the run at the given time
  initial begin
    if ($value$plusargs("saif=%s", file)) begin
      if (!$value$plusargs("saif_end_ns=%f", end_ns))
        $fatal(1, "saif_end_ns not given");
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(end_ns);
      $finish;
    end
  end

endmodule
