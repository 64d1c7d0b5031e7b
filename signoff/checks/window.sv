// Value change dump of one power window of the workload run

module power_window;
  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
        || !$value$plusargs("window_file=%s", file)) begin
      $display("WINDOW FAIL no window given");
      $finish;
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, ltm_tb.dut);
    #(to_ns - from_ns);
    $display("WINDOW DONE %0.1f %0.1f", from_ns, to_ns);
    $finish;
  end
endmodule

bind ltm_tb power_window u_power_window ();
