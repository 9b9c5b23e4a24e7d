// Peak and refine unit bench

module acq_peak_tb #(
  parameter int LANES = 4
);

  localparam int OFFSETS = 2048;
  localparam int MAX_CASES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gated_clk;

  logic                    final_valid = 1'b0;
  logic [10:0]             final_offset;
  logic                    final_last;
  logic [LANES-1:0][21:0]  final_s_re;
  logic [LANES-1:0][21:0]  final_s_im;
  logic [LANES-1:0][19:0]  final_s_r;

  logic        peak_enable;
  logic        refine_enable;
  logic        peak_valid;
  logic [10:0] peak_offset;
  logic [15:0] peak_left;
  logic [15:0] peak_metric;
  logic [15:0] peak_right;
  logic [21:0] peak_s_re;
  logic [21:0] peak_s_im;
  logic        cand_valid;
  logic [16:0] cand_timing;
  logic [15:0] cand_freq;
  logic [15:0] cand_metric;

  always #0.4445 clk = ~clk;

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (peak_enable | refine_enable | ~rst_n),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  acq_peak #(.LANES(LANES)) u_peak (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clock_enable (peak_enable),
    .final_valid  (final_valid),
    .final_offset (final_offset),
    .final_last   (final_last),
    .final_s_re   (final_s_re),
    .final_s_im   (final_s_im),
    .final_s_r    (final_s_r),
    .peak_valid   (peak_valid),
    .peak_offset  (peak_offset),
    .peak_left    (peak_left),
    .peak_metric  (peak_metric),
    .peak_right   (peak_right),
    .peak_s_re    (peak_s_re),
    .peak_s_im    (peak_s_im)
  );

  acq_refine u_refine (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .clock_enable (refine_enable),
    .peak_valid   (peak_valid),
    .peak_offset  (peak_offset),
    .peak_left    (peak_left),
    .peak_metric  (peak_metric),
    .peak_right   (peak_right),
    .peak_s_re    (peak_s_re),
    .peak_s_im    (peak_s_im),
    .cand_valid   (cand_valid),
    .cand_timing  (cand_timing),
    .cand_freq    (cand_freq),
    .cand_metric  (cand_metric)
  );

  logic [63:0] stream [MAX_CASES * OFFSETS];
  logic [10:0] expect_peak [MAX_CASES];
  logic [15:0] expect_left [MAX_CASES];
  logic [15:0] expect_metric [MAX_CASES];
  logic [15:0] expect_right [MAX_CASES];
  logic [16:0] expect_timing [MAX_CASES];
  logic [15:0] expect_freq [MAX_CASES];

  int cases;
  int errors = 0;
  int last_cycle;
  int cycle = 0;
  int latency_max = 0;
  int case_index;
  logic peak_seen;
  logic candidate_seen;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Read the case files
  task automatic load_cases(string folder);
    int fd;
    int code;
    int peak;
    int left;
    int metric;
    int right;
    int timing;
    int freq;
    fd = $fopen({folder, "/peak_count.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "missing %s/peak_count.txt", folder);
    end
    code = $fscanf(fd, "%d", cases);
    $fclose(fd);
    if (code != 1 || cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "bad case count");
    end
    $readmemh({folder, "/peak_stream.hex"}, stream);
    fd = $fopen({folder, "/peak_expect.hex"}, "r");
    if (fd == 0) begin
      $fatal(1, "missing %s/peak_expect.hex", folder);
    end
    for (int i = 0; i < cases; i++) begin
      code = $fscanf(fd, "%h %h %h %h %h %h", peak, left, metric, right, timing, freq);
      if (code != 6) begin
        $fatal(1, "unparsed line %0d of peak_expect.hex", i + 1);
      end
      expect_peak[i] = 11'(peak);
      expect_left[i] = 16'(left);
      expect_metric[i] = 16'(metric);
      expect_right[i] = 16'(right);
      expect_timing[i] = 17'(timing);
      expect_freq[i] = 16'(freq);
    end
    $fclose(fd);
  endtask

  // Check the peak and the candidate of the running case
  always @(posedge clk) begin
    if (final_valid && final_last) begin
      last_cycle <= cycle;
    end
    if (peak_valid) begin
      peak_seen <= 1'b1;
      if (peak_offset != expect_peak[case_index] || peak_left != expect_left[case_index]
          || peak_metric != expect_metric[case_index] || peak_right != expect_right[case_index]) begin
        $display("FAIL case %0d peak %0d (%0d %0d %0d), expected %0d (%0d %0d %0d)", case_index,
                 peak_offset, $signed(peak_left), $signed(peak_metric), $signed(peak_right),
                 expect_peak[case_index], $signed(expect_left[case_index]),
                 $signed(expect_metric[case_index]), $signed(expect_right[case_index]));
        errors++;
      end
    end
    if (cand_valid) begin
      candidate_seen <= 1'b1;
      if (!peak_seen) begin
        $display("FAIL case %0d candidate without peak", case_index);
        errors++;
      end
      if (cycle - last_cycle > latency_max) begin
        latency_max = cycle - last_cycle;
      end
      if (cand_timing != expect_timing[case_index] || cand_freq != expect_freq[case_index]
          || cand_metric != expect_metric[case_index]) begin
        $display("FAIL case %0d candidate timing %0d freq %0d metric %0d, expected %0d %0d %0d", case_index,
                 cand_timing, $signed(cand_freq), $signed(cand_metric), expect_timing[case_index],
                 $signed(expect_freq[case_index]), $signed(expect_metric[case_index]));
        errors++;
      end else begin
        $display("case %0d passed: timing %0d freq %0d metric %0d", case_index, cand_timing,
                 $signed(cand_freq), $signed(cand_metric));
      end
    end
  end

  // Stream the final sums of one case, with random gaps when asked.
  // Drive on the falling edge because Verilator lets a process resumed at the rising edge race the flops
  int seed = 11;

  task automatic stream_case(int c, int gaps);
    for (int g = 0; g < OFFSETS / LANES; g++) begin
      while (gaps != 0 && ($urandom(seed) % 4) == 0) begin
        seed++;
        final_valid = 1'b0;
        @(negedge clk);
      end
      seed++;
      final_valid = 1'b1;
      final_offset = 11'(g * LANES);
      final_last = (g == OFFSETS / LANES - 1);
      for (int k = 0; k < LANES; k++) begin
        final_s_re[k] = stream[c * OFFSETS + g * LANES + k][21:0];
        final_s_im[k] = stream[c * OFFSETS + g * LANES + k][43:22];
        final_s_r[k] = stream[c * OFFSETS + g * LANES + k][63:44];
      end
      @(negedge clk);
    end
    final_valid = 1'b0;
    final_offset = 'x;
    final_s_re = 'x;
    final_s_im = 'x;
    final_s_r = 'x;
  endtask

  // Stream every case, every second one with random gaps
  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "no +cases=FOLDER");
    end
    load_cases(folder);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int c = 0; c < cases; c++) begin
      case_index = c;
      peak_seen = 1'b0;
      stream_case(c, c % 2);
      repeat (80) @(negedge clk);
      if (peak_seen !== 1'b1 || u_refine.busy !== 1'b0) begin
        $display("FAIL case %0d no result", c);
        errors++;
      end
      if (peak_enable || refine_enable) begin
        $display("FAIL case %0d clock enable still high at idle", c);
        errors++;
      end
    end

    // Reset for one cycle while the lanes are reduced after the last group. Neither a peak nor a
    // candidate may follow, since the reset aborts the hypothesis.
    $display("reset during the lane reduction");
    case_index = 0;
    stream_case(0, 0);
    wait (u_peak.reducing === 1'b1);
    @(negedge clk);
    peak_seen = 1'b0;
    candidate_seen = 1'b0;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (80) @(negedge clk);
    if (peak_seen !== 1'b0 || candidate_seen !== 1'b0) begin
      $display("FAIL peak or candidate after a reset in the reduction");
      errors++;
    end

    $display("cases %0d, final_last to cand_valid %0d cycles", cases, latency_max);
    if (errors == 0) begin
      $display("UNIT PASS acq_peak");
    end else begin
      $display("UNIT FAIL acq_peak: %0d errors", errors);
    end
    $finish;
  end

endmodule
