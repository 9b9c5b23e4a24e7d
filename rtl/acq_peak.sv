// Metric and peak search

module acq_peak #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          clock_enable,

  input  logic                          final_valid,
  input  logic [10:0]                   final_offset,
  input  logic                          final_last,
  input  logic [LANES-1:0][21:0]        final_s_re,
  input  logic [LANES-1:0][21:0]        final_s_im,
  input  logic [LANES-1:0][19:0]        final_s_r,

  output logic                          peak_valid,
  output logic [10:0]                   peak_offset,
  output logic [15:0]                   peak_left,
  output logic [15:0]                   peak_metric,
  output logic [15:0]                   peak_right,
  output logic [21:0]                   peak_s_re,
  output logic [21:0]                   peak_s_im
);

  localparam int LANE_BITS = (LANES > 2) ? $clog2(LANES) : 1;
  localparam logic [10:0] LAST_PEAK = 11'd2015;

  // Group control along the metric pipeline
  logic [5:1]        valid_stage;
  logic [5:1]        last_stage;
  logic [5:1][10:0]  offset_stage;
  logic              valid_5;
  logic              last_5;
  logic [10:0]       offset_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[4:1], final_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      last_stage[1] <= final_last;
      offset_stage[1] <= final_offset;
    end
    for (int n = 2; n <= 5; n++) begin
      if (valid_stage[n - 1]) begin
        last_stage[n] <= last_stage[n - 1];
        offset_stage[n] <= offset_stage[n - 1];
      end
    end
  end

  assign valid_5 = valid_stage[5];
  assign last_5 = last_stage[5];
  assign offset_5 = offset_stage[5];

  // Metric of each lane, with S_re and S_im carried alongside
  logic [LANES-1:0][15:0]      metric_5;
  logic [LANES-1:0][21:0]      s_re_5;
  logic [LANES-1:0][21:0]      s_im_5;

  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [21:0] s_re;
    logic [21:0] s_im;
    logic [19:0] s_r;

    assign s_re = final_s_re[k];
    assign s_im = final_s_im[k];
    assign s_r = final_s_r[k];

    // Stage 1: partial squares and L(S_r)
    // Each square is split at bit 11 into three 11-bit products, because a full 22-bit square and its
    // carry-propagate add do not fit one cycle at the slow corner.
    logic [20:0] re_high_1;
    logic [21:0] re_cross_1;
    logic [21:0] re_low_1;
    logic [20:0] im_high_1;
    logic [21:0] im_cross_1;
    logic [21:0] im_low_1;
    logic        zero_1;
    logic [13:0] log_r_1;
    logic [21:0] s_re_1;
    logic [21:0] s_im_1;
    logic [4:0]  r_zeros;
    logic [13:0] log_r;

    always_comb begin
      r_zeros = 5'd19;
      for (int b = 0; b < 20; b++) begin
        if (s_r[b]) begin
          r_zeros = 5'(19 - b);
        end
      end
      log_r = {5'(5'd19 - r_zeros), 9'((s_r << r_zeros) >> 10)};
    end

    always_ff @(posedge clk) begin
      if (final_valid) begin
        re_high_1 <= 21'($signed(s_re[21:11]) * $signed(s_re[21:11]));
        re_cross_1 <= 22'($signed(s_re[21:11]) * $signed({1'b0, s_re[10:0]}));
        re_low_1 <= s_re[10:0] * s_re[10:0];
        im_high_1 <= 21'($signed(s_im[21:11]) * $signed(s_im[21:11]));
        im_cross_1 <= 22'($signed(s_im[21:11]) * $signed({1'b0, s_im[10:0]}));
        im_low_1 <= s_im[10:0] * s_im[10:0];
        zero_1 <= (s_r == 20'd0) | ((s_re == 22'd0) & (s_im == 22'd0));
        log_r_1 <= log_r;
        s_re_1 <= s_re;
        s_im_1 <= s_im;
      end
    end

    // Stage 2: reduce the four terms of S_re^2 + S_im^2 to two
    logic [43:0] power_sum_2;
    logic [43:0] power_carry_2;
    logic        zero_2;
    logic [13:0] log_r_2;
    logic [21:0] s_re_2;
    logic [21:0] s_im_2;
    logic [43:0] re_square;
    logic [43:0] im_square;
    logic [43:0] re_cross;
    logic [43:0] im_cross;
    logic [43:0] sum_1;
    logic [43:0] carry_1;

    always_comb begin
      re_square = {1'b0, re_high_1, re_low_1};
      im_square = {1'b0, im_high_1, im_low_1};
      re_cross = 44'($signed(re_cross_1)) << 12;
      im_cross = 44'($signed(im_cross_1)) << 12;
      sum_1 = re_square ^ im_square ^ re_cross;
      carry_1 = ((re_square & im_square) | (re_square & re_cross) | (im_square & re_cross)) << 1;
    end

    always_ff @(posedge clk) begin
      if (valid_stage[1]) begin
        power_sum_2 <= sum_1 ^ carry_1 ^ im_cross;
        power_carry_2 <= ((sum_1 & carry_1) | (sum_1 & im_cross) | (carry_1 & im_cross)) << 1;
        zero_2 <= zero_1;
        log_r_2 <= log_r_1;
        s_re_2 <= s_re_1;
        s_im_2 <= s_im_1;
      end
    end

    // Stage 3: power
    logic [43:0] power_3;
    logic        zero_3;
    logic [13:0] log_r_3;
    logic [21:0] s_re_3;
    logic [21:0] s_im_3;

    always_ff @(posedge clk) begin
      if (valid_stage[2]) begin
        power_3 <= power_sum_2 + power_carry_2;
        zero_3 <= zero_2;
        log_r_3 <= log_r_2;
        s_re_3 <= s_re_2;
        s_im_3 <= s_im_2;
      end
    end

    // Stage 4: L(power)
    logic [14:0] log_power_4;
    logic        zero_4;
    logic [13:0] log_r_4;
    logic [21:0] s_re_4;
    logic [21:0] s_im_4;
    logic [5:0]  power_zeros;
    logic [14:0] log_power;

    always_comb begin
      power_zeros = 6'd43;
      for (int b = 0; b < 44; b++) begin
        if (power_3[b]) begin
          power_zeros = 6'(43 - b);
        end
      end
      log_power = {6'(6'd43 - power_zeros), 9'((power_3 << power_zeros) >> 34)};
    end

    always_ff @(posedge clk) begin
      if (valid_stage[3]) begin
        log_power_4 <= log_power;
        zero_4 <= zero_3;
        log_r_4 <= log_r_3;
        s_re_4 <= s_re_3;
        s_im_4 <= s_im_3;
      end
    end

    // Stage 5: metric
    always_ff @(posedge clk) begin
      if (valid_stage[4]) begin
        if (zero_4) begin
          metric_5[k] <= 16'h8000;
        end else begin
          metric_5[k] <= {1'b0, log_power_4} - {1'b0, log_r_4, 1'b0};
        end
        s_re_5[k] <= s_re_4;
        s_im_5[k] <= s_im_4;
      end
    end
  end

  // Best offset of each lane
  logic [LANES-1:0]            best_have;
  logic [LANES-1:0][15:0]      best_metric;
  logic [LANES-1:0][15:0]      best_left;
  logic [LANES-1:0][15:0]      best_right;
  logic [LANES-1:0][10:0]      best_offset;
  logic [LANES-1:0][21:0]      best_s_re;
  logic [LANES-1:0][21:0]      best_s_im;
  logic                        right_pending;
  logic [15:0]                 previous_metric;

  logic                        fresh;
  logic [LANES-1:0]            lane_update;
  logic [LANES-1:0][10:0]      lane_offset;
  logic [LANES-1:0][15:0]      lane_left;
  logic [LANES-1:0][15:0]      lane_right;

  assign fresh = (offset_5 == 11'd0);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_offset[k] = offset_5 + 11'(k);
      lane_update[k] = valid_5 & (lane_offset[k] != 11'd0) & (lane_offset[k] <= LAST_PEAK)
                       & (~best_have[k] | fresh | ($signed(metric_5[k]) > $signed(best_metric[k])));
      if (k == 0) begin
        lane_left[k] = previous_metric;
      end else begin
        lane_left[k] = metric_5[(k + LANES - 1) % LANES];
      end
      lane_right[k] = metric_5[(k + 1) % LANES];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_have <= '0;
      right_pending <= 1'b0;
    end else if (valid_5) begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_update[k]) begin
          best_have[k] <= 1'b1;
        end else if (fresh) begin
          best_have[k] <= 1'b0;
        end
      end
      right_pending <= lane_update[LANES-1];
    end
  end

  // Record the winner of each lane. The last lane takes its right neighbour from the next group.
  always_ff @(posedge clk) begin
    if (valid_5) begin
      previous_metric <= metric_5[LANES-1];
      for (int k = 0; k < LANES; k++) begin
        if (lane_update[k]) begin
          best_metric[k] <= metric_5[k];
          best_left[k] <= lane_left[k];
          best_right[k] <= lane_right[k];
          best_offset[k] <= lane_offset[k];
          best_s_re[k] <= s_re_5[k];
          best_s_im[k] <= s_im_5[k];
        end
      end
      if (right_pending && !lane_update[LANES-1]) begin
        best_right[LANES-1] <= metric_5[0];
      end
    end
  end

  // Reduce the lanes after the last group, lowest offset first on equal metrics
  logic                        reducing;
  logic [LANE_BITS-1:0]        reduce_lane;
  logic                        reduce_wins;
  logic                        reduce_end;

  always_comb begin
    reduce_wins = best_have[reduce_lane]
                  & (($signed(best_metric[reduce_lane]) > $signed(peak_metric))
                     | ((best_metric[reduce_lane] == peak_metric) & (best_offset[reduce_lane] < peak_offset)));
    reduce_end = reducing & (32'(reduce_lane) == LANES - 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reducing <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= reduce_end;
      if (valid_5 && last_5) begin
        reducing <= 1'b1;
      end else if (reduce_end) begin
        reducing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_5 && last_5) begin
      reduce_lane <= LANE_BITS'(1);
    end else if (reducing) begin
      reduce_lane <= reduce_lane + LANE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_5 && last_5) begin
      peak_offset <= best_offset[0];
      peak_left <= best_left[0];
      peak_metric <= best_metric[0];
      peak_right <= best_right[0];
      peak_s_re <= best_s_re[0];
      peak_s_im <= best_s_im[0];
    end else if (reducing && reduce_wins) begin
      peak_offset <= best_offset[reduce_lane];
      peak_left <= best_left[reduce_lane];
      peak_metric <= best_metric[reduce_lane];
      peak_right <= best_right[reduce_lane];
      peak_s_re <= best_s_re[reduce_lane];
      peak_s_im <= best_s_im[reduce_lane];
    end
  end

  assign clock_enable = final_valid | (|valid_stage) | reducing | peak_valid;

endmodule
