// Interpolation and angle

module acq_refine (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clock_enable,

  input  logic        peak_valid,
  input  logic [10:0] peak_offset,
  input  logic [15:0] peak_left,
  input  logic [15:0] peak_metric,
  input  logic [15:0] peak_right,
  input  logic [21:0] peak_s_re,
  input  logic [21:0] peak_s_im,

  output logic        cand_valid,
  output logic [16:0] cand_timing,
  output logic [15:0] cand_freq,
  output logic [15:0] cand_metric
);

  logic       busy;
  logic [5:0] step;
  logic       finish;

  assign finish = busy & (step == 6'd32);

  // Step counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= finish;
      if (peak_valid) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peak_valid) begin
      step <= 6'd0;
    end else if (busy) begin
      step <= step + 6'd1;
    end
  end

  // Peak inputs
  logic [10:0]        offset;
  logic signed [16:0] numerator;
  logic signed [17:0] denominator;
  logic               angle_zero;

  always_ff @(posedge clk) begin
    if (peak_valid) begin
      offset <= peak_offset;
      cand_metric <= peak_metric;
      numerator <= 17'($signed(peak_left)) - 17'($signed(peak_right));
      denominator <= 18'($signed(peak_left)) + 18'($signed(peak_right)) - {{1{peak_metric[15]}}, peak_metric, 1'b0};
      angle_zero <= (peak_s_re == 22'd0) & (peak_s_im == 22'd0);
    end
  end

  // Interpolation divider, five restoring steps after the saturation test
  logic [16:0] numerator_abs;
  logic [17:0] denominator_abs;
  logic        quotient_full;
  logic [16:0] remainder;
  logic [4:0]  quotient;
  logic [17:0] remainder_twice;
  logic        trial_fits;

  always_comb begin
    remainder_twice = {remainder, 1'b0};
    trial_fits = (remainder_twice >= denominator_abs);
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      if (step == 6'd0) begin
        numerator_abs <= numerator[16] ? 17'(-numerator) : 17'(numerator);
        denominator_abs <= denominator[17] ? 18'(-denominator) : 18'(denominator);
      end
      if (step == 6'd1) begin
        quotient_full <= ({1'b0, numerator_abs} >= denominator_abs);
        remainder <= numerator_abs;
      end
      if (step >= 6'd2 && step <= 6'd6) begin
        quotient <= {quotient[3:0], trial_fits};
        if (trial_fits) begin
          remainder <= 17'(remainder_twice - denominator_abs);
        end else begin
          remainder <= remainder_twice[16:0];
        end
      end
    end
  end

  // CORDIC vectoring, two steps per iteration
  // The shift takes its own step, because the barrel shifter and the 26-bit add miss the cycle together.
  logic signed [25:0] x;
  logic signed [25:0] y;
  logic [15:0]        z;
  logic signed [25:0] x_shift;
  logic signed [25:0] y_shift;
  logic [3:0]         iteration;
  logic [15:0]        arctangent;

  assign iteration = step[4:1];

  // Table values are round(atan(2^-i) * 32768 / pi)
  always_comb begin
    case (iteration)
      4'd0: arctangent = 16'd8192;
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      4'd13: arctangent = 16'd1;
      4'd14: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy && !step[0]) begin
      x_shift <= x >>> iteration;
      y_shift <= y >>> iteration;
    end
  end

  // Rotate into the right half plane on load
  logic signed [25:0] start_x;
  logic signed [25:0] start_y;

  assign start_x = 26'($signed(peak_s_re));
  assign start_y = 26'($signed(peak_s_im));

  always_ff @(posedge clk) begin
    if (peak_valid) begin
      if (start_x < 0 && start_y >= 0) begin
        x <= start_y;
        y <= -start_x;
        z <= 16'd16384;
      end else if (start_x < 0) begin
        x <= -start_y;
        y <= start_x;
        z <= 16'hC000;
      end else begin
        x <= start_x;
        y <= start_y;
        z <= 16'd0;
      end
    end else if (busy && step[0] && !step[5]) begin
      if (y >= 0) begin
        x <= x + y_shift;
        y <= y - x_shift;
        z <= z + arctangent;
      end else begin
        x <= x - y_shift;
        y <= y + x_shift;
        z <= z - arctangent;
      end
    end
  end

  // Candidate
  logic [6:0] fraction;

  always_comb begin
    if (!denominator[17]) begin
      fraction = 7'd0;
    end else if (quotient_full) begin
      fraction = numerator[16] || numerator == 17'd0 ? 7'd32 : 7'h60;
    end else if (!numerator[16] && numerator != 17'd0) begin
      fraction = 7'(-{2'd0, quotient});
    end else begin
      fraction = {2'd0, quotient};
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      cand_timing <= {offset, 6'd0} + {{10{fraction[6]}}, fraction};
      cand_freq <= angle_zero ? 16'd0 : z;
    end
  end

  assign clock_enable = peak_valid | busy | cand_valid;

endmodule
