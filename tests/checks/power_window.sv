// Power window trace

`timescale 1ns/1ps

module power_window;

  string trace_file;
  real start_ns;
  real end_ns;

  // Rewrite the falling clock edge with its own value. Verilator 5.046 flags no trace activity
  // after the bench's falling edge, so without this the fall never reaches the VCD.
  always @(negedge homer_acq_tb.core_clk) homer_acq_tb.core_clk = 1'b0;

  initial begin
    if ($value$plusargs("power_trace=%s", trace_file)) begin
      if (!$value$plusargs("power_start_ns=%f", start_ns) || !$value$plusargs("power_end_ns=%f", end_ns)) begin
        $display("power_window: FAIL, +power_trace needs +power_start_ns and +power_end_ns");
        $finish;
      end
      if (end_ns <= start_ns) begin
        $display("power_window: FAIL, window from %0.3f ns to %0.3f ns is empty", start_ns, end_ns);
        $finish;
      end

      // Open the trace at the start of the window
      #(start_ns);
      $dumpfile(trace_file);
      $dumpvars;
      $display("power_window: tracing %s from %0.3f ns", trace_file, $realtime);

      // Close it at the end, which also ends the simulation
      #(end_ns - start_ns);
      $dumpflush;
      $display("power_window: stopped at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
