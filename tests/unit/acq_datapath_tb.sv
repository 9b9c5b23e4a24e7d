// Datapath unit bench

module unit_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  logic open_q;

  always_latch begin
    if (!clk)
      open_q = enable;
  end

  assign gated_clk = clk & open_q;

endmodule

module acq_datapath_tb #(
  parameter int LANES = 4
);

  localparam int OFFSETS = 2048;
  localparam int GROUPS = OFFSETS / LANES;

  logic                   core_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   capture_arm = 1'b0;
  logic                   capture_buffer = 1'b0;
  logic [255:0]           smp_data = '0;
  logic                   smp_valid = 1'b0;
  logic                   smp_frame = 1'b0;
  logic                   capture_done;
  logic                   pass_start = 1'b0;
  logic                   pass_buffer = 1'b0;
  logic                   pass_first = 1'b0;
  logic                   pass_last = 1'b0;
  logic                   pass_done;
  logic                   final_valid;
  logic [10:0]            final_offset;
  logic                   final_last;
  logic [LANES-1:0][21:0] final_s_re;
  logic [LANES-1:0][21:0] final_s_im;
  logic [LANES-1:0][19:0] final_s_r;

  logic                   capture_clk;
  logic                   correlator_clk;
  logic                   metric_clk;
  logic                   capture_enable;
  logic                   correlator_enable;
  logic                   metric_enable;
  logic                   write_enable;
  logic                   write_buffer;
  logic [7:0]             write_address;
  logic [255:0]           write_data;
  logic                   read_enable;
  logic                   read_zero;
  logic                   read_buffer;
  logic                   read_half;
  logic [7:0]             read_address;
  logic [127:0]           read_data;
  logic                   group_valid;
  logic [10:0]            group_offset;
  logic                   group_pass_first;
  logic                   group_pass_last;
  logic [LANES-1:0][21:0] lane_p_re;
  logic [LANES-1:0][21:0] lane_p_im;
  logic [LANES-1:0][20:0] lane_r;

  always #0.4445 core_clk = !core_clk;

  // Units with their clock gates
  unit_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (capture_enable | !rst_n),
    .gated_clk (capture_clk)
  );

  unit_clock_gate u_correlator_gate (
    .clk       (core_clk),
    .enable    (correlator_enable | !rst_n),
    .gated_clk (correlator_clk)
  );

  unit_clock_gate u_metric_gate (
    .clk       (core_clk),
    .enable    (metric_enable | !rst_n),
    .gated_clk (metric_clk)
  );

  acq_capture u_capture (
    .clk            (capture_clk),
    .rst_n          (rst_n),
    .capture_arm    (capture_arm),
    .capture_buffer (capture_buffer),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_frame      (smp_frame),
    .capture_done   (capture_done),
    .clock_enable   (capture_enable),
    .write_enable   (write_enable),
    .write_buffer   (write_buffer),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  acq_sample_store u_sample_store (
    .clk           (correlator_clk),
    .sram_clk      (core_clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_buffer  (write_buffer),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_zero     (read_zero),
    .read_buffer   (read_buffer),
    .read_half     (read_half),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  acq_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk              (correlator_clk),
    .rst_n            (rst_n),
    .pass_start       (pass_start),
    .pass_buffer      (pass_buffer),
    .pass_first       (pass_first),
    .pass_last        (pass_last),
    .pass_done        (pass_done),
    .clock_enable     (correlator_enable),
    .read_enable      (read_enable),
    .read_zero        (read_zero),
    .read_buffer      (read_buffer),
    .read_half        (read_half),
    .read_address     (read_address),
    .read_data        (read_data),
    .group_valid      (group_valid),
    .group_offset     (group_offset),
    .group_pass_first (group_pass_first),
    .group_pass_last  (group_pass_last),
    .lane_p_re        (lane_p_re),
    .lane_p_im        (lane_p_im),
    .lane_r           (lane_r)
  );

  acq_metric_store #(
    .LANES (LANES)
  ) u_metric_store (
    .clk              (metric_clk),
    .sram_clk         (core_clk),
    .rst_n            (rst_n),
    .group_valid      (group_valid),
    .group_offset     (group_offset),
    .group_pass_first (group_pass_first),
    .group_pass_last  (group_pass_last),
    .lane_p_re        (lane_p_re),
    .lane_p_im        (lane_p_im),
    .lane_r           (lane_r),
    .final_valid      (final_valid),
    .final_offset     (final_offset),
    .final_last       (final_last),
    .final_s_re       (final_s_re),
    .final_s_im       (final_s_im),
    .final_s_r        (final_s_r),
    .clock_enable     (metric_enable)
  );

  // Windows and expectations
  logic [31:0] windows [4][OFFSETS];
  int          pass_p_re [4][OFFSETS];
  int          pass_p_im [4][OFFSETS];
  int          pass_r [4][OFFSETS];
  int          sum_re [OFFSETS];
  int          sum_im [OFFSETS];
  int          sum_r [OFFSETS];
  int          errors = 0;
  int          checked_groups = 0;
  int          checked_finals = 0;
  int          pass_windows [$];
  int          current_window = -1;
  bit          captured [4];
  bit          released [4];
  int          gaps [4];

  function automatic int part(input logic [31:0] sample, input int index);
    return int'(signed'(sample[8*index +: 8]));
  endfunction

  function automatic logic [31:0] sample_at(input int window, input int n);
    return (n < OFFSETS) ? windows[window][n] : 32'd0;
  endfunction

  // Compute P and R of one window by direct sums
  task automatic expect_window(input int window);
    int c_re [OFFSETS + 16];
    int c_im [OFFSETS + 16];
    int e [OFFSETS + 16];
    for (int n = 0; n < OFFSETS + 16; n++) begin
      logic [31:0] early = sample_at(window, n);
      logic [31:0] late = sample_at(window, n + 16);
      c_re[n] = 0;
      c_im[n] = 0;
      e[n] = 0;
      for (int pol = 0; pol < 2; pol++) begin
        c_re[n] += part(early, 2 * pol) * part(late, 2 * pol) + part(early, 2 * pol + 1) * part(late, 2 * pol + 1);
        c_im[n] += part(early, 2 * pol) * part(late, 2 * pol + 1) - part(early, 2 * pol + 1) * part(late, 2 * pol);
        e[n] += part(late, 2 * pol) * part(late, 2 * pol) + part(late, 2 * pol + 1) * part(late, 2 * pol + 1);
      end
    end
    for (int d = 0; d < OFFSETS; d++) begin
      pass_p_re[window][d] = 0;
      pass_p_im[window][d] = 0;
      pass_r[window][d] = 0;
      for (int n = d; n < d + 16; n++) begin
        pass_p_re[window][d] += c_re[n];
        pass_p_im[window][d] += c_im[n];
        pass_r[window][d] += e[n];
      end
    end
  endtask

  function automatic int clamp(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // Accumulate the four windows of a hypothesis
  task automatic expect_hypothesis();
    for (int window = 0; window < 4; window++)
      expect_window(window);
    for (int d = 0; d < OFFSETS; d++) begin
      sum_re[d] = 0;
      sum_im[d] = 0;
      sum_r[d] = 0;
      for (int window = 0; window < 4; window++) begin
        sum_re[d] = clamp(sum_re[d] + (pass_p_re[window][d] >>> 1), -(1 << 21), (1 << 21) - 1);
        sum_im[d] = clamp(sum_im[d] + (pass_p_im[window][d] >>> 1), -(1 << 21), (1 << 21) - 1);
        sum_r[d] = clamp(sum_r[d] + (pass_r[window][d] >>> 2), 0, (1 << 20) - 1);
      end
    end
  endtask

  // Drive one window onto the sample bus with gaps and stray frame markers
  task automatic capture(input int window, input bit buffer);
    int beat = 0;
    @(negedge core_clk);
    smp_valid = 1'b1;
    smp_frame = 1'b1;
    smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    @(negedge core_clk);
    capture_arm = 1'b1;
    capture_buffer = buffer;
    smp_frame = 1'b0;
    @(negedge core_clk);
    capture_arm = 1'b0;
    smp_valid = 1'b0;
    smp_frame = 1'b1;
    repeat ($urandom_range(0, 3)) @(negedge core_clk);
    while (beat < 256) begin
      if (beat > 0 && $urandom_range(0, 7) == 0) begin
        smp_valid = 1'b0;
        smp_frame = 1'($urandom_range(0, 1));
        smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end else begin
        smp_valid = 1'b1;
        smp_frame = (beat == 0) || ($urandom_range(0, 15) == 0);
        for (int k = 0; k < 8; k++)
          smp_data[32 * k +: 32] = windows[window][8 * beat + k];
        beat++;
      end
      @(negedge core_clk);
    end
    smp_valid = 1'($urandom_range(0, 1));
    smp_frame = 1'($urandom_range(0, 1));
    smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    while (!capture_done)
      @(negedge core_clk);
  endtask

  // Run the four captures and passes of a hypothesis, as the sequencer orders them
  task automatic run_hypothesis();
    int target = checked_finals + GROUPS;
    captured = '{default: 1'b0};
    released = '{default: 1'b0};
    fork
      begin
        for (int k = 0; k < 4; k++) begin
          if (k >= 2)
            wait (released[k - 2]);
          capture(k, 1'(k % 2));
          captured[k] = 1'b1;
        end
      end
      begin
        for (int k = 0; k < 4; k++) begin
          wait (captured[k]);
          @(negedge core_clk);
          pass_start = 1'b1;
          pass_buffer = 1'(k % 2);
          pass_first = (k == 0);
          pass_last = (k == 3);
          pass_windows.push_back(k);
          @(negedge core_clk);
          pass_start = 1'b0;
          while (!pass_done)
            @(negedge core_clk);
          released[k] = 1'b1;
          repeat (gaps[k]) @(negedge core_clk);
        end
      end
    join
    while (checked_finals < target || correlator_enable || metric_enable)
      @(negedge core_clk);
  endtask

  // Check the lane sums two cycles after each group is announced
  logic        group_seen [2];
  logic [10:0] group_seen_offset [2];

  always @(posedge core_clk) begin
    group_seen[1] <= group_seen[0];
    group_seen_offset[1] <= group_seen_offset[0];
    group_seen[0] <= group_valid;
    group_seen_offset[0] <= group_offset;
    if (rst_n && group_seen[1]) begin
      if (group_seen_offset[1] == 11'd0)
        current_window = pass_windows.pop_front();
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int d = int'(group_seen_offset[1]) + lane;
        if (lane_p_re[lane] != 22'(pass_p_re[current_window][d]) || lane_p_im[lane] != 22'(pass_p_im[current_window][d])
            || lane_r[lane] != 21'(pass_r[current_window][d])) begin
          if (errors < 10)
            $display("ERROR lane sum at d=%0d window %0d: got %h %h %h, expected %h %h %h", d, current_window,
                     lane_p_re[lane], lane_p_im[lane], lane_r[lane], 22'(pass_p_re[current_window][d]),
                     22'(pass_p_im[current_window][d]), 21'(pass_r[current_window][d]));
          errors++;
        end
      end
      checked_groups++;
    end
  end

  // Check the final stream
  int expected_offset = 0;

  always @(posedge core_clk) begin
    if (rst_n && final_valid) begin
      if (int'(final_offset) != expected_offset) begin
        $display("ERROR final offset %0d, expected %0d", final_offset, expected_offset);
        errors++;
      end
      if (final_last != (expected_offset == OFFSETS - LANES)) begin
        $display("ERROR final_last %b at offset %0d", final_last, final_offset);
        errors++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int d = int'(final_offset) + lane;
        if (final_s_re[lane] != 22'(sum_re[d]) || final_s_im[lane] != 22'(sum_im[d]) || final_s_r[lane] != 20'(sum_r[d])) begin
          if (errors < 10)
            $display("ERROR final sum at d=%0d: got %h %h %h, expected %h %h %h", d, final_s_re[lane], final_s_im[lane],
                     final_s_r[lane], 22'(sum_re[d]), 22'(sum_im[d]), 20'(sum_r[d]));
          errors++;
        end
      end
      expected_offset = (expected_offset + LANES) % OFFSETS;
      checked_finals++;
    end
  end

  // Measure pipeline latencies
  int cycle = 0;
  int last_start = 0;
  int last_read = 0;
  int first_final = -1;
  int first_start = 0;
  int first_group = -1;
  int done_after_read = -1;
  bit last_pass_seen = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (pass_start && pass_first && first_group < 0)
      first_start <= cycle;
    if (group_valid && first_group < 0)
      first_group <= cycle - first_start;
    if (pass_start && pass_last) begin
      last_start <= cycle;
      last_pass_seen <= 1'b1;
    end
    if (read_enable)
      last_read <= cycle;
    if (pass_done && done_after_read < 0)
      done_after_read <= cycle - last_read;
    if (final_valid && last_pass_seen && first_final < 0)
      first_final <= cycle - last_start;
  end

  function automatic logic [31:0] random_sample(input int scale);
    logic [31:0] value;
    for (int index = 0; index < 4; index++)
      value[8 * index +: 8] = 8'($urandom_range(0, 2 * scale) - scale);
    return value;
  endfunction

  initial begin
    int hypothesis_errors;
    void'($urandom(LANES));
    $display("datapath bench, LANES = %0d", LANES);
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;

    // Random windows with a repeated preamble, gaps 0 to 3
    for (int window = 0; window < 4; window++) begin
      for (int n = 0; n < OFFSETS; n++)
        windows[window][n] = random_sample(128);
      for (int n = 0; n < 64; n++)
        windows[window][300 + 100 * window + n + 16] = windows[window][300 + 100 * window + n];
    end
    gaps = '{0, 1, 2, 3};
    $display("hypothesis 1: random windows, pass gaps 0 1 2 3");
    expect_hypothesis();
    hypothesis_errors = errors;
    run_hypothesis();
    $display("  %0d groups and %0d finals checked, %0d errors", checked_groups, checked_finals, errors - hypothesis_errors);

    // Same buffers again, written over, with other gaps
    for (int window = 0; window < 4; window++)
      for (int n = 0; n < OFFSETS; n++)
        windows[window][n] = random_sample(40 + 20 * window);
    gaps = '{3, 0, 2, 1};
    $display("hypothesis 2: random windows of smaller amplitude, pass gaps 3 0 2 1");
    expect_hypothesis();
    hypothesis_errors = errors;
    run_hypothesis();
    $display("  %0d groups and %0d finals checked, %0d errors", checked_groups, checked_finals, errors - hypothesis_errors);

    // Full scale saturates S_re and S_r in the fourth pass
    for (int window = 0; window < 4; window++)
      for (int n = 0; n < OFFSETS; n++)
        windows[window][n] = 32'h80808080;
    gaps = '{1, 1, 0, 0};
    $display("hypothesis 3: full scale, saturation");
    expect_hypothesis();
    if (sum_re[0] != (1 << 21) - 1 || sum_r[0] != (1 << 20) - 1) begin
      $display("ERROR full-scale expectation does not saturate");
      errors++;
    end
    hypothesis_errors = errors;
    run_hypothesis();
    $display("  %0d groups and %0d finals checked, %0d errors", checked_groups, checked_finals, errors - hypothesis_errors);

    $display("latency from the first pass_start, idle correlator, to its first group_valid: %0d cycles", first_group);
    $display("latency from the last pass_start to its first final_valid: %0d cycles", first_final);
    $display("latency from the last sample read to pass_done: %0d cycles", done_after_read);
    if (checked_finals != 3 * GROUPS || checked_groups != 12 * GROUPS) begin
      $display("ERROR %0d groups and %0d finals checked, expected %0d and %0d", checked_groups, checked_finals,
               12 * GROUPS, 3 * GROUPS);
      errors++;
    end
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
