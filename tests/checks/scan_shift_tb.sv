// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real Period = 5.0;
  localparam int Chains = 16;
  localparam int Margin = 64;
  localparam int MaxCycles = 4096;

  logic         core_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         disp_valid;
  logic [15:0]  disp_value;
  logic         res_valid;
  logic [15:0]  res_disp;
  logic [16:0]  res_timing;
  logic [15:0]  res_freq;
  logic [15:0]  res_metric;
  logic         irq;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;

  // Functional inputs stay at 0 and scan_en at 1 throughout
  homer_acq dut (
    .core_clk      (core_clk),
    .axi_phase     (1'b0),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .smp_data      (256'd0),
    .smp_valid     (1'b0),
    .smp_frame     (1'b0),
    .disp_valid    (disp_valid),
    .disp_value    (disp_value),
    .disp_ready    (1'b0),
    .res_valid     (res_valid),
    .res_disp      (res_disp),
    .res_timing    (res_timing),
    .res_freq      (res_freq),
    .res_metric    (res_metric),
    .res_ready     (1'b0),
    .irq           (irq),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(Period / 2) core_clk = ~core_clk;

  int    length [Chains];
  logic  sent [Chains][MaxCycles];
  logic  seen [Chains][MaxCycles];
  int    cycles;
  int    failed = 0;

  // Find the delay and inversion at which a chain's output follows its input
  function automatic string measured(int chain);
    for (int delay = 0; delay < cycles - Margin; delay++)
      for (int invert = 0; invert < 2; invert++) begin
        automatic bit match = 1;
        for (int cycle = delay; cycle < cycles && match; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert[0])) match = 0;
        if (match) return $sformatf("output follows the input after %0d cycles%s", delay, invert ? ", inverted" : "");
      end
    return "output never follows the input";
  endfunction

  initial begin
    int longest;
    int value;
    int errors;
    int first;
    logic expected;

    // Take the chain lengths from the command line
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("scan_shift: no length for chain %0d", chain);
        $display("scan_shift: FAIL");
        $finish(0);
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + Margin + 64;
    if (cycles > MaxCycles) begin
      $display("scan_shift: chain of %0d flops is longer than the bench allows", longest);
      $display("scan_shift: FAIL");
      $finish(0);
    end
    $display("scan_shift: shifting %0d cycles at %.1f ns, longest chain %0d", cycles, Period, longest);

    // Drive random bits after each edge and sample the outputs in the middle of the cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        sent[chain][cycle] = $urandom % 2;
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge core_clk);
      for (int chain = 0; chain < Chains; chain++)
        seen[chain][cycle] = scan_out[chain];
      @(posedge core_clk);
      #(Period / 4);
      if (cycle % 100 == 99)
        $display("scan_shift: cycle %0d", cycle + 1);
    end

    // Every flop is an SDFH with output QN, so a chain inverts once per flop
    for (int chain = 0; chain < Chains; chain++) begin
      errors = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
        if (seen[chain][cycle] !== expected) begin
          errors++;
          if (first < 0) first = cycle;
        end
      end
      if (errors == 0 && length[chain][0]) begin
        $display("scan_shift: chain %2d: %0d flops, %0d bits out inverted as expected", chain, length[chain],
                 cycles - length[chain]);
      end else if (errors == 0) begin
        $display("scan_shift: chain %2d: %0d flops, %0d bits out as expected", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        failed++;
        $display("scan_shift: chain %2d: %0d flops, %0d of %0d bits wrong from cycle %0d, %s", chain,
                 length[chain], errors, cycles - length[chain], first, measured(chain));
      end
    end

    if (failed == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: %0d of %0d chains failed", failed, Chains);
      $display("scan_shift: FAIL");
    end
    $finish(0);
  end

endmodule
