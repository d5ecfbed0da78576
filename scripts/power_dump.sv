// Netlist activity of one bench run over a steady window, for power
module power_dump;

  jute_rsp_tb tb ();

  int snapshot = 2;
  int idle_from = 5000;
  int idle_cycles = 4000;
  string dump_file = "power.vcd";
  int window_from;
  int window_to;

  // A stream run is dumped over one whole snapshot of its first frame, past the one that seeds the background.
  // A run with no samples is dumped over a stretch of idle cycles after the stream would have started.
  initial begin : window
    void'($value$plusargs("power_snapshot=%d", snapshot));
    void'($value$plusargs("power_idle_from=%d", idle_from));
    void'($value$plusargs("power_idle_cycles=%d", idle_cycles));
    void'($value$plusargs("power_vcd=%s", dump_file));
    wait (tb.rx_running);
    if (tb.rx_total > 0) begin
      window_from = tb.rx_time[tb.sof_index[0] + 512 * snapshot];
      window_to = tb.rx_time[tb.sof_index[0] + 512 * (snapshot + 1)];
    end else begin
      window_from = tb.stream_start + idle_from;
      window_to = window_from + idle_cycles;
    end

    while (tb.cycle < window_from) @(negedge tb.clk);
    $dumpfile(dump_file);
    $dumpvars(1, tb.dut);
    $display("POWER WINDOW from cycle %0d to %0d, %0d cycles from %0t", window_from, window_to, window_to - window_from, $time);

    while (tb.cycle < window_to) @(negedge tb.clk);
    $dumpflush;

    // Tracing cannot be switched off again, so the run ends with the window, with the bench's checks so far.
    if (tb.failed) begin
      $display("POWER WINDOW FAIL, the bench failed before the window closed");
      $fatal(1);
    end
    $display("POWER WINDOW PASS at %0t, no bench failure up to here", $time);
    $finish;
  end

endmodule
