module rsc_power_trace;

  rsc_tb bench ();

  string saif;

  // activity of every net of the block over the whole workload, written when the bench ends
  initial begin
    if (!$value$plusargs("saif=%s", saif)) begin
      $fatal(1, "rsc_power_trace: no +saif=FILE given");
    end
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
  end

endmodule
