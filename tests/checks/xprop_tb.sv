// Unknown outputs after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam real Period = 0.889;
  localparam int ResetCycles = 12;
  localparam int CheckFrom = 6;
  localparam int CycleLimit = 20000;
  localparam int TailCycles = 400;
  localparam int ReportLimit = 20;

  logic         core_clk = 1'b0;
  logic         axi_phase = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [255:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_frame = 1'b0;
  logic         disp_valid;
  logic [15:0]  disp_value;
  logic         disp_ready = 1'b0;
  logic         res_valid;
  logic [15:0]  res_disp;
  logic [16:0]  res_timing;
  logic [15:0]  res_freq;
  logic [15:0]  res_metric;
  logic         res_ready = 1'b0;
  logic         irq;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  homer_acq dut (.*);

  always #(Period / 2) core_clk = ~core_clk;

  // Configure a short run and start it, then poll
  localparam int Setup = 5;
  logic [11:0] request_addr [Setup] = '{12'h01C, 12'h018, 12'h010, 12'h014, 12'h008};
  logic [31:0] request_data [Setup] = '{32'd0, 32'd0, 32'h0000_04d2, 32'd0, 32'd1};

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int request = 0;
  int requests_done = 0;
  int beat = 0;
  int result_cycle = -1;
  int clear_sent = 0;
  logic aw_open = 1'b0;
  logic w_open = 1'b0;
  logic ar_open = 1'b0;
  logic b_wait = 1'b0;
  logic r_wait = 1'b0;
  logic axi_edge_next;
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic b_fire;
  logic r_fire;
  logic disp_fire;
  logic res_fire;

  function automatic void report(string name, string rule);
    errors++;
    if (errors <= ReportLimit)
      $display("xprop: cycle %0d: %s is unknown%s", cycle, name, rule);
  endfunction

  // Judge the outputs in the middle of a cycle, when they are settled
  task automatic check_outputs();
    checked++;
    if ((^disp_valid) === 1'bx) report("disp_valid", "");
    if ((^res_valid) === 1'bx) report("res_valid", "");
    if ((^irq) === 1'bx) report("irq", "");
    if ((^s_axi_awready) === 1'bx) report("s_axi_awready", "");
    if ((^s_axi_wready) === 1'bx) report("s_axi_wready", "");
    if ((^s_axi_arready) === 1'bx) report("s_axi_arready", "");
    if ((^s_axi_bvalid) === 1'bx) report("s_axi_bvalid", "");
    if ((^s_axi_rvalid) === 1'bx) report("s_axi_rvalid", "");
    if ((^s_axi_bresp) === 1'bx) report("s_axi_bresp", "");
    if ((^s_axi_rresp) === 1'bx) report("s_axi_rresp", "");
    if ((^scan_out) === 1'bx) report("scan_out", "");
    if (disp_valid === 1'b1 && (^disp_value) === 1'bx) report("disp_value", " while disp_valid is high");
    if (res_valid === 1'b1 && (^{res_disp, res_timing, res_freq, res_metric}) === 1'bx)
      report("a result field", " while res_valid is high");
    if (s_axi_rvalid === 1'b1 && (^s_axi_rdata) === 1'bx) report("s_axi_rdata", " while s_axi_rvalid is high");
  endtask

  // Drive the next beat, with a frame marker every 256 valid beats
  task automatic drive_samples();
    smp_valid = ($urandom % 8) != 0;
    smp_frame = smp_valid && beat == 0;
    for (int word = 0; word < 8; word++)
      smp_data[32 * word +: 32] = $urandom;
    if (smp_valid)
      beat = (beat + 1) % 256;
  endtask

  // Present the next request after an AXI edge
  task automatic drive_axi();
    if (aw_fire) aw_open = 1'b0;
    if (w_fire) w_open = 1'b0;
    if (ar_fire) ar_open = 1'b0;
    if (b_fire) begin
      b_wait = 1'b0;
      requests_done++;
    end
    if (r_fire) begin
      r_wait = 1'b0;
      requests_done++;
    end
    s_axi_awvalid = aw_open;
    s_axi_wvalid = w_open;
    s_axi_arvalid = ar_open;
    if (aw_open || w_open || ar_open || b_wait || r_wait)
      return;

    if (request < Setup) begin
      s_axi_awaddr = request_addr[request];
      s_axi_wdata = request_data[request];
      s_axi_wstrb = 4'hf;
      {aw_open, w_open, b_wait} = 3'b111;
      request++;
    end else if (result_cycle >= 0 && !clear_sent) begin
      s_axi_awaddr = 12'h00C;
      s_axi_wdata = 32'h2;
      s_axi_wstrb = 4'hf;
      {aw_open, w_open, b_wait} = 3'b111;
      clear_sent = 1;
    end else begin
      s_axi_araddr = (result_cycle >= 0) ? 12'h040 + 12'(4 * ($urandom % 16)) : 12'h00C;
      {ar_open, r_wait} = 2'b11;
    end
    s_axi_awvalid = aw_open;
    s_axi_wvalid = w_open;
    s_axi_arvalid = ar_open;
  endtask

  initial begin
    $display("xprop: both resets low for %0d cycles, outputs judged from cycle %0d", ResetCycles, CheckFrom);
    while (cycle < CycleLimit && (result_cycle < 0 || cycle < result_cycle + TailCycles)) begin
      @(negedge core_clk);
      if (cycle >= CheckFrom)
        check_outputs();

      // Handshakes at the coming edge, from settled values
      axi_edge_next = axi_phase;
      aw_fire = axi_edge_next && s_axi_awvalid && s_axi_awready === 1'b1;
      w_fire = axi_edge_next && s_axi_wvalid && s_axi_wready === 1'b1;
      ar_fire = axi_edge_next && s_axi_arvalid && s_axi_arready === 1'b1;
      b_fire = axi_edge_next && b_wait && s_axi_bvalid === 1'b1 && s_axi_bready;
      r_fire = axi_edge_next && r_wait && s_axi_rvalid === 1'b1 && s_axi_rready;
      disp_fire = disp_valid === 1'b1 && disp_ready;
      res_fire = res_valid === 1'b1 && res_ready;

      @(posedge core_clk);
      #(Period / 4);
      cycle++;
      axi_phase = ~axi_phase;
      if (cycle == ResetCycles) begin
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        $display("xprop: cycle %0d: both resets released", cycle);
      end
      if (disp_fire)
        $display("xprop: cycle %0d: dispersion command taken", cycle);
      if (res_fire && result_cycle < 0) begin
        result_cycle = cycle;
        $display("xprop: cycle %0d: result taken", cycle);
      end
      drive_samples();
      disp_ready = ($urandom % 4) == 0;
      res_ready = ($urandom % 4) == 0;
      if (axi_edge_next && cycle > ResetCycles)
        drive_axi();
      if (cycle % 1000 == 0)
        $display("xprop: cycle %0d, %0d requests served, %0d unknown outputs so far", cycle, requests_done, errors);
    end

    $display("xprop: %0d cycles judged, %0d requests served, %0d unknown outputs", checked, requests_done, errors);
    if (result_cycle < 0) begin
      $display("xprop: no result within %0d cycles", CycleLimit);
      errors++;
    end
    if (requests_done < Setup + 2) begin
      $display("xprop: only %0d register requests were served", requests_done);
      errors++;
    end
    if (errors == 0)
      $display("check-xprop: PASS");
    else
      $display("check-xprop: FAIL");
    $finish(0);
  end

endmodule
