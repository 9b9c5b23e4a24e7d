// Correlator

module acq_correlator #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pass_start,
  input  logic                   pass_buffer,
  input  logic                   pass_first,
  input  logic                   pass_last,
  output logic                   pass_done,
  output logic                   clock_enable,
  output logic                   read_enable,
  output logic                   read_zero,
  output logic                   read_buffer,
  output logic                   read_half,
  output logic [7:0]             read_address,
  input  logic [127:0]           read_data,
  output logic                   group_valid,
  output logic [10:0]            group_offset,
  output logic                   group_pass_first,
  output logic                   group_pass_last,
  output logic [LANES-1:0][21:0] lane_p_re,
  output logic [LANES-1:0][21:0] lane_p_im,
  output logic [LANES-1:0][20:0] lane_r
);

  // A pass reads the window in WINDOW cycles and then feeds 2 * DEPTH cycles of zeros, which
  // complete the span of the last offsets. DEPTH cycles hold 16 samples.
  localparam int DEPTH = 16 / LANES;
  localparam int WINDOW = 2048 / LANES;
  localparam int CYCLES = WINDOW + 2 * DEPTH;
  localparam int STRIDE = 4 / LANES;
  localparam int LAST_READ = WINDOW - STRIDE;
  localparam int PHASES = 8 / LANES;

  // Partial products are summed modulo 2^18. Each product adds the constant 2^8 - 2^15 of its
  // sign terms, and a subtracted product adds -(2^8 - 2^15) - 255 * 255 instead.
  localparam int PRODUCT_CONSTANT = 256 - 32768;
  localparam int RE_CONSTANT = 2 * PRODUCT_CONSTANT;
  localparam int IM_CONSTANT = -255 * 255;
  localparam int E_CONSTANT = 2 * PRODUCT_CONSTANT;

  typedef struct packed {
    logic valid;
    logic half;
    logic product;
    logic start;
    logic leave;
    logic first;
    logic last;
  } tag_t;

  typedef struct packed {
    logic [17:0] re;
    logic [17:0] im;
    logic [16:0] e;
  } product_t;

  logic                               pending;
  logic                               pending_buffer;
  logic                               pending_first;
  logic                               pending_last;
  logic                               active;
  logic                               buffer;
  logic                               first;
  logic                               last;
  logic [10:0]                        count;
  logic [2:0]                         phase;
  logic                               pass_end;
  logic                               launch;
  logic                               in_window;
  logic [8:0]                         word;
  tag_t                               issue;
  tag_t [5:1]                         stage;
  logic [LANES-1:0][31:0]             fresh;
  logic [DEPTH-1:0][LANES-1:0][31:0]  history;
  logic [7:0]                         i_old;
  logic [7:0]                         q_old;
  logic [7:0]                         i_new;
  logic [7:0]                         q_new;
  logic [LANES-1:0][1:0][1:0][17:0]   cross_re_next;
  logic [LANES-1:0][1:0][1:0][17:0]   cross_im_next;
  logic [LANES-1:0][1:0][1:0][17:0]   power_next;
  logic [LANES-1:0][1:0][1:0][17:0]   cross_re;
  logic [LANES-1:0][1:0][1:0][17:0]   cross_im;
  logic [LANES-1:0][1:0][1:0][17:0]   power;
  logic [LANES-1:0][17:0]             power_sum;
  product_t [LANES-1:0]               products;
  product_t [DEPTH-1:0][LANES-1:0]    product_line;
  product_t [LANES-1:0]               leaving;
  logic [LANES-1:0][17:0]             delta_re_next;
  logic [LANES-1:0][17:0]             delta_im_next;
  logic [LANES-1:0][17:0]             delta_e_next;
  logic [LANES-1:0][17:0]             delta_re;
  logic [LANES-1:0][17:0]             delta_im;
  logic [LANES-1:0][17:0]             delta_e;
  logic [LANES-1:0][17:0]             previous_re;
  logic [LANES-1:0][17:0]             previous_im;
  logic [LANES-1:0][17:0]             previous_e;
  logic [10:0]                        group_index;

  // Queue a pass and launch it when the previous one has fed its zeros.
  // The launch waits for phase 0 so that every pass meets the metric banks in the same read and
  // write phase, whatever the gap between passes. The phase stops while the clock is gated,
  // which is harmless because no metric write is then in flight.
  assign pass_end = active & (count == 11'(CYCLES - 1));
  assign launch = pending & (!active | pass_end) & ((phase & 3'(PHASES - 1)) == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active <= 1'b0;
      pass_done <= 1'b0;
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
      pass_done <= active & (count == 11'(LAST_READ));
      if (pass_start)
        pending <= 1'b1;
      else if (launch)
        pending <= 1'b0;
      if (launch)
        active <= 1'b1;
      else if (pass_end)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pending_buffer <= pass_buffer;
      pending_first <= pass_first;
      pending_last <= pass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      count <= 11'd0;
      buffer <= pending_buffer;
      first <= pending_first;
      last <= pending_last;
    end else if (active) begin
      count <= count + 11'd1;
    end
  end

  // Read one word per STRIDE cycles, then zeros
  assign in_window = count < 11'(WINDOW);
  assign word = 9'(count >> (STRIDE - 1));
  assign read_enable = active & in_window & ((count & 11'(STRIDE - 1)) == 11'd0);
  assign read_zero = active & !in_window;
  assign read_buffer = buffer;
  assign read_half = word[0];
  assign read_address = word[8:1];

  // Tag each sample cycle for the stages behind it
  always_comb begin
    issue.valid = active;
    issue.half = active & (STRIDE == 2) & count[0];
    issue.product = active & (count >= 11'(DEPTH));
    issue.start = active & (count == 11'(DEPTH));
    issue.leave = active & (count >= 11'(2 * DEPTH));
    issue.first = first;
    issue.last = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[4:1], issue};
  end

  // Select the new samples of this cycle
  if (LANES == 4) begin : g_four
    assign fresh = read_data;
  end else begin : g_two
    assign fresh = stage[2].half ? read_data[127:64] : read_data[63:0];
  end

  // Delay the samples by 16
  always_ff @(posedge clk) begin
    if (stage[2].valid)
      history <= {history[DEPTH-2:0], fresh};
  end

  // Multiply each sample with the one 16 earlier. The first stage reduces the partial products of
  // each polarization to carry-save form.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pol = 0; pol < 2; pol++) begin
        i_old = history[DEPTH-1][lane][16*pol +: 8];
        q_old = history[DEPTH-1][lane][16*pol+8 +: 8];
        i_new = fresh[lane][16*pol +: 8];
        q_new = fresh[lane][16*pol+8 +: 8];
        cross_re_next[lane][pol] = carry_save({18'(RE_CONSTANT), product_rows(q_old, q_new, 1'b0),
                                               product_rows(i_old, i_new, 1'b0)});
        cross_im_next[lane][pol] = carry_save({18'(IM_CONSTANT), product_rows(q_old, i_new, 1'b1),
                                               product_rows(i_old, q_new, 1'b0)});
        power_next[lane][pol] = carry_save({18'(E_CONSTANT), square_rows(q_new), square_rows(i_new)});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2].product) begin
      cross_re <= cross_re_next;
      cross_im <= cross_im_next;
      power <= power_next;
    end
  end

  // Second stage: add the carry-save rows of both polarizations, and subtract the products
  // that leave the window in the same sum. None leave in the first 16.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      leaving[lane] = stage[3].leave ? product_line[DEPTH-1][lane] : '0;
      products[lane].re = cross_re[lane][0][0] + cross_re[lane][0][1] + cross_re[lane][1][0] + cross_re[lane][1][1];
      products[lane].im = cross_im[lane][0][0] + cross_im[lane][0][1] + cross_im[lane][1][0] + cross_im[lane][1][1];
      power_sum[lane] = power[lane][0][0] + power[lane][0][1] + power[lane][1][0] + power[lane][1][1];
      products[lane].e = power_sum[lane][16:0];
      delta_re_next[lane] = cross_re[lane][0][0] + cross_re[lane][0][1] + cross_re[lane][1][0] + cross_re[lane][1][1]
                          - leaving[lane].re;
      delta_im_next[lane] = cross_im[lane][0][0] + cross_im[lane][0][1] + cross_im[lane][1][0] + cross_im[lane][1][1]
                          - leaving[lane].im;
      delta_e_next[lane] = power[lane][0][0] + power[lane][0][1] + power[lane][1][0] + power[lane][1][1]
                         - 18'(leaving[lane].e);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3].product) begin
      product_line <= {product_line[DEPTH-2:0], products};
      delta_re <= delta_re_next;
      delta_im <= delta_im_next;
      delta_e <= delta_e_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[4].product) begin
      previous_re <= delta_re;
      previous_im <= delta_im;
      previous_e <= delta_e;
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    acq_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_lane (
      .clk         (clk),
      .load        (stage[4].product),
      .start       (stage[4].start),
      .accumulate  (stage[5].product),
      .reload      (stage[5].start),
      .delta_re    (delta_re),
      .delta_im    (delta_im),
      .delta_e     (delta_e),
      .previous_re (previous_re),
      .previous_im (previous_im),
      .previous_e  (previous_e),
      .p_re        (lane_p_re[lane]),
      .p_im        (lane_p_im[lane]),
      .r           (lane_r[lane])
    );
  end

  // Announce each offset group two cycles ahead of its sums
  always_ff @(posedge clk) begin
    if (stage[3].leave)
      group_index <= stage[4].leave ? group_index + 11'd1 : 11'd0;
  end

  assign group_valid = stage[4].leave;
  assign group_offset = 11'(group_index * LANES);
  assign group_pass_first = stage[4].first;
  assign group_pass_last = stage[4].last;

  assign clock_enable = pass_start | pending | active | pass_done | stage[1].valid | stage[2].valid
                      | stage[3].valid | stage[4].valid | stage[5].valid;

  // Partial products of a signed 8 x 8 product with inverted sign terms (Baugh-Wooley), or
  // their complements for a product that is subtracted
  function automatic logic [7:0][17:0] product_rows(input logic [7:0] a, input logic [7:0] b, input logic negate);
    logic [7:0]       field;
    logic [7:0][17:0] rows;
    for (int j = 0; j < 8; j++) begin
      field = a & {8{b[j]}};
      if (j < 7)
        field[7] = !field[7];
      else
        field[6:0] = ~field[6:0];
      if (negate)
        field = ~field;
      rows[j] = 18'(field) << j;
    end
    return rows;
  endfunction

  // Partial products of a signed square, with the symmetric terms folded
  function automatic logic [7:0][17:0] square_rows(input logic [7:0] a);
    logic [7:0][17:0] rows;
    for (int i = 0; i < 8; i++) begin
      rows[i] = 18'(a[i]) << (2 * i);
      for (int j = i + 1; j < 8; j++)
        rows[i][i + j + 1] = (j == 7) ? !(a[i] & a[j]) : (a[i] & a[j]);
    end
    return rows;
  endfunction

  // Reduce 17 rows to two with layers of full adders
  function automatic logic [1:0][17:0] carry_save(input logic [16:0][17:0] rows);
    logic [16:0][17:0] level;
    logic [17:0]       sum;
    logic [17:0]       carry;
    int                rows_left;
    int                next;
    level = rows;
    rows_left = 17;
    while (rows_left > 2) begin
      next = 0;
      for (int i = 0; i + 2 < rows_left; i += 3) begin
        sum = level[i] ^ level[i + 1] ^ level[i + 2];
        carry = ((level[i] & level[i + 1]) | (level[i] & level[i + 2]) | (level[i + 1] & level[i + 2])) << 1;
        level[next] = sum;
        level[next + 1] = carry;
        next += 2;
      end
      for (int i = rows_left - rows_left % 3; i < rows_left; i++) begin
        level[next] = level[i];
        next++;
      end
      rows_left = next;
    end
    return level[1:0];
  endfunction

endmodule
