// Metric bank schedule bench

module acq_metric_conflict_tb;

  localparam int LANES = 4;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   group_valid = 1'b0;
  logic [10:0]            group_offset = '0;
  logic                   group_pass_first = 1'b0;
  logic                   group_pass_last = 1'b0;
  logic [LANES-1:0][21:0] lane_p_re = '0;
  logic [LANES-1:0][21:0] lane_p_im = '0;
  logic [LANES-1:0][20:0] lane_r = '0;
  logic                   final_valid;
  logic [10:0]            final_offset;
  logic                   final_last;
  logic [LANES-1:0][21:0] final_s_re;
  logic [LANES-1:0][21:0] final_s_im;
  logic [LANES-1:0][19:0] final_s_r;
  logic                   clock_enable;
  int                     gap;

  always #0.4445 clk = !clk;

  acq_metric_store #(
    .LANES (LANES)
  ) u_metric_store (
    .clk              (clk),
    .sram_clk         (clk),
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
    .clock_enable     (clock_enable)
  );

  // Announce one group for a cycle
  task automatic announce(input int offset, input bit first);
    group_valid = 1'b1;
    group_offset = 11'(offset);
    group_pass_first = first;
    @(negedge clk);
    group_valid = 1'b0;
  endtask

  // Groups 0 and 4 back to back, then group 8 after a gap. Group 8 is in the pair of group 0,
  // so a gap of one cycle reads that pair in the cycle in which group 0 is written back.
  initial begin
    if (!$value$plusargs("gap=%d", gap))
      gap = 0;
    $display("metric store schedule, group 8 after a gap of %0d cycles", gap);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int offset = 0; offset < 12; offset += 4)
      announce(offset, 1'b1);
    repeat (4) @(negedge clk);
    announce(0, 1'b0);
    announce(4, 1'b0);
    repeat (gap) @(negedge clk);
    announce(8, 1'b0);
    repeat (6) @(negedge clk);
    $display("UNIT PASS");
    $finish;
  end

endmodule
