`timescale 1ns / 1ps

module power_dump;

  string dump_file;
  real   from_ns;
  real   to_ns;

  // The top's nets alone are dumped, since the reader gives each net's changes to every pin on it.
  initial begin
    if (!$value$plusargs("dump=%s", dump_file) || !$value$plusargs("dump_from_ns=%f", from_ns) ||
        !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns)
      $fatal(1, "POWER_DUMP needs +dump, +dump_from_ns and +dump_to_ns");
    $dumpfile(dump_file);
    #(from_ns);
    $dumpvars(1, dmap_tb.dut);
    $display("POWER_DUMP from %0.3f ns", $realtime);
    #(to_ns - from_ns);
    $dumpoff;
    $display("POWER_DUMP to %0.3f ns", $realtime);
  end

endmodule
