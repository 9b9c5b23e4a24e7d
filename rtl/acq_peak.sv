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
  localparam int LAYERS = 9;
  localparam int EARLY_LAYERS = 4;
  localparam logic [263:0] POSITIONS = position_masks();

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

    // Stage 1: partial products of S_re^2 + S_im^2 and L(S_r)
    // The folded rows of both squares are interleaved, and the constants of their sign terms,
    // 2 * (2^22 - 2^43) modulo 2^44, add up to the single bit 2^23. The nine layers of full
    // adders that reduce the 45 rows to two are split four and five over stages 1 and 2,
    // because a multiplier with its final adder does not fit one cycle at the slow corner.
    logic        zero_1;
    logic [13:0] log_r_1;
    logic [21:0] s_re_1;
    logic [21:0] s_im_1;
    logic [13:0] log_r;

    assign log_r = 14'(logarithm(44'(s_r)));

    for (genvar layer = 0; layer <= EARLY_LAYERS; layer++) begin : g_early
      logic [43:0] rows [rows_left(layer)];

      if (layer == 0) begin : g_form
        for (genvar i = 0; i < 22; i++) begin : g_row
          assign rows[2*i] = square_row(s_re, i);
          assign rows[2*i+1] = square_row(s_im, i);
        end

        assign rows[44] = 44'(1) << 23;
      end else begin : g_reduce
        for (genvar j = 0; j < rows_left(layer - 1) / 3; j++) begin : g_add
          assign rows[2*j] = add_sum(g_early[layer-1].rows[3*j], g_early[layer-1].rows[3*j+1],
                                     g_early[layer-1].rows[3*j+2]);
          assign rows[2*j+1] = add_carry(g_early[layer-1].rows[3*j], g_early[layer-1].rows[3*j+1],
                                         g_early[layer-1].rows[3*j+2]);
        end

        for (genvar j = 0; j < rows_left(layer - 1) % 3; j++) begin : g_pass
          assign rows[2*(rows_left(layer-1)/3) + j] = g_early[layer-1].rows[rows_left(layer-1) / 3 * 3 + j];
        end
      end
    end

    for (genvar j = 0; j < rows_left(EARLY_LAYERS); j++) begin : g_rows_1
      logic [43:0] row;

      always_ff @(posedge clk) begin
        if (final_valid)
          row <= g_early[EARLY_LAYERS].rows[j];
      end
    end

    always_ff @(posedge clk) begin
      if (final_valid) begin
        zero_1 <= (s_r == 20'd0) | ((s_re == 22'd0) & (s_im == 22'd0));
        log_r_1 <= log_r;
        s_re_1 <= s_re;
        s_im_1 <= s_im;
      end
    end

    // Stage 2: reduce the rows to two
    logic [43:0] power_sum_2;
    logic [43:0] power_carry_2;
    logic        zero_2;
    logic [13:0] log_r_2;
    logic [21:0] s_re_2;
    logic [21:0] s_im_2;

    for (genvar layer = EARLY_LAYERS; layer <= LAYERS; layer++) begin : g_late
      logic [43:0] rows [rows_left(layer)];

      if (layer == EARLY_LAYERS) begin : g_held
        for (genvar j = 0; j < rows_left(layer); j++) begin : g_row
          assign rows[j] = g_rows_1[j].row;
        end
      end else begin : g_reduce
        for (genvar j = 0; j < rows_left(layer - 1) / 3; j++) begin : g_add
          assign rows[2*j] = add_sum(g_late[layer-1].rows[3*j], g_late[layer-1].rows[3*j+1],
                                     g_late[layer-1].rows[3*j+2]);
          assign rows[2*j+1] = add_carry(g_late[layer-1].rows[3*j], g_late[layer-1].rows[3*j+1],
                                         g_late[layer-1].rows[3*j+2]);
        end

        for (genvar j = 0; j < rows_left(layer - 1) % 3; j++) begin : g_pass
          assign rows[2*(rows_left(layer-1)/3) + j] = g_late[layer-1].rows[rows_left(layer-1) / 3 * 3 + j];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (valid_stage[1]) begin
        power_sum_2 <= g_late[LAYERS].rows[0];
        power_carry_2 <= g_late[LAYERS].rows[1];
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
    logic [14:0] log_power;

    assign log_power = logarithm(power_3);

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

  // L(value) as the position of the leading one and the nine bits below it.
  // The position comes from a prefix OR and OR reductions, because a priority loop maps to a
  // chain as long as the value.
  function automatic logic [14:0] logarithm(input logic [43:0] value);
    logic [43:0] above;
    logic [43:0] leading;
    logic [5:0]  exponent;
    logic [8:0]  fraction;
    above = value >> 1;
    for (int span = 1; span < 44; span *= 2)
      above = above | (above >> span);
    leading = value & ~above;
    for (int k = 0; k < 6; k++)
      exponent[k] = |(leading & POSITIONS[44*k +: 44]);
    fraction = 9'((value << (6'd43 - exponent)) >> 34);
    return {exponent, fraction};
  endfunction

  // Six masks of 44 bits, in which bit b of mask k is bit k of the number b
  function automatic logic [263:0] position_masks();
    logic [263:0] masks;
    for (int k = 0; k < 6; k++)
      for (int b = 0; b < 44; b++)
        masks[44*k + b] = 1'(b >> k);
    return masks;
  endfunction

  // Rows left after a number of layers of full adders, from 45 rows
  function automatic int rows_left(input int layers);
    int rows;
    rows = 45;
    for (int layer = 0; layer < layers; layer++)
      rows = 2 * (rows / 3) + rows % 3;
    return rows;
  endfunction

  // Partial product row i of a signed 22-bit square, with the symmetric terms folded
  function automatic logic [43:0] square_row(input logic [21:0] a, input int i);
    logic [21:0] pairs;
    pairs = {!(a[i] & a[21]), a[20:0] & {21{a[i]}}} & (22'h3fffff << (i + 1));
    return (44'(a[i]) << (2 * i)) | (44'(pairs) << (i + 1));
  endfunction

  // Full adder of three rows
  function automatic logic [43:0] add_sum(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [43:0] add_carry(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

endmodule
