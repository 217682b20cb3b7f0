// Workload run of mlsd_tb with the netlist's activity dumped over one window
module mlsd_power_top;

  mlsd_tb bench ();

  // Dump window
  // +vcd=FILE +vcd_from_ns=T0 +vcd_to_ns=T1 dump from T0 and end the run at T1.
  // Without +vcd the bench runs to its own end, as on the RTL.
  string vcd_file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("vcd_from_ns=%f", from_ns) || !$value$plusargs("vcd_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $fatal(1, "mlsd_power_top: +vcd needs +vcd_from_ns and a later +vcd_to_ns");
      end
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("VCD WINDOW %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
