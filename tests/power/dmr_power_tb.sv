// Power activity dump

`timescale 1ns/1ps

module dmr_power_tb;

  string dump_file;
  real from_ns;
  real to_ns;

  dmr_tb bench ();

  // Dump the design's nets between two times of the run
  // Without a dump file the run only gives the times of its windows. Only the
  // nets of the netlist are dumped, not the cell models' insides, which would
  // triple the file; the power step gives each pin the signal of its net. The
  // dump stops with $dumpoff, whose closing values are cut off before use.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns))
        $fatal(1, "power: +dump_file needs +dump_from_ns and +dump_to_ns");
      if (to_ns <= from_ns)
        $fatal(1, "power: window from %0.1f ns to %0.1f ns is empty", from_ns, to_ns);
      #(from_ns);
      $display("power: dumping bench.dut to %s from %0.1f ns", dump_file, $realtime);
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
      #(to_ns - from_ns);
      $dumpoff;
      $display("power: dump stopped at %0.1f ns", $realtime);
    end
  end

endmodule
