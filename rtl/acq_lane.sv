// Correlator lane

module acq_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic                          clk,
  input  logic                          load,
  input  logic                          start,
  input  logic                          accumulate,
  input  logic                          reload,
  input  logic [LANES-1:0][17:0]        delta_re,
  input  logic [LANES-1:0][17:0]        delta_im,
  input  logic [LANES-1:0][17:0]        delta_e,
  input  logic [LANES-1:0][17:0]        previous_re,
  input  logic [LANES-1:0][17:0]        previous_im,
  input  logic [LANES-1:0][17:0]        previous_e,
  output logic [21:0]                   p_re,
  output logic [21:0]                   p_im,
  output logic [20:0]                   r
);

  logic signed [19:0] block_re;
  logic signed [19:0] block_im;
  logic signed [19:0] block_e;
  logic signed [19:0] difference_re;
  logic signed [19:0] difference_im;
  logic signed [19:0] difference_e;

  // Sum the LANES differences that enter this lane's window.
  // The first block of a pass takes only the products 0 to INDEX - 1 of the first group, so
  // that the first window of this lane starts at offset INDEX.
  always_comb begin
    block_re = 20'sd0;
    block_im = 20'sd0;
    block_e = 20'sd0;
    for (int lane = INDEX; lane < LANES; lane++) begin
      block_re = block_re + 20'(signed'(previous_re[lane]));
      block_im = block_im + 20'(signed'(previous_im[lane]));
      block_e = block_e + 20'(signed'(previous_e[lane]));
    end
    if (start) begin
      block_re = 20'sd0;
      block_im = 20'sd0;
      block_e = 20'sd0;
    end
    for (int lane = 0; lane < INDEX; lane++) begin
      block_re = block_re + 20'(signed'(delta_re[lane]));
      block_im = block_im + 20'(signed'(delta_im[lane]));
      block_e = block_e + 20'(signed'(delta_e[lane]));
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      difference_re <= block_re;
      difference_im <= block_im;
      difference_e <= block_e;
    end
  end

  // Update the sliding sums, one full-width add with reload at the start of a pass
  always_ff @(posedge clk) begin
    if (accumulate) begin
      p_re <= (reload ? 22'd0 : p_re) + 22'(difference_re);
      p_im <= (reload ? 22'd0 : p_im) + 22'(difference_im);
      r <= (reload ? 21'd0 : r) + 21'(difference_e);
    end
  end

endmodule
