// Activity dump over the bench's power window
module qsa_power_dump;

  string file;
  real start_ns;
  real end_ns;

  // The dump stops the simulation at the end of the window, so the file spans exactly the
  // window that report_power averages over.
  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      if (!$value$plusargs("power_start_ns=%f", start_ns) || !$value$plusargs("power_end_ns=%f", end_ns)) begin
        $fatal(1, "power dump: +power_start_ns and +power_end_ns are required with +power_vcd");
      end
      if (end_ns <= start_ns) begin
        $fatal(1, "power dump: empty window %.3f to %.3f ns", start_ns, end_ns);
      end

      // The trace configuration decides what is dumped, because the scope given here is ignored.
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, qsa_tb.dut);

      #(end_ns - start_ns + 0.001);
      $dumpflush;
      $display("POWER DUMP %s %.3f %.3f", file, start_ns, end_ns);
      $finish;
    end
  end

endmodule
