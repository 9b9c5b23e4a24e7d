// Homer-ACQ top-level testbench

`timescale 1ns/1ps

module homer_acq_tb;

  // Case storage
  localparam int CaseWords = 1048;
  localparam int Slots = 8;
  localparam int MaxWindows = 16;
  localparam int SlotBeats = MaxWindows * 256;
  localparam logic [255:0] BeatSentinel = {32{8'hA5}};

  // Bench limits
  localparam int MaxRequests = 1024;
  localparam int MaxErrors = 20;
  localparam int IdleNs = 4000;
  localparam int DelayMargin = 64;

  // Registers
  localparam logic [31:0] IdValue = 32'h4841_4351;
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrParam = 12'h004;
  localparam logic [11:0] AddrStart = 12'h008;
  localparam logic [11:0] AddrStatus = 12'h00C;
  localparam logic [11:0] AddrDispStart = 12'h010;
  localparam logic [11:0] AddrDispStep = 12'h014;
  localparam logic [11:0] AddrHypLast = 12'h018;
  localparam logic [11:0] AddrSettle = 12'h01C;
  localparam logic [11:0] AddrHypDone = 12'h020;
  localparam logic [11:0] AddrCand = 12'h040;
  localparam logic [31:0] StatusBusy = 32'h1;
  localparam logic [31:0] StatusDone = 32'h2;
  localparam logic [31:0] StatusResult = 32'h4;
  localparam logic [31:0] StatusStart = 32'h8;

  // Ready patterns
  localparam int ReadyHigh = 0;
  localparam int ReadyFirstLow = 1;
  localparam int ReadyRandom = 2;
  localparam int ReadyLow = 3;

  // Request states
  localparam int RequestQueued = 0;
  localparam int RequestPerformed = 1;
  localparam int RequestDone = 2;
  localparam int RequestLost = 3;

  typedef struct packed {
    logic        read;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic        required;
    logic        check;
    logic [31:0] expected;
    logic [31:0] mask;
  } request_t;

  typedef struct packed {
    logic [7:0]  slot;
    logic [15:0] disp_start;
    logic [15:0] disp_step;
    logic [7:0]  hyp_last;
    logic [15:0] settle;
  } run_t;

  // Design ports
  logic         core_clk;
  logic         axi_phase;
  logic         core_rst_n;
  logic         axi_rst_n;
  logic [255:0] smp_data;
  logic         smp_valid;
  logic         smp_frame;
  logic         disp_valid;
  logic [15:0]  disp_value;
  logic         disp_ready;
  logic         res_valid;
  logic [15:0]  res_disp;
  logic [16:0]  res_timing;
  logic [15:0]  res_freq;
  logic [15:0]  res_metric;
  logic         res_ready;
  logic         irq;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  homer_acq dut (
    .core_clk      (core_clk),
    .axi_phase     (axi_phase),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_frame     (smp_frame),
    .disp_valid    (disp_valid),
    .disp_value    (disp_value),
    .disp_ready    (disp_ready),
    .res_valid     (res_valid),
    .res_disp      (res_disp),
    .res_timing    (res_timing),
    .res_freq      (res_freq),
    .res_metric    (res_metric),
    .res_ready     (res_ready),
    .irq           (irq),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Time base
  real  period_ns;
  int   period_ps;
  int   cycle;
  logic last_edge_axi;
  int   watchdog_cycles;
  int   wait_deadline;
  string wait_reason;
  int   errors;
  logic stopping;
  event drive_point;

  // Cases
  logic [31:0]  case_words [Slots * CaseWords];
  logic [255:0] case_beats [Slots * SlotBeats];
  string        case_name [Slots];
  int           best_index [4];
  int           best_count;

  // AXI4-Lite slave model
  logic        slave_known;
  logic        slave_reset_seen;
  logic        slave_reset_reg;
  logic        slave_awready;
  logic        slave_wready;
  logic        slave_arready;
  logic        slave_aw_held;
  logic        slave_w_held;
  logic        slave_ar_held;
  int          slave_aw_request;
  int          slave_w_request;
  int          slave_ar_request;
  logic [11:0] slave_aw_addr;
  logic [31:0] slave_w_data;
  logic [3:0]  slave_w_strb;
  logic [11:0] slave_ar_addr;
  logic        slave_bvalid;
  logic        slave_rvalid;
  int          slave_b_request;
  int          slave_r_request;
  logic [31:0] slave_rdata;
  logic [31:0] slave_rmask;
  logic [15:0] reg_disp_start;
  logic [15:0] reg_disp_step;
  logic [7:0]  reg_hyp_last;
  logic [15:0] reg_settle;
  int          lanes;
  int          axi_reset_start_edge;
  int          axi_parity;
  int          axi_reset_end_edge;
  int          done_clear_edge;
  int          start_writes;

  // AXI4-Lite channel history
  logic        previous_aw_waiting;
  logic        previous_w_waiting;
  logic        previous_ar_waiting;
  logic        previous_r_waiting;
  logic [11:0] previous_awaddr;
  logic [35:0] previous_wpayload;
  logic [11:0] previous_araddr;
  logic [31:0] previous_rdata;
  int          b_waited;
  int          r_waited;
  int          axi_transfers;

  // AXI4-Lite master
  request_t    requests [MaxRequests];
  int          request_state [MaxRequests];
  int          request_edge [MaxRequests];
  int          request_not_before [MaxRequests];
  logic [31:0] request_rdata [MaxRequests];
  int          request_count;
  int          candidate_words;
  int          aw_queue [$];
  int          w_queue [$];
  int          ar_queue [$];
  int          bready_mode;
  int          rready_mode;
  logic        axi_hold;
  logic        axi_hold_until_reset_start;
  logic        axi_hold_until_reset_end;
  int          request_accept_edge [MaxRequests];
  int          request_data_edge [MaxRequests];
  logic [40:0] previous_axi_outputs;
  logic        axi_outputs_seen;

  // Core side monitor
  logic        core_reset_seen;
  logic        core_reset_reg;
  logic        core_known;
  logic        previous_in_reset;
  logic        previous_disp_waiting;
  logic [15:0] previous_disp_value;
  logic        previous_res_waiting;
  logic [64:0] previous_res_fields;
  logic        previous_irq;
  int          disp_waited;
  int          res_waited;
  logic        run_active;
  run_t        run_now;
  int          run_hyp;
  run_t        run_queue [$];
  int          transfer_edge [256];
  int          settle_end [256];
  int          hyp_cycles [256];
  int          max_hyp_cycles;
  int          runs_done;
  int          runs_aborted;
  int          result_post_edge;
  int          irq_fall_edge;
  int          disp_ready_mode;
  int          res_ready_mode;

  // Equalizer model
  int          equalizer_slot;
  logic        equalizer_rotate;
  int          equalizer_window;
  int          equalizer_frames;
  int          equalizer_hold_until;
  int          equalizer_settle_end;
  logic        frame_on;
  int          frame_slot;
  int          frame_window;
  int          frame_index;
  int          frame_beat;
  int          frame_turns;
  logic        frame_swap;
  int          frame_late_left;
  int          equalizer_gap_percent;
  logic        equalizer_invalid_markers;
  logic        equalizer_delayed_start;
  logic        equalizer_inner_markers;
  int          equalizer_late_frame;
  int          equalizer_late_count;
  int          equalizer_late_beat;

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= MaxErrors) finish_bench();
  endfunction

  function automatic void note(string message);
    $display("%9d  %s", cycle, message);
  endfunction

  function automatic int edge_ns(int edge_index);
    longint picoseconds;
    picoseconds = longint'(period_ps - period_ps / 2) + longint'(edge_index - 1) * period_ps;
    return int'((picoseconds + 500) / 1000);
  endfunction

  // Stop at the end of this time step. No drive point follows, so every waiting test stays put.
  function automatic void finish_bench();
    if (stopping) return;
    stopping = 1;
    note($sformatf("runs completed %0d, aborted %0d, AXI4-Lite transfers %0d", runs_done, runs_aborted,
                   axi_transfers));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // Case files

  function automatic logic [31:0] case_word(int slot, int index);
    return case_words[slot * CaseWords + index];
  endfunction

  function automatic logic signed [15:0] hypothesis_metric(int slot, int hypothesis);
    logic [31:0] word;
    word = case_word(slot, 8 + 4 * hypothesis + 3);
    return word[15:0];
  endfunction

  // Rank hypotheses 0 to count-1 as the candidate list does
  function automatic void rank_candidates(int slot, int count);
    int position;
    best_count = 0;
    for (int h = 0; h < count; h++) begin
      position = 0;
      while (position < best_count && hypothesis_metric(slot, best_index[position]) >= hypothesis_metric(slot, h))
        position++;
      if (position < 4) begin
        for (int k = 3; k > position; k--) best_index[k] = best_index[k - 1];
        best_index[position] = h;
        if (best_count < 4) best_count++;
      end
    end
  endfunction

  function automatic run_t case_run(int slot);
    run_t run;
    run.slot = 8'(slot);
    run.disp_start = 16'(case_word(slot, 2));
    run.disp_step = 16'(case_word(slot, 3));
    run.hyp_last = 8'(case_word(slot, 1));
    run.settle = 16'(case_word(slot, 4));
    return run;
  endfunction

  function automatic int run_timeout(run_t run);
    return (int'(run.hyp_last) + 1) * (int'(run.settle) + 12000) + 4000;
  endfunction

  task automatic load_case(int slot, string name);
    string folder;
    int fd;
    int windows;
    int hyp_last;
    int expected_valid;
    logic [15:0] disp;
    logic [31:0] word;
    logic bad;

    folder = {"tests/cases/", name};
    case_name[slot] = name;

    // Open both files first, so that a missing case stops the run
    fd = $fopen({folder, "/case.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", folder, "/case.hex"});
      finish_bench();
      @(drive_point);
    end
    $fclose(fd);
    fd = $fopen({folder, "/windows.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", folder, "/windows.hex"});
      finish_bench();
      @(drive_point);
    end
    $fclose(fd);

    // Read the case words
    for (int i = 0; i < CaseWords; i++) case_words[slot * CaseWords + i] = '1;
    $readmemh({folder, "/case.hex"}, case_words, slot * CaseWords, slot * CaseWords + CaseWords - 1);
    windows = int'(case_word(slot, 0));
    hyp_last = int'(case_word(slot, 1));
    bad = 0;
    if (case_word(slot, CaseWords - 1) == '1) bad = 1;
    if (windows < 1 || windows > MaxWindows || hyp_last > 255) bad = 1;
    if (case_word(slot, 5) > 1 || case_word(slot, 7) != 0) bad = 1;
    if (bad) begin
      fail($sformatf("case %s has a bad header or is short", name));
      finish_bench();
      @(drive_point);
    end

    // Read the windows
    for (int i = 0; i < SlotBeats; i++) case_beats[slot * SlotBeats + i] = BeatSentinel;
    $readmemh({folder, "/windows.hex"}, case_beats, slot * SlotBeats);
    if (case_beats[slot * SlotBeats + windows * 256 - 1] == BeatSentinel) bad = 1;
    if (windows < MaxWindows && case_beats[slot * SlotBeats + windows * 256] != BeatSentinel) bad = 1;
    if (bad) begin
      fail($sformatf("windows.hex of case %s does not hold %0d windows", name, windows));
      finish_bench();
      @(drive_point);
    end

    // Check the case against its own header
    expected_valid = hyp_last + 1 < 4 ? hyp_last + 1 : 4;
    if (case_word(slot, 6) != expected_valid) bad = 1;
    for (int h = 0; h < 256; h++) begin
      disp = 16'(case_word(slot, 2)) + 16'(h) * 16'(case_word(slot, 3));
      word = case_word(slot, 8 + 4 * h);
      if (h <= hyp_last && word != {16'b0, disp}) bad = 1;
      if (h > hyp_last && (word | case_word(slot, 9 + 4 * h) | case_word(slot, 10 + 4 * h) |
                           case_word(slot, 11 + 4 * h)) != 0) bad = 1;
    end
    rank_candidates(slot, hyp_last + 1);
    if (best_count != expected_valid) bad = 1;
    for (int k = 0; k < 4; k++)
      for (int field = 0; field < 4; field++)
        if (case_word(slot, 1032 + 4 * k + field) !=
            (k < best_count ? case_word(slot, 8 + 4 * best_index[k] + field) : 32'd0)) bad = 1;
    if (bad) begin
      fail($sformatf("case %s is not consistent with its own candidates", name));
      finish_bench();
      @(drive_point);
    end
    note($sformatf("case %s: %0d hypotheses, %0d windows, settle %0d, rotate %0d", name, hyp_last + 1, windows,
                   case_word(slot, 4), case_word(slot, 5)));
  endtask

  // Equalizer

  function automatic logic [255:0] turn_beat(logic [255:0] beat, int turns, logic swap);
    logic [255:0] turned;
    logic [7:0] x_i;
    logic [7:0] x_q;
    logic [7:0] y_i;
    logic [7:0] y_q;
    logic [7:0] held;
    for (int k = 0; k < 8; k++) begin
      x_i = beat[32 * k +: 8];
      x_q = beat[32 * k + 8 +: 8];
      y_i = beat[32 * k + 16 +: 8];
      y_q = beat[32 * k + 24 +: 8];
      for (int turn = 0; turn < turns; turn++) begin
        held = x_i;
        x_i = -x_q;
        x_q = held;
        held = y_i;
        y_i = -y_q;
        y_q = held;
      end
      if (swap) turned[32 * k +: 32] = {x_q, x_i, y_q, y_i};
      else turned[32 * k +: 32] = {y_q, y_i, x_q, x_i};
    end
    return turned;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int k = 0; k < 8; k++) beat[32 * k +: 32] = $urandom;
    return beat;
  endfunction

  function automatic void equalizer_run(run_t run);
    equalizer_slot = int'(run.slot);
    equalizer_rotate = case_word(int'(run.slot), 5) != 0;
    equalizer_window = -1;
  endfunction

  function automatic void equalizer_transfer(int hypothesis);
    equalizer_window = hypothesis % int'(case_word(equalizer_slot, 0));
    equalizer_frames = 0;

    // Drop the frame in flight, which no capture can use, so that frame 0 starts at a known edge
    if (equalizer_delayed_start) begin
      frame_on = 0;
      equalizer_settle_end = cycle + 1 + int'(run_now.settle);
      equalizer_hold_until = equalizer_settle_end + DelayMargin;
    end
  endfunction

  function automatic void equalizer_idle();
    equalizer_window = -1;
  endfunction

  function automatic void equalizer_drive();
    logic valid;
    logic frame;
    logic settling;
    logic [255:0] data;

    // Choose valid or gap
    valid = 1;
    settling = 0;
    if (!frame_on && cycle + 1 < equalizer_hold_until) begin
      valid = 0;
      settling = cycle + 1 <= equalizer_settle_end - 2;
    end else if (frame_on && frame_late_left > 0 && frame_beat == equalizer_late_beat) begin
      valid = 0;
      frame_late_left--;
    end else if (equalizer_gap_percent > 0 && int'($urandom % 100) < equalizer_gap_percent) valid = 0;

    if (valid) begin
      // Begin a frame
      frame = 0;
      if (!frame_on) begin
        frame_on = 1;
        frame_beat = 0;
        frame = 1;
        frame_slot = equalizer_slot;
        frame_window = equalizer_window;
        frame_index = equalizer_frames;
        frame_turns = equalizer_rotate ? frame_index % 4 : 0;
        frame_swap = equalizer_rotate && frame_index % 2 == 1;
        frame_late_left = 0;
        if (frame_window >= 0) begin
          equalizer_frames++;
          if (frame_index == equalizer_late_frame) frame_late_left = equalizer_late_count;
        end
      end else if (equalizer_inner_markers && equalizer_delayed_start && frame_window >= 0 && frame_index == 0)
        frame = frame_beat == 128 || frame_beat == 200;

      if (frame_window >= 0)
        data = turn_beat(case_beats[frame_slot * SlotBeats + frame_window * 256 + frame_beat], frame_turns,
                         frame_swap);
      else data = random_beat();
      frame_beat++;
      if (frame_beat == 256) frame_on = 0;
    end else if (settling) begin
      // Fill the settle time with random beats and a marker on every fourth, the last one two beats before
      // its end. A capture armed before the settle time ends then takes a wrong window.
      valid = 1;
      frame = (equalizer_settle_end - cycle - 1) % 4 == 2;
      data = random_beat();
    end else begin
      data = random_beat();
      frame = equalizer_invalid_markers && $urandom % 4 == 0;
    end

    smp_valid = valid;
    smp_frame = frame;
    smp_data = data;
  endfunction

  // Ready patterns

  function automatic logic choose_ready(int mode, logic valid_now, int waited);
    case (mode)
      ReadyHigh: return 1'b1;
      ReadyFirstLow: return !(valid_now && waited == 0);
      ReadyRandom: return 1'($urandom);
      default: return 1'b0;
    endcase
  endfunction

  // Core side monitor

  function automatic logic [64:0] result_fields();
    return {res_disp, res_timing, res_freq, res_metric};
  endfunction

  function automatic void record_hypothesis(int hypothesis, int rise_edge);
    if (hypothesis < 0 || hypothesis > 255) return;
    hyp_cycles[hypothesis] = rise_edge - settle_end[hypothesis];
    if (hyp_cycles[hypothesis] > max_hyp_cycles) max_hyp_cycles = hyp_cycles[hypothesis];
  endfunction

  function automatic void check_result();
    int slot;
    logic [31:0] expected [4];
    slot = int'(run_now.slot);
    for (int field = 0; field < 4; field++) expected[field] = case_word(slot, 1032 + field);
    if (res_disp != expected[0][15:0])
      fail($sformatf("res_disp 0x%04h, expected 0x%04h", res_disp, expected[0][15:0]));
    if (res_timing != expected[1][16:0])
      fail($sformatf("res_timing 0x%05h, expected 0x%05h", res_timing, expected[1][16:0]));
    if (res_freq != expected[2][15:0])
      fail($sformatf("res_freq 0x%04h, expected 0x%04h", res_freq, expected[2][15:0]));
    if (res_metric != expected[3][15:0])
      fail($sformatf("res_metric 0x%04h, expected 0x%04h", res_metric, expected[3][15:0]));
  endfunction

  function automatic void core_edge();
    logic in_reset;
    logic disp_rise;
    logic res_rise;
    logic [15:0] expected;

    in_reset = core_reset_seen && !core_reset_reg;

    // Check the hold rules and the outputs after a reset edge
    if (core_known) begin
      if (previous_in_reset) begin
        if (disp_valid || res_valid || irq)
          fail($sformatf("after a core reset edge disp_valid %b, res_valid %b, irq %b", disp_valid, res_valid, irq));
      end else begin
        if (previous_disp_waiting && (!disp_valid || disp_value != previous_disp_value))
          fail("disp_valid or disp_value changed before disp_ready");
        if (previous_res_waiting && (!res_valid || result_fields() != previous_res_fields))
          fail("res_valid or a result field changed before res_ready");
      end
    end

    if (in_reset) begin
      if (run_active) begin
        runs_aborted++;
        run_active = 0;
        note("run aborted by the core reset");
      end
      equalizer_idle();
    end else if (core_known) begin
      // Dispersion command
      disp_rise = disp_valid && !previous_disp_waiting;
      if (disp_rise) begin
        if (res_valid) fail("disp_valid raised while a result is unread");
        if (!run_active) begin
          if (run_queue.size() == 0) begin
            fail("a run started without a pending start request");
            run_now = case_run(0);
            run_now.hyp_last = 8'd255;
          end else run_now = run_queue.pop_front();
          run_active = 1;
          run_hyp = 0;
          equalizer_run(run_now);
          note($sformatf("run started: case %s, %0d hypotheses", case_name[run_now.slot], run_now.hyp_last + 1));
        end else record_hypothesis(run_hyp - 1, cycle - 1);
        if (run_hyp > int'(run_now.hyp_last)) fail($sformatf("dispersion command %0d beyond HYP_LAST", run_hyp));
      end
      if (disp_valid && disp_ready && run_active) begin
        expected = run_now.disp_start + 16'(run_hyp) * run_now.disp_step;
        if (disp_value != expected)
          fail($sformatf("disp_value 0x%04h for hypothesis %0d, expected 0x%04h", disp_value, run_hyp, expected));
        if (run_hyp < 256) begin
          transfer_edge[run_hyp] = cycle;
          settle_end[run_hyp] = cycle + 1 + int'(run_now.settle);
        end
        equalizer_transfer(run_hyp);
        run_hyp++;
      end

      // Result port and interrupt
      res_rise = res_valid && !previous_res_waiting;
      if (res_rise) begin
        result_post_edge = cycle - 1;
        if (!irq) fail("res_valid rose without irq");
        if (!run_active) fail("res_valid raised without a run");
        else if (run_hyp != int'(run_now.hyp_last) + 1)
          fail($sformatf("result after %0d of %0d hypotheses", run_hyp, run_now.hyp_last + 1));
        else record_hypothesis(run_hyp - 1, cycle - 1);
      end
      if (irq && !previous_irq && !res_rise) fail("irq rose without a result");
      if (!irq && previous_irq) begin
        irq_fall_edge = cycle - 1;
        if (done_clear_edge < 0 || cycle - 1 < done_clear_edge || cycle - 1 > done_clear_edge + 4)
          fail("irq fell without a write of STATUS.DONE");
      end
      if (irq && done_clear_edge >= 0 && cycle == done_clear_edge + 6 &&
          !(result_post_edge >= done_clear_edge - 4 && result_post_edge <= cycle))
        fail("irq still high five cycles after the write of STATUS.DONE");
      if (res_valid && res_ready && run_active) begin
        check_result();
        run_active = 0;
        runs_done++;
        equalizer_idle();
        note($sformatf("result taken: disp %0d timing 0x%05h freq %0d metric %0d", $signed(res_disp), res_timing,
                       $signed(res_freq), $signed(res_metric)));
      end
    end

    // Remember this edge
    previous_disp_waiting = !in_reset && disp_valid && !disp_ready;
    previous_disp_value = disp_value;
    previous_res_waiting = !in_reset && res_valid && !res_ready;
    previous_res_fields = result_fields();
    previous_irq = irq;
    disp_waited = previous_disp_waiting ? disp_waited + 1 : 0;
    res_waited = previous_res_waiting ? res_waited + 1 : 0;
    previous_in_reset = in_reset;
    if (in_reset) core_known = 1;
    core_reset_reg = core_rst_n;
    core_reset_seen = 1;
  endfunction

  // AXI4-Lite register model

  function automatic void register_read(logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    value = 32'd0;
    mask = '1;
    case (word)
      AddrId: value = IdValue;
      AddrParam: begin
        value = 32'(lanes);
        if (lanes == 0) mask = 32'd0;
      end
      AddrStart: mask = 32'hFFFF_FFFE;
      AddrStatus: mask = 32'hFFFF_FFF0;
      AddrDispStart: value = {{16{reg_disp_start[15]}}, reg_disp_start};
      AddrDispStep: value = {{16{reg_disp_step[15]}}, reg_disp_step};
      AddrHypLast: value = {24'd0, reg_hyp_last};
      AddrSettle: value = {16'd0, reg_settle};
      AddrHypDone: mask = 32'hFFFF_FE00;
      default:
        if (word >= AddrCand && word < AddrCand + 12'h040) mask = word[3:2] == 2'd1 ? 32'hFFFE_0000 : 32'd0;
    endcase
  endfunction

  function automatic void register_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    case ({addr[11:2], 2'b00})
      AddrStart: if (strb[0] && data[0]) start_writes++;
      AddrStatus: if (strb[0] && data[1]) done_clear_edge = cycle;
      AddrDispStart: begin
        if (strb[0]) reg_disp_start[7:0] = data[7:0];
        if (strb[1]) reg_disp_start[15:8] = data[15:8];
      end
      AddrDispStep: begin
        if (strb[0]) reg_disp_step[7:0] = data[7:0];
        if (strb[1]) reg_disp_step[15:8] = data[15:8];
      end
      AddrHypLast: if (strb[0]) reg_hyp_last = data[7:0];
      AddrSettle: begin
        if (strb[0]) reg_settle[7:0] = data[7:0];
        if (strb[1]) reg_settle[15:8] = data[15:8];
      end
      default: ;
    endcase
  endfunction

  function automatic void check_read_fields(logic [11:0] addr, logic [31:0] data);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word >= AddrCand && word < AddrCand + 12'h040) begin
      if (word[3:2] == 2'd0 && data[30:16] != {15{data[15]}})
        fail($sformatf("CAND*_DISP at 0x%03h reads 0x%08h, bits 30:16 do not copy bit 15", word, data));
      if (word[3:2] >= 2'd2 && data[31:16] != {16{data[15]}})
        fail($sformatf("candidate field at 0x%03h reads 0x%08h, not sign-extended", word, data));
    end
  endfunction

  function automatic void lose_request(int request);
    int index;
    if (request < 0) return;
    index = request % MaxRequests;
    request_state[index] = RequestLost;
    if (requests[index].required)
      fail($sformatf("%s of 0x%03h lost", requests[index].read ? "read" : "write", requests[index].addr));
  endfunction

  function automatic void reset_registers();
    reg_disp_start = 16'd0;
    reg_disp_step = 16'd0;
    reg_hyp_last = 8'd0;
    reg_settle = 16'd0;
  endfunction

  // AXI4-Lite slave model and channel monitor
  function automatic void axi_edge();
    logic aw_handshake;
    logic w_handshake;
    logic ar_handshake;
    logic b_handshake;
    logic r_handshake;
    logic in_reset;
    logic b_free;
    logic r_free;
    int aw_request;
    int w_request;
    int ar_request;
    int index;
    logic [31:0] value;
    logic [31:0] mask;

    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    ar_handshake = s_axi_arvalid && s_axi_arready;
    b_handshake = s_axi_bvalid && s_axi_bready;
    r_handshake = s_axi_rvalid && s_axi_rready;
    in_reset = slave_reset_seen && !slave_reset_reg;
    if (!axi_rst_n && (!slave_reset_seen || slave_reset_reg)) axi_reset_start_edge = cycle;

    // Check that no request is taken inside the reset
    if (in_reset && (aw_handshake || w_handshake || ar_handshake))
      fail($sformatf("request taken inside the AXI4-Lite reset (AW %b, W %b, AR %b), reset first sampled at edge %0d",
                     aw_handshake, w_handshake, ar_handshake, axi_reset_start_edge));

    // Compare the slave outputs and the hold rules
    if (slave_known) begin
      if (s_axi_awready != slave_awready) fail($sformatf("s_axi_awready %b, expected %b", s_axi_awready, slave_awready));
      if (s_axi_wready != slave_wready) fail($sformatf("s_axi_wready %b, expected %b", s_axi_wready, slave_wready));
      if (s_axi_arready != slave_arready) fail($sformatf("s_axi_arready %b, expected %b", s_axi_arready, slave_arready));
      if (s_axi_bvalid != slave_bvalid) fail($sformatf("s_axi_bvalid %b, expected %b", s_axi_bvalid, slave_bvalid));
      if (s_axi_rvalid != slave_rvalid) fail($sformatf("s_axi_rvalid %b, expected %b", s_axi_rvalid, slave_rvalid));
      if (s_axi_bvalid && s_axi_bresp != 2'b00) fail($sformatf("s_axi_bresp %b", s_axi_bresp));
      if (s_axi_rvalid && s_axi_rresp != 2'b00) fail($sformatf("s_axi_rresp %b", s_axi_rresp));
      if (previous_r_waiting && s_axi_rvalid && s_axi_rdata != previous_rdata)
        fail("s_axi_rdata changed before s_axi_rready");
    end
    if (previous_aw_waiting && (!s_axi_awvalid || s_axi_awaddr != previous_awaddr))
      fail("AW request changed before s_axi_awready");
    if (previous_w_waiting && (!s_axi_wvalid || {s_axi_wstrb, s_axi_wdata} != previous_wpayload))
      fail("W request changed before s_axi_wready");
    if (previous_ar_waiting && (!s_axi_arvalid || s_axi_araddr != previous_araddr))
      fail("AR request changed before s_axi_arready");

    // Take accepted requests off the master queues
    aw_request = -1;
    w_request = -1;
    ar_request = -1;
    if (aw_handshake && aw_queue.size() > 0) aw_request = aw_queue.pop_front();
    if (w_handshake && w_queue.size() > 0) w_request = w_queue.pop_front();
    if (ar_handshake && ar_queue.size() > 0) ar_request = ar_queue.pop_front();
    if (aw_request >= 0) request_accept_edge[aw_request % MaxRequests] = cycle;
    if (w_request >= 0) request_data_edge[w_request % MaxRequests] = cycle;
    if (ar_request >= 0) request_accept_edge[ar_request % MaxRequests] = cycle;
    axi_transfers += int'(aw_handshake) + int'(w_handshake) + int'(ar_handshake) + int'(b_handshake) +
                     int'(r_handshake);

    // Responses taken by the master
    if (slave_known && b_handshake && slave_bvalid) begin
      index = slave_b_request % MaxRequests;
      request_state[index] = RequestDone;
    end
    if (slave_known && r_handshake && slave_rvalid) begin
      index = slave_r_request % MaxRequests;
      request_state[index] = RequestDone;
      request_rdata[index] = s_axi_rdata;
      if (((s_axi_rdata ^ slave_rdata) & slave_rmask) != 0)
        fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h (mask 0x%08h)", requests[index].addr,
                       s_axi_rdata, slave_rdata, slave_rmask));
      check_read_fields(requests[index].addr, s_axi_rdata);
      if (requests[index].check && ((s_axi_rdata ^ requests[index].expected) & requests[index].mask) != 0)
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", requests[index].addr,
                       s_axi_rdata, requests[index].expected, requests[index].mask));
    end

    if (in_reset) begin
      // Lose what the reset drops
      if (slave_known) begin
        if (slave_aw_held) lose_request(slave_aw_request);
        if (slave_w_held) lose_request(slave_w_request);
        if (slave_ar_held) lose_request(slave_ar_request);
        if (slave_bvalid && !b_handshake) lose_request(slave_b_request);
        if (slave_rvalid && !r_handshake) lose_request(slave_r_request);
      end
      lose_request(aw_request);
      lose_request(w_request);
      lose_request(ar_request);
      slave_aw_held = 0;
      slave_w_held = 0;
      slave_ar_held = 0;
      slave_bvalid = 0;
      slave_rvalid = 0;
      reset_registers();
      slave_awready = axi_rst_n;
      slave_wready = axi_rst_n;
      slave_arready = axi_rst_n;
      slave_known = 1;
      if (axi_rst_n) axi_reset_end_edge = cycle;
    end else if (slave_known) begin
      b_free = !slave_bvalid || s_axi_bready;
      r_free = !slave_rvalid || s_axi_rready;

      // Perform a read before a write of the same edge
      if (slave_ar_held && r_free) begin
        register_read(slave_ar_addr, value, mask);
        slave_rdata = value;
        slave_rmask = mask;
        slave_rvalid = 1;
        slave_r_request = slave_ar_request;
        slave_ar_held = 0;
        request_state[slave_r_request % MaxRequests] = RequestPerformed;
        request_edge[slave_r_request % MaxRequests] = cycle;
      end else if (slave_rvalid && s_axi_rready) slave_rvalid = 0;

      // Perform a write
      if (slave_aw_held && slave_w_held && b_free) begin
        register_write(slave_aw_addr, slave_w_data, slave_w_strb);
        slave_bvalid = 1;
        slave_b_request = slave_aw_request;
        slave_aw_held = 0;
        slave_w_held = 0;
        request_state[slave_b_request % MaxRequests] = RequestPerformed;
        request_edge[slave_b_request % MaxRequests] = cycle;
      end else if (slave_bvalid && s_axi_bready) slave_bvalid = 0;

      // Fill the holding registers
      if (aw_handshake) begin
        slave_aw_held = 1;
        slave_aw_addr = s_axi_awaddr;
        slave_aw_request = aw_request;
      end
      if (w_handshake) begin
        slave_w_held = 1;
        slave_w_data = s_axi_wdata;
        slave_w_strb = s_axi_wstrb;
        slave_w_request = w_request;
      end
      if (ar_handshake) begin
        slave_ar_held = 1;
        slave_ar_addr = s_axi_araddr;
        slave_ar_request = ar_request;
      end
      slave_awready = axi_rst_n && !slave_aw_held;
      slave_wready = axi_rst_n && !slave_w_held;
      slave_arready = axi_rst_n && !slave_ar_held;
    end else begin
      lose_request(aw_request);
      lose_request(w_request);
      lose_request(ar_request);
    end

    // Remember this edge
    previous_aw_waiting = s_axi_awvalid && !s_axi_awready;
    previous_w_waiting = s_axi_wvalid && !s_axi_wready;
    previous_ar_waiting = s_axi_arvalid && !s_axi_arready;
    previous_r_waiting = s_axi_rvalid && !s_axi_rready;
    previous_awaddr = s_axi_awaddr;
    previous_wpayload = {s_axi_wstrb, s_axi_wdata};
    previous_araddr = s_axi_araddr;
    previous_rdata = s_axi_rdata;
    b_waited = s_axi_bvalid && !s_axi_bready ? b_waited + 1 : 0;
    r_waited = s_axi_rvalid && !s_axi_rready ? r_waited + 1 : 0;
    slave_reset_reg = axi_rst_n;
    slave_reset_seen = 1;
  endfunction

  // AXI4-Lite master drive, a quarter period after an AXI edge
  function automatic void axi_drive();
    int next_edge;
    int index;
    next_edge = cycle + 2;
    if (axi_hold_until_reset_start && axi_reset_start_edge == cycle) begin
      axi_hold = 0;
      axi_hold_until_reset_start = 0;
    end
    if (axi_hold_until_reset_end && axi_reset_end_edge == cycle) begin
      axi_hold = 0;
      axi_hold_until_reset_end = 0;
    end

    s_axi_awvalid = 0;
    s_axi_awaddr = 12'($urandom);
    if (!axi_hold && aw_queue.size() > 0) begin
      index = aw_queue[0] % MaxRequests;
      if (request_not_before[index] <= next_edge) begin
        s_axi_awvalid = 1;
        s_axi_awaddr = requests[index].addr;
      end
    end

    s_axi_wvalid = 0;
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    if (!axi_hold && w_queue.size() > 0) begin
      index = w_queue[0] % MaxRequests;
      if (request_not_before[index] <= next_edge) begin
        s_axi_wvalid = 1;
        s_axi_wdata = requests[index].data;
        s_axi_wstrb = requests[index].strb;
      end
    end

    s_axi_arvalid = 0;
    s_axi_araddr = 12'($urandom);
    if (!axi_hold && ar_queue.size() > 0) begin
      index = ar_queue[0] % MaxRequests;
      if (request_not_before[index] <= next_edge) begin
        s_axi_arvalid = 1;
        s_axi_araddr = requests[index].addr;
      end
    end

    s_axi_bready = choose_ready(bready_mode, s_axi_bvalid, b_waited);
    s_axi_rready = choose_ready(rready_mode, s_axi_rvalid, r_waited);
  endfunction

  // Clock and edge work

  function automatic logic [40:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rdata,
            s_axi_rresp};
  endfunction

  function automatic string axi_output_names(logic [40:0] changed);
    string names;
    string labels [8];
    int widths [8];
    int position;
    labels = '{"awready", "wready", "arready", "bvalid", "bresp", "rvalid", "rdata", "rresp"};
    widths = '{1, 1, 1, 1, 2, 1, 32, 2};
    names = "";
    position = 41;
    foreach (labels[i]) begin
      position -= widths[i];
      if (((changed >> position) & ((41'd1 << widths[i]) - 41'd1)) != 0) names = {names, " ", labels[i]};
    end
    return names;
  endfunction

  function automatic void edge_checks();
    logic [40:0] outputs;

    // Check that AXI4-Lite outputs move only at AXI edges, in reset too
    outputs = axi_outputs();
    if (axi_outputs_seen && slave_reset_seen && !last_edge_axi && outputs != previous_axi_outputs)
      fail($sformatf("AXI4-Lite outputs changed at edge %0d, not an AXI edge:%s (core_rst_n %b, axi_rst_n %b)",
                     cycle - 1, axi_output_names(outputs ^ previous_axi_outputs), core_rst_n, axi_rst_n));
    previous_axi_outputs = outputs;
    axi_outputs_seen = 1;

    last_edge_axi = axi_phase;
    if (last_edge_axi) axi_parity = cycle % 2;
    core_edge();
    if (last_edge_axi) axi_edge();
  endfunction

  function automatic void drive_inputs();
    axi_phase = !axi_phase;
    equalizer_drive();
    disp_ready = choose_ready(disp_ready_mode, disp_valid, disp_waited);
    res_ready = choose_ready(res_ready_mode, res_valid, res_waited);
    if (last_edge_axi) axi_drive();
    if (wait_deadline > 0 && cycle > wait_deadline) begin
      fail({"time-out waiting for ", wait_reason});
      finish_bench();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no end after %0d cycles", watchdog_cycles));
      finish_bench();
    end
  endfunction

  task automatic initialize();
    core_clk = 0;
    axi_phase = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    smp_data = '0;
    smp_valid = 0;
    smp_frame = 0;
    disp_ready = 0;
    res_ready = 0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    scan_en = 0;
    scan_in = '0;

    cycle = 0;
    last_edge_axi = 0;
    watchdog_cycles = 400000;
    wait_deadline = 0;
    wait_reason = "";
    errors = 0;
    stopping = 0;
    best_count = 0;
    foreach (case_name[i]) case_name[i] = "";
    foreach (best_index[i]) best_index[i] = 0;

    slave_known = 0;
    slave_reset_seen = 0;
    slave_reset_reg = 0;
    slave_awready = 0;
    slave_wready = 0;
    slave_arready = 0;
    slave_aw_held = 0;
    slave_w_held = 0;
    slave_ar_held = 0;
    slave_aw_request = -1;
    slave_w_request = -1;
    slave_ar_request = -1;
    slave_aw_addr = '0;
    slave_w_data = '0;
    slave_w_strb = '0;
    slave_ar_addr = '0;
    slave_bvalid = 0;
    slave_rvalid = 0;
    slave_b_request = -1;
    slave_r_request = -1;
    slave_rdata = '0;
    slave_rmask = '0;
    reset_registers();
    lanes = 0;
    axi_reset_start_edge = -1;
    axi_parity = 0;
    axi_reset_end_edge = -1;
    done_clear_edge = -1;
    start_writes = 0;

    previous_aw_waiting = 0;
    previous_w_waiting = 0;
    previous_ar_waiting = 0;
    previous_r_waiting = 0;
    previous_awaddr = '0;
    previous_wpayload = '0;
    previous_araddr = '0;
    previous_rdata = '0;
    b_waited = 0;
    r_waited = 0;
    axi_transfers = 0;

    foreach (request_state[i]) begin
      requests[i] = '0;
      request_state[i] = RequestLost;
      request_edge[i] = -1;
      request_not_before[i] = 0;
      request_accept_edge[i] = -1;
      request_data_edge[i] = -1;
      request_rdata[i] = '0;
    end
    request_count = 0;
    candidate_words = 16;
    bready_mode = ReadyHigh;
    rready_mode = ReadyHigh;
    axi_hold = 0;
    axi_hold_until_reset_start = 0;
    axi_hold_until_reset_end = 0;
    previous_axi_outputs = '0;
    axi_outputs_seen = 0;

    core_reset_seen = 0;
    core_reset_reg = 0;
    core_known = 0;
    previous_in_reset = 0;
    previous_disp_waiting = 0;
    previous_disp_value = '0;
    previous_res_waiting = 0;
    previous_res_fields = '0;
    previous_irq = 0;
    disp_waited = 0;
    res_waited = 0;
    run_active = 0;
    run_now = '0;
    run_hyp = 0;
    foreach (transfer_edge[i]) begin
      transfer_edge[i] = 0;
      settle_end[i] = 0;
      hyp_cycles[i] = 0;
    end
    max_hyp_cycles = 0;
    runs_done = 0;
    runs_aborted = 0;
    result_post_edge = -1;
    irq_fall_edge = -1;
    disp_ready_mode = ReadyHigh;
    res_ready_mode = ReadyHigh;

    equalizer_slot = 0;
    equalizer_rotate = 0;
    equalizer_window = -1;
    equalizer_frames = 0;
    equalizer_hold_until = 0;
    equalizer_settle_end = 0;
    frame_on = 0;
    frame_slot = 0;
    frame_window = -1;
    frame_index = 0;
    frame_beat = 0;
    frame_turns = 0;
    frame_swap = 0;
    frame_late_left = 0;
    equalizer_gap_percent = 0;
    equalizer_invalid_markers = 0;
    equalizer_delayed_start = 0;
    equalizer_inner_markers = 0;
    equalizer_late_frame = -1;
    equalizer_late_count = 0;
    equalizer_late_beat = 240;
  endtask

  initial begin : clock
    initialize();
    period_ps = 0;
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 4) begin
      fail("+period_ns is missing or below 4 ps");
      finish_bench();
      period_ps = 1000;
    end

    // Sample at the edge, drive a quarter period later
    forever begin
      #((period_ps - period_ps / 2) * 1ps);
      cycle++;
      edge_checks();
      core_clk = 1;
      #((period_ps / 4) * 1ps);
      drive_inputs();
      if (!stopping) ->drive_point;
      #((period_ps / 2 - period_ps / 4) * 1ps);
      core_clk = 0;
    end
  end

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(drive_point);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target) @(drive_point);
  endtask

  // Waits give their reason and deadline to the clock process, which reports a time-out
  task automatic wait_hypotheses(int count, int limit);
    wait_reason = $sformatf("dispersion command %0d", count - 1);
    wait_deadline = cycle + limit;
    while (run_hyp < count || !run_active) @(drive_point);
    wait_deadline = 0;
  endtask

  task automatic wait_runs(int target, int limit);
    wait_reason = $sformatf("end of run %0d", target);
    wait_deadline = cycle + limit;
    while (runs_done < target) @(drive_point);
    wait_deadline = 0;
  endtask

  function automatic int new_request(logic read, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int index;
    index = request_count % MaxRequests;
    requests[index] = '{read: read, addr: addr, data: data, strb: strb, required: 1'b1, default: '0};
    request_state[index] = RequestQueued;
    request_edge[index] = -1;
    request_not_before[index] = 0;
    request_accept_edge[index] = -1;
    request_data_edge[index] = -1;
    request_count++;
    return request_count - 1;
  endfunction

  function automatic int post_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int request;
    request = new_request(0, addr, data, strb);
    aw_queue.push_back(request);
    w_queue.push_back(request);
    return request;
  endfunction

  function automatic int post_read(logic [11:0] addr);
    int request;
    request = new_request(1, addr, '0, '0);
    ar_queue.push_back(request);
    return request;
  endfunction

  function automatic void post_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    int index;
    index = post_read(addr) % MaxRequests;
    requests[index].check = 1;
    requests[index].expected = expected;
    requests[index].mask = mask;
  endfunction

  function automatic logic request_open(int request);
    int state;
    state = request_state[request % MaxRequests];
    return state == RequestQueued || state == RequestPerformed;
  endfunction

  task automatic wait_request(int request);
    wait_reason = "response to an AXI4-Lite request";
    wait_deadline = cycle + 4000;
    while (request_open(request)) @(drive_point);
    wait_deadline = 0;
  endtask

  task automatic wait_axi_idle();
    wait_reason = "end of the open AXI4-Lite requests";
    wait_deadline = cycle + 8000;
    while (aw_queue.size() > 0 || w_queue.size() > 0 || ar_queue.size() > 0 || slave_aw_held || slave_w_held ||
           slave_ar_held || slave_bvalid || slave_rvalid)
      @(drive_point);
    wait_deadline = 0;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    wait_request(post_write(addr, data, strb));
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    int request;
    request = post_read(addr);
    wait_request(request);
    data = request_rdata[request % MaxRequests];
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    post_expect(addr, expected, mask);
    wait_axi_idle();
  endtask

  task automatic program_run(run_t run);
    void'(post_write(AddrDispStart, {16'd0, run.disp_start}, 4'hF));
    void'(post_write(AddrDispStep, {16'd0, run.disp_step}, 4'hF));
    void'(post_write(AddrHypLast, {24'd0, run.hyp_last}, 4'hF));
    void'(post_write(AddrSettle, {16'd0, run.settle}, 4'hF));
    wait_axi_idle();
  endtask

  task automatic request_start(run_t run);
    run_queue.push_back(run);
    axi_write(AddrStart, 32'h1);
  endtask

  function automatic logic [31:0] expected_candidate(int slot, int hypothesis, int field);
    logic [31:0] word;
    if (hypothesis < 0) return 32'd0;
    word = case_word(slot, 8 + 4 * hypothesis + field);
    case (field)
      0: return {1'b1, {15{word[15]}}, word[15:0]};
      1: return {15'd0, word[16:0]};
      default: return {{16{word[15]}}, word[15:0]};
    endcase
  endfunction

  // Post reads of the candidate registers against the best of hypotheses 0 to count-1
  function automatic void post_candidates(int slot, int count);
    rank_candidates(slot, count);
    for (int i = 0; i < candidate_words; i++)
      post_expect(AddrCand + 12'(4 * i), expected_candidate(slot, i / 4 < best_count ? best_index[i / 4] : -1, i % 4));
  endfunction

  task automatic check_final_registers(run_t run);
    post_candidates(int'(run.slot), int'(run.hyp_last) + 1);
    post_expect(AddrHypDone, int'(run.hyp_last) + 1);
    wait_axi_idle();
  endtask

  // Read the candidates between two equal reads of HYP_DONE and compare with that prefix
  task automatic check_candidates_so_far(run_t run);
    int first;
    int slot;
    logic [31:0] done_first;
    logic [31:0] done_second;
    logic [31:0] expected;
    slot = int'(run.slot);
    first = request_count;
    void'(post_read(AddrHypDone));
    for (int i = 0; i < candidate_words; i++) void'(post_read(AddrCand + 12'(4 * i)));
    void'(post_read(AddrHypDone));
    wait_axi_idle();
    done_first = request_rdata[first % MaxRequests];
    done_second = request_rdata[(first + 17) % MaxRequests];
    if (done_first != done_second || done_first > 256) begin
      note($sformatf("candidate snapshot skipped, HYP_DONE moved from %0d to %0d", done_first, done_second));
      return;
    end
    rank_candidates(slot, int'(done_first));
    for (int i = 0; i < candidate_words; i++) begin
      expected = expected_candidate(slot, i / 4 < best_count ? best_index[i / 4] : -1, i % 4);
      if (request_rdata[(first + 1 + i) % MaxRequests] != expected)
        fail($sformatf("after %0d hypotheses register 0x%03h reads 0x%08h, expected 0x%08h", done_first,
                       12'h040 + 4 * i, request_rdata[(first + 1 + i) % MaxRequests], expected));
    end
  endtask

  task automatic clear_done();
    axi_write(AddrStatus, StatusDone);
    wait_cycles(6);
    if (irq) fail("irq still high after the write of STATUS.DONE");
  endtask

  task automatic finish_run(run_t run);
    post_candidates(int'(run.slot), int'(run.hyp_last) + 1);
    post_expect(AddrHypDone, int'(run.hyp_last) + 1);
    post_expect(AddrStatus, StatusDone);
    wait_axi_idle();
    clear_done();
    expect_register(AddrStatus, 32'd0);
  endtask

  task automatic run_case(int slot);
    run_t run;
    int target;
    run = case_run(slot);
    target = runs_done + 1;
    program_run(run);
    request_start(run);
    wait_runs(target, run_timeout(run));
    finish_run(run);
  endtask

  // Registers other than the configuration at their reset values
  function automatic void post_status_values();
    post_expect(AddrId, IdValue);
    post_expect(AddrParam, 32'(lanes));
    post_expect(AddrStart, 32'd0);
    post_expect(AddrStatus, 32'd0);
    post_expect(AddrHypDone, 32'd0);
    for (int i = 0; i < candidate_words; i++) post_expect(AddrCand + 12'(4 * i), 32'd0);
  endfunction

  task automatic power_up();
    logic [31:0] data;
    note("power-up reset");
    core_rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(12);
    core_rst_n = 1;
    axi_rst_n = 1;
    wait_cycles(6);

    // Read PARAM first, since the other checks use LANES
    axi_read(AddrParam, data);
    if (data != 32'd2 && data != 32'd4) fail($sformatf("PARAM reads %0d, expected 2 or 4", data));
    else lanes = int'(data);
    post_status_values();
    post_expect(AddrDispStart, 32'd0);
    post_expect(AddrDispStep, 32'd0);
    post_expect(AddrHypLast, 32'd0);
    post_expect(AddrSettle, 32'd0);
    wait_axi_idle();
    note($sformatf("reset values read, %0d lanes", lanes));
  endtask

  task automatic core_reset(int length);
    core_rst_n = 0;
    wait_cycles(length);
    core_rst_n = 1;
  endtask

  // Wait for the next drive point at which the coming edge is an AXI edge
  task automatic wait_axi_drive();
    @(drive_point);
    while (!axi_phase) @(drive_point);
  endtask

  // Wait for the next drive point just after an AXI edge, or just after one of the other edges
  task automatic wait_phase(logic after_axi);
    @(drive_point);
    while (last_edge_axi != after_axi) @(drive_point);
  endtask

  function automatic logic axi_edge_at(int edge_index);
    return edge_index % 2 == axi_parity;
  endfunction

  function automatic string phase_name(logic after_axi);
    string name;
    name = after_axi ? "after an AXI edge" : "before an AXI edge";
    return name;
  endfunction

  // Workload, full load then idle after lock
  task automatic test_workload();
    run_t run;
    int budget;
    int load_start;
    int load_end;
    int idle_start;
    int idle_end;
    int idle_cycles;
    watchdog_cycles = 120000;
    power_up();
    run = case_run(0);
    if (run.hyp_last < 7) fail("the workload case has fewer than eight hypotheses");
    program_run(run);
    request_start(run);

    // Take a candidate snapshot inside every hypothesis
    for (int h = 0; h <= int'(run.hyp_last); h++) begin
      wait_hypotheses(h + 1, int'(run.settle) + 12000);
      wait_until_cycle(transfer_edge[h] + 1 + int'(run.settle) + 400);
      if (runs_done == 0) check_candidates_so_far(run);
    end
    wait_runs(1, run_timeout(run));
    load_start = settle_end[0];
    load_end = result_post_edge;
    for (int h = 0; h <= int'(run.hyp_last); h++) note($sformatf("hypothesis %0d: %0d cycles", h, hyp_cycles[h]));
    finish_run(run);

    // Idle after lock, sample bus live and STATUS polled
    wait_cycles(64);
    idle_start = cycle;
    idle_cycles = IdleNs * 1000 / period_ps;
    note($sformatf("idle window of %0d cycles", idle_cycles));
    while (cycle < idle_start + idle_cycles) begin
      expect_register(AddrStatus, 32'd0);
      wait_cycles(24);
    end
    idle_end = cycle;

    budget = 1152 + 8192 / (lanes > 0 ? lanes : 4);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE hypothesis_cycles %0d", max_hyp_cycles);
    $display("FIGURE load_start_ns %0d", edge_ns(load_start));
    $display("FIGURE load_end_ns %0d", edge_ns(load_end));
    $display("FIGURE idle_start_ns %0d", edge_ns(idle_start));
    $display("FIGURE idle_end_ns %0d", edge_ns(idle_end));
    if (max_hyp_cycles > budget)
      fail($sformatf("hypothesis takes %0d cycles, budget %0d", max_hyp_cycles, budget));
    else note($sformatf("largest hypothesis %0d cycles, budget %0d", max_hyp_cycles, budget));
  endtask

  // AXI4-Lite resets with the input falling and rising in either phase, with responses waiting
  task automatic axi_reset_phases(run_t run);
    int target;
    int lost;
    int traffic [$];
    logic fall_after_axi;
    logic rise_after_axi;
    program_run(run);
    target = runs_done + 1;
    request_start(run);
    wait_hypotheses(1, 12000);
    for (int variant = 0; variant < 4; variant++) begin
      fall_after_axi = variant[0];
      rise_after_axi = variant[1];
      note($sformatf("AXI4-Lite reset falling %s, rising %s", phase_name(fall_after_axi), phase_name(rise_after_axi)));
      axi_write(AddrDispStep, 32'h0000_0123);

      // Fill both holding registers behind a waiting response
      bready_mode = ReadyLow;
      rready_mode = ReadyLow;
      traffic.push_back(post_write(AddrDispStep, 32'h0000_0456, 4'hF));
      traffic.push_back(post_read(AddrId));
      traffic.push_back(post_write(AddrSettle, 32'h0000_0077, 4'hF));
      traffic.push_back(post_read(AddrDispStep));
      foreach (traffic[i]) requests[traffic[i] % MaxRequests].required = 0;
      wait_reason = "responses waiting with both holding registers full";
      wait_deadline = cycle + 200;
      while (!(slave_bvalid && slave_rvalid && slave_aw_held && slave_w_held && slave_ar_held)) @(drive_point);
      wait_deadline = 0;

      wait_phase(fall_after_axi);
      axi_rst_n = 0;
      wait_cycles(4);
      wait_phase(rise_after_axi);
      axi_rst_n = 1;
      bready_mode = ReadyHigh;
      rready_mode = ReadyHigh;
      lost = 0;
      foreach (traffic[i]) begin
        wait_request(traffic[i]);
        if (request_state[traffic[i] % MaxRequests] == RequestLost) lost++;
      end
      if (lost != traffic.size()) fail($sformatf("%0d of %0d requests lost to the AXI4-Lite reset, expected all", lost,
                                                 traffic.size()));
      traffic.delete();
      post_expect(AddrDispStep, 32'd0);
      post_expect(AddrSettle, 32'd0);
      post_expect(AddrStart, 32'd0);
      wait_axi_idle();
    end
    if (runs_done != target - 1 || !run_active) fail("the run did not survive the AXI4-Lite resets");
    wait_runs(target, run_timeout(run));
    finish_run(run);
  endtask

  // Requests presented from the first cycle after axi_rst_n is sampled low wait for the end of the reset
  task automatic axi_reset_early_requests();
    int write;
    int read;
    int allowed;
    note("requests presented in the first cycle after the AXI4-Lite reset is sampled");
    axi_write(AddrSettle, 32'h0000_0011);
    axi_hold = 1;
    axi_hold_until_reset_start = 1;
    write = post_write(AddrSettle, 32'h0000_0066, 4'hF);
    read = post_read(AddrDispStart);
    wait_axi_drive();
    axi_rst_n = 0;
    wait_cycles(6);
    axi_rst_n = 1;
    wait_cycles(2);
    wait_request(write);
    wait_request(read);
    allowed = axi_reset_end_edge + 2;
    note($sformatf("reset sampled at edges %0d to %0d, requests taken at edges %0d (AW), %0d (W), %0d (AR)",
                   axi_reset_start_edge, axi_reset_end_edge, request_accept_edge[write % MaxRequests],
                   request_data_edge[write % MaxRequests], request_accept_edge[read % MaxRequests]));
    if (axi_hold || request_accept_edge[write % MaxRequests] != allowed || request_data_edge[write % MaxRequests] !=
        allowed || request_accept_edge[read % MaxRequests] != allowed)
      fail($sformatf("requests held through the AXI4-Lite reset must be taken at edge %0d, the first after it ends",
                     allowed));
    if (request_state[write % MaxRequests] != RequestDone || request_state[read % MaxRequests] != RequestDone)
      fail("a request held through the AXI4-Lite reset was not served");
    expect_register(AddrSettle, 32'h0000_0066);
  endtask

  // Core resets in either phase with reads running through them. A start whose first chance of acceptance
  // falls in reset runs once after it, and an aborted run does not restart.
  task automatic core_reset_phases(run_t run);
    int target;
    int aborted;
    int write;
    int performed;
    logic after_axi;
    program_run(run);
    rready_mode = ReadyRandom;
    for (int variant = 0; variant < 2; variant++) begin
      after_axi = variant[0];
      note($sformatf("start written as a core reset falls %s", phase_name(after_axi)));
      target = runs_done + 1;
      aborted = runs_aborted;
      run_queue.push_back(run);
      write = post_write(AddrStart, 32'h1, 4'hF);
      wait_reason = "AW handshake of the start write";
      wait_deadline = cycle + 100;
      while (request_accept_edge[write % MaxRequests] < 0) @(drive_point);
      wait_deadline = 0;

      // Drop the reset so that the write lands on the first edge that samples it, or on the edge before
      if (after_axi) wait_cycles(2);
      else wait_cycles(1);
      core_rst_n = 0;
      for (int i = 0; i < 6; i++) begin
        post_expect(AddrId, IdValue);
        post_expect(AddrSettle, {16'd0, run.settle});
      end
      wait_request(write);
      performed = request_edge[write % MaxRequests];
      if (performed != request_accept_edge[write % MaxRequests] + 2)
        fail($sformatf("start write performed at edge %0d, not at the edge after its handshake", performed));
      note($sformatf("start performed at edge %0d, core reset first sampled at edge %0d", performed,
                     performed + int'(after_axi)));
      wait_cycles(3);
      expect_register(AddrStatus, StatusStart);
      wait_phase(after_axi);
      core_rst_n = 1;
      wait_runs(target, run_timeout(run));
      finish_run(run);
      wait_cycles(100);
      if (runs_done != target || run_active || runs_aborted != aborted)
        fail("the start written during the core reset did not give exactly one run");
      expect_register(AddrStatus, 32'd0);

      note($sformatf("core reset in mid-run, falling %s, rising %s", phase_name(after_axi), phase_name(!after_axi)));
      request_start(run);
      wait_hypotheses(1, 12000);
      wait_until_cycle(transfer_edge[0] + 1 + int'(run.settle) + 400 + variant);
      aborted = runs_aborted;
      for (int i = 0; i < 6; i++) post_expect(AddrDispStart, {{16{run.disp_start[15]}}, run.disp_start});
      wait_phase(after_axi);
      core_rst_n = 0;
      wait_cycles(3);
      wait_phase(!after_axi);
      core_rst_n = 1;
      wait_axi_idle();
      wait_cycles(100);
      if (runs_aborted != aborted + 1 || run_active) fail("the core reset did not abort the run");
      expect_register(AddrStatus, 32'd0);
    end
    rready_mode = ReadyHigh;
  endtask

  // Results posted on AXI edges and on the edges between them must all reach STATUS.DONE. Frames start at
  // a fixed distance from the settle end here, so an odd SETTLE moves the whole hypothesis by one edge.
  task automatic result_phases(run_t base);
    run_t run;
    int target;
    int start;
    logic on_axi;
    logic seen [2];
    string place;
    seen = '{0, 0};
    run = base;
    equalizer_delayed_start = 1;
    for (int attempt = 0; attempt < 4 && !(seen[0] && seen[1]); attempt++) begin
      run.settle = base.settle + 16'(attempt);
      program_run(run);
      res_ready_mode = ReadyLow;
      target = runs_done + 1;
      start = cycle;
      request_start(run);
      wait_reason = "res_valid";
      wait_deadline = cycle + run_timeout(run);
      while (result_post_edge < start) @(drive_point);
      wait_deadline = 0;
      on_axi = axi_edge_at(result_post_edge);
      place = on_axi ? "an AXI edge" : "between AXI edges";
      note($sformatf("settle %0d ends at edge %0d, result posted at edge %0d, %s", run.settle, settle_end[0],
                     result_post_edge, place));
      wait_cycles(8);
      if (!irq) fail("irq low while the result waits");
      expect_register(AddrStatus, StatusBusy | StatusDone | StatusResult);
      res_ready_mode = ReadyHigh;
      wait_runs(target, 100);
      finish_run(run);
      seen[on_axi] = 1;
    end
    equalizer_delayed_start = 0;
    if (!(seen[0] && seen[1])) fail("results were not posted both on and between AXI edges");
  endtask

  // Each reset alone, in mid-traffic
  task automatic test_resets();
    run_t first;
    run_t second;
    run_t third;
    int target;
    int aborted;
    int lost;
    int traffic [$];
    watchdog_cycles = 200000;
    power_up();
    first = case_run(0);
    second = case_run(1);

    // Core reset during a run, with a start pending behind it
    note("core reset during a run with a start pending");
    program_run(first);
    target = runs_done + 1;
    request_start(first);
    wait_hypotheses(1, 12000);
    wait_until_cycle(transfer_edge[0] + 1 + int'(first.settle) + 600);
    run_queue.push_back(first);
    axi_write(AddrStart, 32'h1);
    expect_register(AddrStatus, StatusBusy | StatusStart, StatusBusy | StatusStart | StatusDone);
    aborted = runs_aborted;
    traffic.push_back(post_read(AddrStatus));
    traffic.push_back(post_read(AddrDispStart));
    wait_cycles(1);
    core_reset(5);
    traffic.push_back(post_read(AddrStatus));
    traffic.push_back(post_read(AddrHypLast));
    wait_cycles(1);
    if (runs_aborted != aborted + 1) fail("the core reset did not abort the run");
    foreach (traffic[i]) wait_request(traffic[i]);
    traffic.delete();
    expect_register(AddrDispStart, {{16{first.disp_start[15]}}, first.disp_start});
    expect_register(AddrHypLast, {24'd0, first.hyp_last});
    wait_runs(target, run_timeout(first));
    finish_run(first);

    // Core reset with nothing pending, the run is not restarted
    note("core reset during a run with nothing pending");
    request_start(first);
    wait_hypotheses(2, 12000);
    wait_until_cycle(transfer_edge[1] + 200);
    aborted = runs_aborted;
    core_reset(3);
    expect_register(AddrStatus, 32'd0);
    if (runs_aborted != aborted + 1) fail("the core reset did not abort the run");
    for (int i = 0; i < candidate_words; i++) expect_register(AddrCand + 12'(4 * i), 32'd0);
    wait_cycles(200);
    expect_register(AddrStatus, 32'd0);

    // Start written while the core domain is in reset
    note("start written during a core reset");
    core_rst_n = 0;
    wait_cycles(2);
    target = runs_done + 1;
    run_queue.push_back(first);
    axi_write(AddrStart, 32'h1);
    expect_register(AddrStatus, StatusStart);
    core_rst_n = 1;
    wait_runs(target, run_timeout(first));
    finish_run(first);

    // AXI reset during AXI traffic while a run is in progress
    note("AXI4-Lite reset during traffic with a run in progress");
    program_run(second);
    target = runs_done + 1;
    request_start(second);
    wait_hypotheses(1, 12000);
    wait_until_cycle(transfer_edge[0] + 1 + int'(second.settle) + 300);
    axi_write(AddrStart, 32'h1);
    expect_register(AddrStart, 32'h1);
    bready_mode = ReadyRandom;
    rready_mode = ReadyRandom;
    for (int i = 0; i < 4; i++) begin
      traffic.push_back(post_write(AddrDispStep, $urandom, 4'hF));
      traffic.push_back(post_read(AddrSettle));
      traffic.push_back(post_read(AddrStatus));
      traffic.push_back(post_write(AddrHypLast, $urandom, 4'hF));
    end
    foreach (traffic[i]) requests[traffic[i] % MaxRequests].required = 0;
    wait_cycles(5);

    // Assert the reset while a response waits with its ready low, so that it is lost for certain
    bready_mode = ReadyLow;
    rready_mode = ReadyLow;
    do wait_axi_drive(); while (!slave_bvalid && !slave_rvalid);
    axi_rst_n = 0;
    wait_cycles(7);
    axi_rst_n = 1;
    bready_mode = ReadyRandom;
    rready_mode = ReadyRandom;
    lost = 0;
    foreach (traffic[i]) begin
      wait_request(traffic[i]);
      if (request_state[traffic[i] % MaxRequests] == RequestLost) lost++;
    end
    note($sformatf("%0d of %0d requests lost to the AXI4-Lite reset", lost, traffic.size()));
    if (lost == 0) fail("the AXI4-Lite reset did not meet a request in flight");
    traffic.delete();
    bready_mode = ReadyHigh;
    rready_mode = ReadyHigh;
    wait_axi_idle();
    note($sformatf("AXI4-Lite reset ended at edge %0d", axi_reset_end_edge));
    expect_register(AddrStart, 32'd0);
    expect_register(AddrDispStart, 32'd0);
    expect_register(AddrSettle, 32'd0);
    wait_runs(target, run_timeout(second));
    check_final_registers(second);
    clear_done();
    wait_cycles(200);
    expect_register(AddrStatus, 32'd0);

    // Requests first presented in the cycle after the AXI reset ends
    note("AXI4-Lite reset with requests presented as it ends");
    wait_axi_drive();
    axi_hold = 1;
    axi_rst_n = 0;
    traffic.push_back(post_write(AddrSettle, 32'h0000_0055, 4'hF));
    traffic.push_back(post_read(AddrSettle));
    traffic.push_back(post_read(AddrId));
    wait_cycles(6);
    axi_hold_until_reset_end = 1;
    axi_rst_n = 1;
    foreach (traffic[i]) begin
      wait_request(traffic[i]);
      if (request_state[traffic[i] % MaxRequests] != RequestDone)
        fail("a request presented after the AXI4-Lite reset was lost");
    end
    if (request_edge[traffic[0] % MaxRequests] > axi_reset_end_edge + 4)
      fail($sformatf("first write after the reset performed at edge %0d, reset ended at edge %0d",
                     request_edge[traffic[0] % MaxRequests], axi_reset_end_edge));
    traffic.delete();

    // Access in the first cycle after a core reset ends
    note("core reset with a start presented as it ends");
    program_run(second);
    core_rst_n = 0;
    wait_cycles(4);
    wait_axi_drive();
    target = runs_done + 1;
    run_queue.push_back(second);
    core_rst_n = 1;
    traffic.push_back(post_write(AddrStart, 32'h1, 4'hF));
    traffic.push_back(post_read(AddrStatus));
    foreach (traffic[i]) wait_request(traffic[i]);
    traffic.delete();
    wait_runs(target, run_timeout(second));
    finish_run(second);

    // Change each reset input in either phase
    axi_reset_phases(second);
    axi_reset_early_requests();
    core_reset_phases(second);

    // Post results on both kinds of edge. Three hypotheses write candidate 2 at the result edge, and a settle
    // time of 100 or more sets bit 6 of the copied SETTLE.
    third = case_run(2);
    third.settle = 16'd100;
    result_phases(third);
  endtask

  // Try to land a write of STATUS.DONE on the edge that posts a result
  task automatic race_done_clear(run_t run, inout int latency, output logic arranged);
    int parity;
    int transfer;
    int post;
    int request;
    int target;
    disp_ready_mode = ReadyLow;
    target = runs_done + 1;
    request_start(run);
    while (!disp_valid) @(drive_point);

    // Time the transfer so that the result lands on an AXI edge
    parity = last_edge_axi ? cycle % 2 : (cycle + 1) % 2;
    transfer = cycle + 2;
    if ((transfer + latency) % 2 != parity) begin
      transfer++;
      wait_cycles(1);
    end
    post = transfer + latency;
    disp_ready_mode = ReadyHigh;
    request = post_write(AddrStatus, StatusDone, 4'hF);
    request_not_before[request % MaxRequests] = post - 2;
    wait_runs(target, run_timeout(run));
    wait_request(request);
    wait_cycles(20);
    arranged = result_post_edge == post && request_edge[request % MaxRequests] == post;
    note($sformatf("result posted at edge %0d, DONE written at edge %0d, aimed at %0d", result_post_edge,
                   request_edge[request % MaxRequests], post));
    if (arranged) begin
      if (!irq || irq_fall_edge >= post) fail("irq fell although a result was posted at the edge of the DONE clear");
      expect_register(AddrStatus, StatusDone);
    end
    latency = result_post_edge - transfer_edge[0];
  endtask

  // AXI4-Lite protocol, register access, start and DONE rules
  task automatic test_protocol();
    run_t single;
    run_t ties;
    int target;
    int latency;
    int write_request;
    int read_request;
    int batch [$];
    int attempts;
    logic arranged;
    logic [11:0] unmapped [8];
    watchdog_cycles = 150000;
    power_up();

    // Write channel orders
    note("AW before W, W before AW, both together");
    write_request = new_request(0, AddrDispStart, 32'h0000_1111, 4'hF);
    aw_queue.push_back(write_request);
    wait_cycles(6);
    w_queue.push_back(write_request);
    wait_request(write_request);
    expect_register(AddrDispStart, 32'h0000_1111);
    write_request = new_request(0, AddrDispStart, 32'h0000_A222, 4'hF);
    w_queue.push_back(write_request);
    wait_cycles(6);
    aw_queue.push_back(write_request);
    wait_request(write_request);
    expect_register(AddrDispStart, 32'hFFFF_A222);
    axi_write(AddrDispStep, 32'h0000_3333);
    expect_register(AddrDispStep, 32'h0000_3333);

    // Back-to-back transfers under each ready pattern
    for (int mode = ReadyHigh; mode <= ReadyRandom; mode++) begin
      note($sformatf("back-to-back requests, ready pattern %0d", mode));
      bready_mode = mode;
      rready_mode = mode;
      batch.push_back(post_write(AddrDispStart, $urandom, 4'hF));
      batch.push_back(post_write(AddrDispStep, $urandom, 4'hF));
      batch.push_back(post_write(AddrHypLast, $urandom, 4'hF));
      batch.push_back(post_write(AddrSettle, $urandom, 4'hF));
      for (int i = 0; i < 6; i++) batch.push_back(post_read(12'(4 * i)));
      foreach (batch[i]) wait_request(batch[i]);
      foreach (batch[i])
        if (request_state[batch[i] % MaxRequests] != RequestDone) fail("back-to-back request lost");
      batch.delete();
    end
    bready_mode = ReadyHigh;
    rready_mode = ReadyHigh;

    // Read and write of one register at the same edge
    note("read and write of DISP_STEP at one edge");
    axi_write(AddrDispStep, 32'h0000_0101);
    write_request = post_write(AddrDispStep, 32'h0000_0202, 4'hF);
    read_request = post_read(AddrDispStep);
    wait_request(write_request);
    wait_request(read_request);
    if (request_edge[write_request % MaxRequests] != request_edge[read_request % MaxRequests])
      fail("read and write of DISP_STEP were not performed at one edge");
    if (request_rdata[read_request % MaxRequests] != 32'h0000_0101)
      fail($sformatf("read at the edge of a write returned 0x%08h, expected the old 0x00000101",
                     request_rdata[read_request % MaxRequests]));
    expect_register(AddrDispStep, 32'h0000_0202);

    // Write strobes
    note("write strobes");
    axi_write(AddrDispStart, 32'h0000_0000);
    axi_write(AddrDispStart, 32'hAABB_CCDD, 4'b0001);
    expect_register(AddrDispStart, 32'h0000_00DD);
    axi_write(AddrDispStart, 32'h1122_8344, 4'b0010);
    expect_register(AddrDispStart, 32'hFFFF_83DD);
    axi_write(AddrDispStart, 32'h5566_7788, 4'b1100);
    expect_register(AddrDispStart, 32'hFFFF_83DD);
    axi_write(AddrHypLast, 32'hFFFF_FF05, 4'b0001);
    expect_register(AddrHypLast, 32'h0000_0005);
    axi_write(AddrSettle, 32'h0000_0042);
    axi_write(AddrSettle, 32'h0000_1234, 4'b0000);
    expect_register(AddrSettle, 32'h0000_0042);
    axi_write(AddrStart, 32'hFFFF_FFFF, 4'b1110);
    expect_register(AddrStart, 32'd0);
    expect_register(AddrStatus, 32'd0);

    // Address bits 1:0, unmapped and read-only addresses
    note("address bits 1:0, unmapped and read-only addresses");
    axi_write(AddrDispStart | 12'h001, 32'h0000_0ABC);
    expect_register(AddrDispStart | 12'h003, 32'h0000_0ABC);
    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h080, 12'h0FC, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      void'(post_write(unmapped[i], 32'hFFFF_FFFF, 4'hF));
      post_expect(unmapped[i], 32'd0);
    end
    void'(post_write(AddrId, 32'd0, 4'hF));
    void'(post_write(AddrParam, 32'd7, 4'hF));
    void'(post_write(AddrHypDone, 32'h1FF, 4'hF));
    void'(post_write(AddrCand, 32'hFFFF_FFFF, 4'hF));
    void'(post_write(AddrCand + 12'h03C, 32'hFFFF_FFFF, 4'hF));
    post_status_values();
    post_expect(AddrDispStart, 32'h0000_0ABC);
    post_expect(AddrHypLast, 32'h0000_0005);
    wait_axi_idle();

    // First run, for the result latency
    single = case_run(0);
    ties = case_run(1);
    note("run with ready dropped in the first valid cycle");
    equalizer_delayed_start = 1;
    disp_ready_mode = ReadyFirstLow;
    res_ready_mode = ReadyFirstLow;
    program_run(single);
    target = runs_done + 1;
    request_start(single);
    wait_runs(target, run_timeout(single));
    check_final_registers(single);
    latency = result_post_edge - transfer_edge[0];
    note($sformatf("result posted %0d cycles after the dispersion transfer", latency));
    clear_done();

    // DONE clear at the edge that posts the next result
    note("write of STATUS.DONE at the edge of a new result");
    res_ready_mode = ReadyHigh;
    arranged = 0;
    attempts = 2;
    for (int attempt = 0; attempt < attempts && !arranged; attempt++) begin
      race_done_clear(single, latency, arranged);
      clear_done();
    end
    if (!arranged) fail("could not place the write of STATUS.DONE at the edge of a result");
    equalizer_delayed_start = 0;

    // Start while busy and while the result is unread, configuration written during a run
    note("start while busy and while the result is unread");
    disp_ready_mode = ReadyFirstLow;
    res_ready_mode = ReadyLow;
    target = runs_done + 1;
    request_start(single);
    wait_hypotheses(1, 12000);
    expect_register(AddrStatus, StatusBusy, StatusBusy | StatusStart | StatusDone | StatusResult);
    program_run(ties);
    run_queue.push_back(ties);
    axi_write(AddrStart, 32'h1);
    axi_write(AddrStart, 32'h1);
    expect_register(AddrStart, 32'h1);
    while (!res_valid) @(drive_point);
    wait_cycles(40);
    expect_register(AddrStatus, StatusBusy | StatusDone | StatusResult | StatusStart);
    wait_cycles(400);
    res_ready_mode = ReadyFirstLow;
    wait_runs(target + 1, run_timeout(single) + run_timeout(ties));
    finish_run(ties);
    wait_cycles(200);
    expect_register(AddrStatus, 32'd0);
    res_ready_mode = ReadyHigh;
    disp_ready_mode = ReadyHigh;
  endtask

  // Measure the result latency of one run with D gap beats late in frame F
  task automatic measure_latency(run_t run, int frame, int count, output int latency);
    int target;
    equalizer_late_frame = frame;
    equalizer_late_count = count;
    target = runs_done + 1;
    request_start(run);
    wait_runs(target, run_timeout(run) + count);
    latency = result_post_edge - transfer_edge[0];
    clear_done();
    equalizer_late_frame = -1;
    equalizer_late_count = 0;
  endtask

  // Gaps of 0 to 3 cycles between correlation passes
  task automatic test_pass_gaps();
    run_t run;
    int baseline;
    int latency;
    int probe_count;
    int onset;
    int first_count;
    int flat;
    int covered;
    int last_frame;
    int increase [$];
    string line;
    watchdog_cycles = 200000;
    power_up();
    run = case_run(0);
    program_run(run);
    equalizer_delayed_start = 1;
    equalizer_late_beat = 240;
    measure_latency(run, -1, 0, baseline);
    note($sformatf("result latency %0d cycles with frames back to back", baseline));

    // Probe each frame with more gap beats than one pass lasts at this lane count
    probe_count = 2048 / lanes + 64;
    covered = 0;
    last_frame = 6;
    for (int frame = 1; frame <= last_frame && covered == 0; frame++) begin
      measure_latency(run, frame, probe_count, latency);
      note($sformatf("frame %0d with %0d gap beats: latency change %0d", frame, probe_count, latency - baseline));
      if (latency <= baseline || latency - baseline > probe_count) continue;

      // Take the flat level well before the predicted onset, then sweep one gap beat at a time around it
      onset = probe_count - (latency - baseline);
      measure_latency(run, frame, onset > 16 ? onset - 16 : 0, latency);
      flat = latency - baseline;
      first_count = onset > 3 ? onset - 3 : 0;
      line = "";
      for (int count = first_count; count <= onset + 4; count++) begin
        measure_latency(run, frame, count, latency);
        increase.push_back(latency - baseline);
        line = {line, $sformatf(" %0d:%0d", count, latency - baseline)};
      end
      note($sformatf("frame %0d sweep (gap beats:latency change, flat level %0d)%s", frame, flat, line));

      // The latency grows in steps, because a pass starts only in one phase of the bank schedule. The shifted
      // frames can also move the flat level away from zero. The last count at the flat level and the next three
      // end the capture 0, 1, 2 and 3 cycles after the pass.
      for (int i = 0; i + 3 < increase.size() && covered == 0; i++)
        if (increase[i] == flat && increase[i + 1] > flat && increase[i + 2] > flat && increase[i + 3] > flat) begin
          covered = 1;
          note($sformatf("frame %0d: %0d to %0d gap beats end the capture 0 to 3 cycles after the pass", frame,
                         first_count + i, first_count + i + 3));
        end
      increase.delete();
    end
    if (covered == 0) fail("no sweep moved a capture end across the end of a correlation pass");
    check_final_registers(run);
  endtask

  // smp_valid gaps, frame markers inside windows, random ready patterns
  task automatic test_gaps();
    watchdog_cycles = 150000;
    power_up();
    note("random gaps, markers on gap beats and inside the first frame");
    equalizer_gap_percent = 20;
    equalizer_invalid_markers = 1;
    equalizer_delayed_start = 1;
    equalizer_inner_markers = 1;
    disp_ready_mode = ReadyRandom;
    res_ready_mode = ReadyRandom;
    bready_mode = ReadyRandom;
    rready_mode = ReadyRandom;
    run_case(0);
    note("sparse gaps with frames back to back after the transfer");
    equalizer_gap_percent = 3;
    equalizer_delayed_start = 0;
    equalizer_inner_markers = 0;
    disp_ready_mode = ReadyFirstLow;
    res_ready_mode = ReadyFirstLow;
    run_case(0);
  endtask

  // Runs of whole cases, one after the other
  task automatic test_cases(int count, int limit);
    watchdog_cycles = limit;
    power_up();
    for (int slot = 0; slot < count; slot++) run_case(slot);
  endtask

  // One hypothesis, twice, with the candidates cleared at the second start
  task automatic test_single();
    run_t run;
    watchdog_cycles = 40000;
    disp_ready_mode = ReadyRandom;
    res_ready_mode = ReadyFirstLow;
    power_up();
    run_case(0);
    note("second run, candidates cleared at its start");
    run = case_run(0);
    request_start(run);
    wait_hypotheses(1, 12000);
    check_candidates_so_far(run);
    wait_runs(2, run_timeout(run));
    finish_run(run);
  endtask

  // All 256 hypotheses, with a candidate snapshot every 32
  task automatic test_full_count();
    run_t run;
    watchdog_cycles = 1200000;
    power_up();
    run = case_run(0);
    program_run(run);
    request_start(run);
    for (int h = 32; h <= int'(run.hyp_last) + 1; h += 32) begin
      wait_hypotheses(h, 12000 * 32);
      wait_until_cycle(transfer_edge[h - 1] + 300);
      if (runs_done == 0) check_candidates_so_far(run);
    end
    wait_runs(1, run_timeout(run));
    finish_run(run);
    note($sformatf("largest hypothesis %0d cycles", max_hyp_cycles));
  endtask

  initial begin : main
    string test;
    string cases [$];
    @(drive_point);
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test");
      finish_bench();
      @(drive_point);
    end
    note($sformatf("test %s, core period %0d ps", test, period_ps));

    // Load the cases of the test into slots 0 and up
    case (test)
      "workload": cases = '{"workload"};
      "resets": cases = '{"back_to_back", "single", "gaps"};
      "protocol": cases = '{"single", "ties"};
      "back_to_back": cases = '{"back_to_back"};
      "overwrite": cases = '{"overwrite"};
      "degenerate": cases = '{"zero", "fullscale", "ramp_low", "ramp_high"};
      "gaps": cases = '{"gaps"};
      "pass_gaps": cases = '{"single"};
      "ties": cases = '{"ties", "ties"};
      "single": cases = '{"single"};
      "full_count": cases = '{"full_count"};
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_bench();
        @(drive_point);
      end
    endcase
    foreach (cases[i]) load_case(i, cases[i]);

    case (test)
      "workload": test_workload();
      "resets": test_resets();
      "protocol": test_protocol();
      "pass_gaps": test_pass_gaps();
      "gaps": test_gaps();
      "back_to_back": begin
        disp_ready_mode = ReadyFirstLow;
        test_cases(cases.size(), 40000);
      end
      "overwrite": begin
        res_ready_mode = ReadyFirstLow;
        test_cases(cases.size(), 40000);
      end
      "degenerate": test_cases(cases.size(), 120000);
      "ties": begin
        disp_ready_mode = ReadyRandom;
        res_ready_mode = ReadyRandom;
        bready_mode = ReadyFirstLow;
        rready_mode = ReadyFirstLow;
        test_cases(cases.size(), 120000);
      end
      "single": test_single();
      "full_count": test_full_count();
      default: ;
    endcase
    wait_cycles(20);
    finish_bench();
  end

endmodule
