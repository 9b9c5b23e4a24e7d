// Sequencer and register file unit bench

module acq_sequencer_tb;

  localparam int REFINE_CYCLES = 25;

  logic core_clk = 1'b0;
  logic axi_phase = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic axi_clk;

  always #0.4445 core_clk = ~core_clk;

  // Phase input changes with the core edge
  always @(posedge core_clk) begin
    axi_phase <= ~axi_phase;
  end

  // Port registers as in the top
  logic core_rst_q;
  logic axi_rst_q;
  logic axi_phase_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
    axi_phase_q <= axi_phase;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_q <= axi_rst_n;
  end

  acq_clock_gate u_axi_gate (
    .clk         (core_clk),
    .enable      (axi_phase),
    .test_enable (1'b0),
    .gated_clk   (axi_clk)
  );

  // AXI4-Lite master signals
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;

  logic [15:0]       cfg_disp_start;
  logic [15:0]       cfg_disp_step;
  logic [7:0]        cfg_hyp_last;
  logic [15:0]       cfg_settle;
  logic              start_pending;
  logic              start_accept;
  logic              done_clear;
  logic              busy;
  logic              irq;
  logic [8:0]        hyp_done;
  logic [3:0]        best_valid;
  logic [3:0][15:0]  best_disp;
  logic [3:0][16:0]  best_timing;
  logic [3:0][15:0]  best_freq;
  logic [3:0][15:0]  best_metric;

  logic        disp_valid;
  logic [15:0] disp_value;
  logic        disp_ready = 1'b0;
  logic        res_valid;
  logic [15:0] res_disp;
  logic [16:0] res_timing;
  logic [15:0] res_freq;
  logic [15:0] res_metric;
  logic        res_ready = 1'b0;

  logic        capture_arm;
  logic        capture_buffer;
  logic        capture_done;
  logic        pass_start;
  logic        pass_buffer;
  logic        pass_first;
  logic        pass_last;
  logic        pass_done;
  logic        cand_valid;
  logic [16:0] cand_timing;
  logic [15:0] cand_freq;
  logic [15:0] cand_metric;

  acq_axi_regs #(.LANES(4)) u_regs (
    .clk            (axi_clk),
    .rst_n          (axi_rst_q),
    .port_rst_n     (axi_rst_n),
    .s_axi_awaddr   (awaddr),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_araddr   (araddr),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .cfg_disp_start (cfg_disp_start),
    .cfg_disp_step  (cfg_disp_step),
    .cfg_hyp_last   (cfg_hyp_last),
    .cfg_settle     (cfg_settle),
    .start_pending  (start_pending),
    .start_accept   (start_accept),
    .done_clear     (done_clear),
    .status_busy    (busy),
    .status_done    (irq),
    .status_result  (res_valid),
    .hyp_done       (hyp_done),
    .best_valid     (best_valid),
    .best_disp      (best_disp),
    .best_timing    (best_timing),
    .best_freq      (best_freq),
    .best_metric    (best_metric)
  );

  acq_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .axi_phase_q    (axi_phase_q),
    .start_pending  (start_pending),
    .start_accept   (start_accept),
    .cfg_disp_start (cfg_disp_start),
    .cfg_disp_step  (cfg_disp_step),
    .cfg_hyp_last   (cfg_hyp_last),
    .cfg_settle     (cfg_settle),
    .done_clear     (done_clear),
    .disp_valid     (disp_valid),
    .disp_value     (disp_value),
    .disp_ready     (disp_ready),
    .res_valid      (res_valid),
    .res_disp       (res_disp),
    .res_timing     (res_timing),
    .res_freq       (res_freq),
    .res_metric     (res_metric),
    .res_ready      (res_ready),
    .irq            (irq),
    .busy           (busy),
    .hyp_done       (hyp_done),
    .best_valid     (best_valid),
    .best_disp      (best_disp),
    .best_timing    (best_timing),
    .best_freq      (best_freq),
    .best_metric    (best_metric),
    .capture_arm    (capture_arm),
    .capture_buffer (capture_buffer),
    .capture_done   (capture_done),
    .pass_start     (pass_start),
    .pass_buffer    (pass_buffer),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .pass_done      (pass_done),
    .cand_valid     (cand_valid),
    .cand_timing    (cand_timing),
    .cand_freq      (cand_freq),
    .cand_metric    (cand_metric)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    $display("FAIL at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Candidate metrics per hypothesis, with ties
  function automatic logic [15:0] hyp_metric(int h);
    case (h % 6)
      0: return 16'd100;
      1: return 16'd300;
      2: return 16'd100;
      3: return 16'hff00;
      4: return 16'd300;
      default: return 16'd50 + 16'(h);
    endcase
  endfunction

  // Stub datapath: capture, correlator passes and refine
  int capture_left = 0;
  int capture_length = 300;
  int pass_left = 0;
  int pass_length = 40;
  int refine_left = 0;
  int armed = 0;
  int captured = 0;
  int started = 0;
  int finished = 0;
  int hypothesis = 0;
  int transfers = 0;
  int settle_seen = 0;
  logic [15:0] expect_disp = '0;
  logic [15:0] run_step = '0;
  logic [15:0] run_settle = '0;
  int transfer_cycle = 0;

  always @(posedge core_clk) begin
    capture_done <= 1'b0;
    pass_done <= 1'b0;
    cand_valid <= 1'b0;
    if (!core_rst_q) begin
      capture_left <= 0;
      pass_left <= 0;
      refine_left <= 0;
      armed <= 0;
      captured <= 0;
      started <= 0;
      finished <= 0;
    end else begin
      if (capture_arm) begin
        if (capture_left != 0) begin
          fail("capture armed while busy");
        end
        if (armed >= 4) begin
          fail("fifth capture armed");
        end
        if (armed >= 2 && finished < armed - 1) begin
          fail("capture armed into a buffer still in use");
        end
        if (capture_buffer != 1'(armed % 2)) begin
          fail("capture buffer");
        end
        if (armed == 0 && cycle - transfer_cycle < 32'(run_settle) + 1) begin
          fail("capture armed before the settle time");
        end
        capture_left <= capture_length;
        armed <= armed + 1;
      end
      if (capture_left == 1) begin
        capture_done <= 1'b1;
        captured <= captured + 1;
      end
      if (capture_left != 0) begin
        capture_left <= capture_left - 1;
      end

      if (pass_start) begin
        if (pass_left != 0) begin
          fail("pass started while busy");
        end
        if (captured <= started) begin
          fail("pass started before its capture");
        end
        if (pass_buffer != 1'(started % 2) || pass_first != (started == 0) || pass_last != (started == 3)) begin
          fail("pass flags");
        end
        pass_left <= pass_length;
        started <= started + 1;
      end
      if (pass_left == 1) begin
        pass_done <= 1'b1;
        finished <= finished + 1;
        if (finished == 3) begin
          refine_left <= REFINE_CYCLES;
        end
      end
      if (pass_left != 0) begin
        pass_left <= pass_left - 1;
      end

      if (refine_left == 1) begin
        cand_valid <= 1'b1;
        cand_metric <= hyp_metric(hypothesis);
        cand_timing <= 17'(1000 + hypothesis);
        cand_freq <= 16'(hypothesis * 7 - 20);
        armed <= 0;
        captured <= 0;
        started <= 0;
        finished <= 0;
      end
      if (refine_left != 0) begin
        refine_left <= refine_left - 1;
      end
    end
  end

  // Dispersion command monitor, with the configuration copied at acceptance
  always @(posedge core_clk) begin
    if (start_accept) begin
      expect_disp <= cfg_disp_start;
      run_step <= cfg_disp_step;
      run_settle <= cfg_settle;
    end
    if (disp_valid && disp_ready) begin
      if (disp_value != expect_disp) begin
        fail($sformatf("dispersion %0d, expected %0d", $signed(disp_value), $signed(expect_disp)));
      end
      transfers <= transfers + 1;
      transfer_cycle <= cycle;
      expect_disp <= expect_disp + run_step;
    end
  end

  // Count hypotheses of the run
  always @(posedge core_clk) begin
    if (start_accept) begin
      hypothesis <= 0;
    end else if (cand_valid) begin
      hypothesis <= hypothesis + 1;
    end
  end

  // AXI4-Lite master, driven just after an AXI edge
  task automatic axi_wait(int edges);
    repeat (edges) @(posedge axi_clk);
    #0.1;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order);
    bit aw_done;
    bit w_done;
    aw_done = 0;
    w_done = 0;
    bready = 1'b1;
    if (order != 2) begin
      awaddr = address;
      awvalid = 1'b1;
    end
    if (order != 1) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      if (awvalid && awready) begin
        aw_done = 1;
      end
      if (wvalid && wready) begin
        w_done = 1;
      end
      #0.1;
      if (aw_done) begin
        awvalid = 1'b0;
      end
      if (w_done) begin
        wvalid = 1'b0;
      end
      if (aw_done && !w_done) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      if (w_done && !aw_done) begin
        awaddr = address;
        awvalid = 1'b1;
      end
    end
    while (1) begin
      @(posedge axi_clk);
      if (bvalid && bready) begin
        break;
      end
    end
    #0.1;
    if (bresp != 2'b00) begin
      fail("write response not OKAY");
    end
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input int ready_delay);
    araddr = address;
    arvalid = 1'b1;
    while (1) begin
      @(posedge axi_clk);
      if (arready) begin
        break;
      end
    end
    #0.1;
    arvalid = 1'b0;
    while (!rvalid) begin
      axi_wait(1);
    end
    if (ready_delay != 0) begin
      axi_wait(ready_delay);
      if (!rvalid) begin
        fail("read response dropped while rready low");
      end
    end
    rready = 1'b1;
    @(posedge axi_clk);
    data = rdata;
    if (rresp != 2'b00) begin
      fail("read response not OKAY");
    end
    #0.1;
    rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    axi_read(address, data, 0);
    if (data !== value) begin
      fail($sformatf("%s read %h, expected %h", name, data, value));
    end
  endtask

  // Expected candidate list
  logic [15:0] model_metric [4];
  logic [15:0] model_disp [4];
  logic [16:0] model_timing [4];
  logic [15:0] model_freq [4];
  int          model_count;

  task automatic model_run(logic [15:0] start, logic [15:0] step, int hyp_last);
    logic [15:0] disp;
    model_count = 0;
    disp = start;
    for (int h = 0; h <= hyp_last; h++) begin
      int position;
      position = model_count;
      for (int i = model_count - 1; i >= 0; i--) begin
        if ($signed(hyp_metric(h)) > $signed(model_metric[i])) begin
          position = i;
        end
      end
      if (position < 4) begin
        for (int i = 3; i > position; i--) begin
          model_metric[i] = model_metric[i - 1];
          model_disp[i] = model_disp[i - 1];
          model_timing[i] = model_timing[i - 1];
          model_freq[i] = model_freq[i - 1];
        end
        model_metric[position] = hyp_metric(h);
        model_disp[position] = disp;
        model_timing[position] = 17'(1000 + h);
        model_freq[position] = 16'(h * 7 - 20);
        if (model_count < 4) begin
          model_count++;
        end
      end
      disp = disp + step;
    end
  endtask

  task automatic check_candidates();
    for (int i = 0; i < 4; i++) begin
      logic [11:0] base;
      base = 12'h040 + 12'(16 * i);
      if (i < model_count) begin
        expect_read(base, {1'b1, {15{model_disp[i][15]}}, model_disp[i]}, $sformatf("CAND%0d_DISP", i));
        expect_read(base + 4, {15'd0, model_timing[i]}, $sformatf("CAND%0d_TIMING", i));
        expect_read(base + 8, {{16{model_freq[i][15]}}, model_freq[i]}, $sformatf("CAND%0d_FREQ", i));
        expect_read(base + 12, {{16{model_metric[i][15]}}, model_metric[i]}, $sformatf("CAND%0d_METRIC", i));
      end else begin
        expect_read(base, 32'd0, $sformatf("CAND%0d_DISP", i));
        expect_read(base + 12, 32'd0, $sformatf("CAND%0d_METRIC", i));
      end
    end
  endtask

  task automatic configure(logic [15:0] start, logic [15:0] step, logic [7:0] hyp_last, logic [15:0] settle);
    axi_write(12'h010, {16'hdead, start}, 4'hf, 0);
    axi_write(12'h014, {16'hbeef, step}, 4'hf, 1);
    axi_write(12'h018, {24'hffffff, hyp_last}, 4'hf, 2);
    axi_write(12'h01c, {16'h1234, settle}, 4'hf, 0);
  endtask

  // Accept every dispersion command after a few cycles, every result after a longer wait
  int disp_delay = 0;

  always @(negedge core_clk) begin
    disp_ready = 1'b0;
    if (disp_valid) begin
      disp_delay++;
      disp_ready = (disp_delay % 3) == 0;
    end
  end

  task automatic wait_result(int ready_wait);
    int guard;
    guard = 0;
    while (!res_valid) begin
      @(negedge core_clk);
      guard++;
      if (guard > 200000) begin
        $fatal(1, "no result");
      end
    end
    if (!irq) begin
      fail("irq not raised with the result");
    end
    repeat (ready_wait) @(negedge core_clk);
    if (!res_valid) begin
      fail("result dropped before res_ready");
    end
    if (res_disp != model_disp[0] || res_timing != model_timing[0] || res_freq != model_freq[0]
        || res_metric != model_metric[0]) begin
      fail($sformatf("result %0d %0d %0d %0d", $signed(res_disp), res_timing, $signed(res_freq), $signed(res_metric)));
    end
    res_ready = 1'b1;
    @(negedge core_clk);
    res_ready = 1'b0;
    if (res_valid) begin
      fail("result not taken at res_ready");
    end
  endtask

  // Check each result transfer happens exactly once
  int results = 0;

  always @(posedge core_clk) begin
    if (res_valid && res_ready) begin
      results <= results + 1;
    end
  end

  // Tests
  initial begin
    logic [31:0] data;
    int transfers_before;

    // Resets held for several edges
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_wait(1);
    axi_rst_n = 1'b1;
    if (awready || wready || arready) begin
      fail("ready high before the first edge with reset released");
    end
    axi_wait(1);
    if (!awready || !wready || !arready) begin
      fail("ready low after reset release");
    end

    $display("reset values and identification");
    expect_read(12'h000, 32'h48414351, "ID");
    expect_read(12'h004, 32'd4, "PARAM");
    expect_read(12'h00c, 32'd0, "STATUS");
    expect_read(12'h010, 32'd0, "DISP_START");
    expect_read(12'h020, 32'd0, "HYP_DONE");
    expect_read(12'h040, 32'd0, "CAND0_DISP");
    expect_read(12'h300, 32'd0, "unmapped");

    $display("writes in each channel order, strobes, read-only and unmapped addresses");
    axi_write(12'h010, 32'h0000_8123, 4'b0011, 0);
    expect_read(12'h010, 32'hffff_8123, "DISP_START");
    axi_write(12'h010, 32'h0000_5aff, 4'b0010, 1);
    expect_read(12'h010, 32'h0000_5a23, "DISP_START byte 1");
    axi_write(12'h012, 32'h0000_0077, 4'b0001, 2);
    expect_read(12'h010, 32'h0000_5a77, "DISP_START byte 0");
    axi_write(12'h000, 32'h0, 4'hf, 0);
    axi_write(12'h004, 32'h7, 4'hf, 0);
    axi_write(12'h020, 32'h7, 4'hf, 0);
    axi_write(12'h800, 32'h7, 4'hf, 0);
    expect_read(12'h000, 32'h48414351, "ID after write");
    expect_read(12'h004, 32'd4, "PARAM after write");
    expect_read(12'h020, 32'd0, "HYP_DONE after write");
    axi_write(12'h018, 32'h1ff, 4'hf, 0);
    expect_read(12'h018, 32'hff, "HYP_LAST");
    axi_write(12'h01c, 32'hffff_abcd, 4'hf, 0);
    expect_read(12'h01c, 32'h0000_abcd, "SETTLE");

    $display("read response held while rready is low");
    axi_read(12'h01c, data, 5);
    if (data != 32'h0000_abcd) begin
      fail("read with rready delay");
    end

    $display("read and write of one register at the same edge");
    axi_wait(1);
    awaddr = 12'h014;
    awvalid = 1'b1;
    wdata = 32'h0000_1111;
    wstrb = 4'hf;
    wvalid = 1'b1;
    araddr = 12'h014;
    arvalid = 1'b1;
    bready = 1'b1;
    rready = 1'b1;
    axi_wait(1);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    @(posedge axi_clk);
    #0.1;
    if (!rvalid || !bvalid) begin
      fail("read and write not performed at the same edge");
    end
    if (rdata != 32'd0) begin
      fail($sformatf("read beside a write returned %h", rdata));
    end
    axi_wait(1);
    bready = 1'b0;
    rready = 1'b0;
    expect_read(12'h014, 32'h0000_1111, "DISP_STEP after write");

    $display("run of six hypotheses");
    configure(16'hfff0, 16'd37, 8'd5, 16'd9);
    model_run(16'hfff0, 16'd37, 5);
    axi_write(12'h008, 32'h1, 4'h1, 0);
    wait_result(7);
    expect_read(12'h00c, 32'h2, "STATUS after result");
    expect_read(12'h020, 32'd6, "HYP_DONE");
    check_candidates();
    if (transfers != 6) begin
      fail($sformatf("%0d dispersion transfers", transfers));
    end
    if (!irq) begin
      fail("irq dropped before DONE clear");
    end
    axi_write(12'h00c, 32'h2, 4'h1, 0);
    if (irq) begin
      fail("irq still high after DONE clear");
    end
    expect_read(12'h00c, 32'h0, "STATUS after clear");

    $display("start written during a run waits for the result transfer");
    transfers = 0;
    configure(16'h0100, 16'hffff, 8'd1, 16'd0);
    model_run(16'h0100, 16'hffff, 1);
    axi_write(12'h008, 32'h1, 4'h1, 0);
    axi_write(12'h008, 32'h1, 4'h1, 0);
    expect_read(12'h00c, 32'h9, "STATUS busy and pending");
    expect_read(12'h008, 32'h1, "START pending");
    configure(16'h0100, 16'hffff, 8'd0, 16'd3);
    wait_result(0);
    transfers_before = transfers;
    model_run(16'h0100, 16'hffff, 0);
    wait_result(0);
    if (transfers != transfers_before + 1) begin
      fail("queued start did not run one hypothesis");
    end
    expect_read(12'h008, 32'h0, "START after runs");
    axi_write(12'h00c, 32'h2, 4'h1, 0);

    $display("core reset in mid-run, with a pending start");
    configure(16'h0200, 16'd1, 8'd3, 16'd0);
    model_run(16'h0200, 16'd1, 3);
    axi_write(12'h008, 32'h1, 4'h1, 0);
    repeat (700) @(negedge core_clk);
    if (!busy) begin
      fail("run not in progress");
    end
    axi_write(12'h008, 32'h1, 4'h1, 0);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge core_clk);
    if (disp_valid || res_valid || irq || busy) begin
      fail("core reset did not abort the run");
    end
    expect_read(12'h008, 32'h1, "START pending in core reset");
    expect_read(12'h018, 32'h3, "HYP_LAST kept in core reset");
    expect_read(12'h040, 32'd0, "CAND0 cleared by core reset");
    core_rst_n = 1'b1;
    wait_result(2);
    check_candidates();
    axi_write(12'h00c, 32'h2, 4'h1, 0);

    $display("AXI reset in mid-run");
    configure(16'h0300, 16'd2, 8'd2, 16'd0);
    model_run(16'h0300, 16'd2, 2);
    axi_write(12'h008, 32'h1, 4'h1, 0);
    repeat (300) @(negedge core_clk);
    axi_wait(0);
    axi_rst_n = 1'b0;
    awaddr = 12'h01c;
    awvalid = 1'b1;
    wdata = 32'h55;
    wstrb = 4'hf;
    wvalid = 1'b1;
    @(posedge axi_clk);
    #0.1;
    if (awready || wready || arready) begin
      fail("ready still high after the first edge of AXI reset");
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    axi_wait(3);
    if (bvalid) begin
      fail("write accepted at the reset edge was answered");
    end
    axi_rst_n = 1'b1;
    axi_wait(0);
    if (awready) begin
      fail("ready high before the release edge");
    end
    axi_wait(1);
    if (!awready) begin
      fail("ready not high after release edge");
    end
    expect_read(12'h01c, 32'h0, "SETTLE after AXI reset");
    expect_read(12'h010, 32'h0, "DISP_START after AXI reset");
    wait_result(0);
    axi_write(12'h00c, 32'h2, 4'h1, 0);

    // At two lanes a pass lasts four times as long as a capture, so captures end in mid-pass
    $display("passes longer than captures");
    capture_length = 30;
    pass_length = 150;
    configure(16'h0400, 16'd5, 8'd2, 16'd4);
    model_run(16'h0400, 16'd5, 2);
    axi_write(12'h008, 32'h1, 4'h1, 0);
    wait_result(0);
    check_candidates();
    axi_write(12'h00c, 32'h2, 4'h1, 0);

    $display("results transferred %0d", results);
    if (results != 6) begin
      fail("result transfer count");
    end
    if (errors == 0) begin
      $display("UNIT PASS acq_sequencer");
    end else begin
      $display("UNIT FAIL acq_sequencer: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

endmodule
