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
  tag_t [6:1]                         stage;
  logic [LANES-1:0][31:0]             fresh;
  logic [LANES-1:0][31:0]             sample;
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
      stage <= {stage[5:1], issue};
  end

  // Select the new samples of this cycle
  if (LANES == 4) begin : g_four
    assign fresh = read_data;
  end else begin : g_two
    assign fresh = stage[2].half ? read_data[127:64] : read_data[63:0];
  end

  // Register the samples beside the multipliers. The read register sits at the sample store,
  // and its wires, the half select and the fanout into the partial products did not fit one
  // cycle together with the multipliers.
  always_ff @(posedge clk) begin
    if (stage[2].valid)
      sample <= fresh;
  end

  // Multiply each sample with the one 16 earlier, in two stages per lane.
  // Rows and layers are unpacked arrays of narrow words, and every lane and polarization has
  // its own registers, because wide packed vectors written in parts slow Verilator down
  // several times. Registers stay packed so that synthesis infers no memory.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    logic [DEPTH-1:0][31:0] history;
    logic [31:0]            old_sample;
    logic [31:0]            new_sample;
    logic [17:0]            sum_re;
    logic [17:0]            sum_im;
    logic [17:0]            sum_e;
    product_t [DEPTH-1:0]   line;
    product_t               leaving;
    logic [17:0]            difference_re;
    logic [17:0]            difference_im;
    logic [17:0]            difference_e;
    logic [17:0]            held_re;
    logic [17:0]            held_im;
    logic [17:0]            held_e;

    // Delay the samples by 16
    always_ff @(posedge clk) begin
      if (stage[3].valid)
        history <= {history[DEPTH-2:0], sample[lane]};
    end

    assign old_sample = history[DEPTH-1];
    assign new_sample = sample[lane];

    for (genvar pol = 0; pol < 2; pol++) begin : g_pol
      logic [7:0]       i_old;
      logic [7:0]       q_old;
      logic [7:0]       i_new;
      logic [7:0]       q_new;
      logic [17:0]      rows [3][17];
      logic [1:0][17:0] cross_re;
      logic [1:0][17:0] cross_im;
      logic [1:0][17:0] power;

      assign i_old = old_sample[16*pol +: 8];
      assign q_old = old_sample[16*pol+8 +: 8];
      assign i_new = new_sample[16*pol +: 8];
      assign q_new = new_sample[16*pol+8 +: 8];

      // Form the partial products of the real part, the imaginary part and the energy
      for (genvar j = 0; j < 8; j++) begin : g_row
        assign rows[0][j] = product_row(i_old, i_new[j], j, 1'b0);
        assign rows[0][8+j] = product_row(q_old, q_new[j], j, 1'b0);
        assign rows[1][j] = product_row(i_old, q_new[j], j, 1'b0);
        assign rows[1][8+j] = product_row(q_old, i_new[j], j, 1'b1);
        assign rows[2][j] = square_row(i_new, j);
        assign rows[2][8+j] = square_row(q_new, j);
      end

      assign rows[0][16] = 18'(RE_CONSTANT);
      assign rows[1][16] = 18'(IM_CONSTANT);
      assign rows[2][16] = 18'(E_CONSTANT);

      // Reduce each set of 17 rows to two with six layers of full adders
      for (genvar kind = 0; kind < 3; kind++) begin : g_reduce
        logic [17:0] layer_1 [12];
        logic [17:0] layer_2 [8];
        logic [17:0] layer_3 [6];
        logic [17:0] layer_4 [4];
        logic [17:0] layer_5 [3];
        logic [17:0] sum_row;
        logic [17:0] carry_row;

        for (genvar k = 0; k < 5; k++) begin : g_layer_1
          assign layer_1[2*k] = add_sum(rows[kind][3*k], rows[kind][3*k+1], rows[kind][3*k+2]);
          assign layer_1[2*k+1] = add_carry(rows[kind][3*k], rows[kind][3*k+1], rows[kind][3*k+2]);
        end

        assign layer_1[10] = rows[kind][15];
        assign layer_1[11] = rows[kind][16];

        for (genvar k = 0; k < 4; k++) begin : g_layer_2
          assign layer_2[2*k] = add_sum(layer_1[3*k], layer_1[3*k+1], layer_1[3*k+2]);
          assign layer_2[2*k+1] = add_carry(layer_1[3*k], layer_1[3*k+1], layer_1[3*k+2]);
        end

        for (genvar k = 0; k < 2; k++) begin : g_layer_3
          assign layer_3[2*k] = add_sum(layer_2[3*k], layer_2[3*k+1], layer_2[3*k+2]);
          assign layer_3[2*k+1] = add_carry(layer_2[3*k], layer_2[3*k+1], layer_2[3*k+2]);
        end

        assign layer_3[4] = layer_2[6];
        assign layer_3[5] = layer_2[7];

        for (genvar k = 0; k < 2; k++) begin : g_layer_4
          assign layer_4[2*k] = add_sum(layer_3[3*k], layer_3[3*k+1], layer_3[3*k+2]);
          assign layer_4[2*k+1] = add_carry(layer_3[3*k], layer_3[3*k+1], layer_3[3*k+2]);
        end

        assign layer_5[0] = add_sum(layer_4[0], layer_4[1], layer_4[2]);
        assign layer_5[1] = add_carry(layer_4[0], layer_4[1], layer_4[2]);
        assign layer_5[2] = layer_4[3];
        assign sum_row = add_sum(layer_5[0], layer_5[1], layer_5[2]);
        assign carry_row = add_carry(layer_5[0], layer_5[1], layer_5[2]);
      end

      always_ff @(posedge clk) begin
        if (stage[3].product) begin
          cross_re <= {g_reduce[0].carry_row, g_reduce[0].sum_row};
          cross_im <= {g_reduce[1].carry_row, g_reduce[1].sum_row};
          power <= {g_reduce[2].carry_row, g_reduce[2].sum_row};
        end
      end
    end

    // Add the rows of both polarizations, and subtract the product that leaves the window in
    // the same sum. None leave in the first 16.
    assign sum_re = g_pol[0].cross_re[0] + g_pol[0].cross_re[1] + g_pol[1].cross_re[0] + g_pol[1].cross_re[1];
    assign sum_im = g_pol[0].cross_im[0] + g_pol[0].cross_im[1] + g_pol[1].cross_im[0] + g_pol[1].cross_im[1];
    assign sum_e = g_pol[0].power[0] + g_pol[0].power[1] + g_pol[1].power[0] + g_pol[1].power[1];
    assign leaving = stage[4].leave ? line[DEPTH-1] : '0;

    always_ff @(posedge clk) begin
      if (stage[4].product) begin
        line <= {line[DEPTH-2:0], sum_re, sum_im, sum_e[16:0]};
        difference_re <= sum_re - leaving.re;
        difference_im <= sum_im - leaving.im;
        difference_e <= sum_e - 18'(leaving.e);
      end
    end

    always_ff @(posedge clk) begin
      if (stage[5].product) begin
        held_re <= difference_re;
        held_im <= difference_im;
        held_e <= difference_e;
      end
    end

    assign delta_re[lane] = difference_re;
    assign delta_im[lane] = difference_im;
    assign delta_e[lane] = difference_e;
    assign previous_re[lane] = held_re;
    assign previous_im[lane] = held_im;
    assign previous_e[lane] = held_e;
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    acq_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_lane (
      .clk         (clk),
      .load        (stage[5].product),
      .start       (stage[5].start),
      .accumulate  (stage[6].product),
      .reload      (stage[6].start),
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
    if (stage[4].leave)
      group_index <= stage[5].leave ? group_index + 11'd1 : 11'd0;
  end

  assign group_valid = stage[5].leave;
  assign group_offset = 11'(group_index * LANES);
  assign group_pass_first = stage[5].first;
  assign group_pass_last = stage[5].last;

  assign clock_enable = pass_start | pending | active | pass_done | stage[1].valid | stage[2].valid
                      | stage[3].valid | stage[4].valid | stage[5].valid | stage[6].valid;

  // Partial product row j of a signed 8 x 8 product with inverted sign terms (Baugh-Wooley),
  // or its complement for a product that is subtracted
  function automatic logic [17:0] product_row(input logic [7:0] a, input logic b, input int j, input logic negate);
    logic [7:0] field;
    field = (a & {8{b}}) ^ ((j < 7) ? 8'h80 : 8'h7f) ^ {8{negate}};
    return 18'(field) << j;
  endfunction

  // Partial product row i of a signed square, with the symmetric terms folded
  function automatic logic [17:0] square_row(input logic [7:0] a, input int i);
    logic [7:0] pairs;
    pairs = {!(a[i] & a[7]), a[6:0] & {7{a[i]}}} & (8'hff << (i + 1));
    return (18'(a[i]) << (2 * i)) | (18'(pairs) << (i + 1));
  endfunction

  // Full adder of three rows
  function automatic logic [17:0] add_sum(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [17:0] add_carry(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

endmodule
