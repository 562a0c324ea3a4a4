// Activity dump of the testbench's design instance over one window, compiled as a second top beside the bench
`timescale 1ns/1ps

module idle_power_dump;

  string file_name;
  real from_ns;
  real to_ns;

  // The run ends at the window's end, since only the window's activity is wanted from this run.
  initial begin
    if ($value$plusargs("dump_file=%s", file_name)
        && $value$plusargs("dump_from_ns=%f", from_ns)
        && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, kestrel_dbf_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("DUMP %s from %0.1f ns to %0.1f ns", file_name, from_ns, to_ns);
      $finish;
    end
  end

endmodule
