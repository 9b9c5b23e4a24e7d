// Homer-ACQ top

module homer_acq #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         axi_phase,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  input  logic [255:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_frame,

  output logic         disp_valid,
  output logic [15:0]  disp_value,
  input  logic         disp_ready,

  output logic         res_valid,
  output logic [15:0]  res_disp,
  output logic [16:0]  res_timing,
  output logic [15:0]  res_freq,
  output logic [15:0]  res_metric,
  input  logic         res_ready,
  output logic         irq,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Reset and phase registers
  logic axi_clk;
  logic core_rst_q;
  logic axi_rst_q;
  logic axi_phase_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
    axi_phase_q <= axi_phase;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_q <= axi_rst_n;
  end

  // AXI4-Lite clock, enabled by the phase input alone
  acq_clock_gate u_axi_gate (
    .clk         (core_clk),
    .enable      (axi_phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // Unit clock gates stay open while the core reset is asserted
  logic capture_clk;
  logic correlator_clk;
  logic metric_clk;
  logic peak_clk;
  logic capture_enable;
  logic correlator_enable;
  logic metric_enable;
  logic peak_enable;
  logic refine_enable;

  acq_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture_enable | ~core_rst_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  acq_clock_gate u_correlator_gate (
    .clk         (core_clk),
    .enable      (correlator_enable | ~core_rst_q),
    .test_enable (scan_en),
    .gated_clk   (correlator_clk)
  );

  acq_clock_gate u_metric_gate (
    .clk         (core_clk),
    .enable      (metric_enable | ~core_rst_q),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  acq_clock_gate u_peak_gate (
    .clk         (core_clk),
    .enable      (peak_enable | refine_enable | ~core_rst_q),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  // Register file
  logic [15:0]       cfg_disp_start;
  logic [15:0]       cfg_disp_step;
  logic [7:0]        cfg_hyp_last;
  logic [15:0]       cfg_settle;
  logic              start_pending;
  logic              start_accept;
  logic              done_clear;
  logic              busy;
  logic [8:0]        hyp_done;
  logic [3:0]        best_valid;
  logic [3:0][15:0]  best_disp;
  logic [3:0][16:0]  best_timing;
  logic [3:0][15:0]  best_freq;
  logic [3:0][15:0]  best_metric;

  acq_axi_regs #(.LANES(LANES)) u_regs (
    .clk            (axi_clk),
    .rst_n          (axi_rst_q),
    .port_rst_n     (axi_rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .cfg_disp_start (cfg_disp_start),
    .cfg_disp_step  (cfg_disp_step),
    .cfg_hyp_last   (cfg_hyp_last),
    .cfg_settle     (cfg_settle),
    .start_pending  (start_pending),
    .start_accept   (start_accept),
    .done_clear     (done_clear),
    .status_busy    (busy),
    .status_done    (irq),
    .status_result  (res_valid),
    .hyp_done       (hyp_done),
    .best_valid     (best_valid),
    .best_disp      (best_disp),
    .best_timing    (best_timing),
    .best_freq      (best_freq),
    .best_metric    (best_metric)
  );

  // Sequencer
  logic              capture_arm;
  logic              capture_buffer;
  logic              capture_done;
  logic              pass_start;
  logic              pass_buffer;
  logic              pass_first;
  logic              pass_last;
  logic              pass_done;
  logic              cand_valid;
  logic [16:0]       cand_timing;
  logic [15:0]       cand_freq;
  logic [15:0]       cand_metric;

  acq_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .axi_phase_q    (axi_phase_q),
    .start_pending  (start_pending),
    .start_accept   (start_accept),
    .cfg_disp_start (cfg_disp_start),
    .cfg_disp_step  (cfg_disp_step),
    .cfg_hyp_last   (cfg_hyp_last),
    .cfg_settle     (cfg_settle),
    .done_clear     (done_clear),
    .disp_valid     (disp_valid),
    .disp_value     (disp_value),
    .disp_ready     (disp_ready),
    .res_valid      (res_valid),
    .res_disp       (res_disp),
    .res_timing     (res_timing),
    .res_freq       (res_freq),
    .res_metric     (res_metric),
    .res_ready      (res_ready),
    .irq            (irq),
    .busy           (busy),
    .hyp_done       (hyp_done),
    .best_valid     (best_valid),
    .best_disp      (best_disp),
    .best_timing    (best_timing),
    .best_freq      (best_freq),
    .best_metric    (best_metric),
    .capture_arm    (capture_arm),
    .capture_buffer (capture_buffer),
    .capture_done   (capture_done),
    .pass_start     (pass_start),
    .pass_buffer    (pass_buffer),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .pass_done      (pass_done),
    .cand_valid     (cand_valid),
    .cand_timing    (cand_timing),
    .cand_freq      (cand_freq),
    .cand_metric    (cand_metric)
  );

  // Capture and sample store
  logic         write_enable;
  logic         write_buffer;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         read_enable;
  logic         read_zero;
  logic         read_buffer;
  logic         read_half;
  logic [7:0]   read_address;
  logic [127:0] read_data;

  acq_capture u_capture (
    .clk            (capture_clk),
    .rst_n          (core_rst_q),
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
    .clk            (correlator_clk),
    .sram_clk       (core_clk),
    .rst_n          (core_rst_q),
    .write_enable   (write_enable),
    .write_buffer   (write_buffer),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_enable    (read_enable),
    .read_zero      (read_zero),
    .read_buffer    (read_buffer),
    .read_half      (read_half),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  // Correlator
  logic                   group_valid;
  logic [10:0]            group_offset;
  logic                   group_pass_first;
  logic                   group_pass_last;
  logic [LANES-1:0][21:0] lane_p_re;
  logic [LANES-1:0][21:0] lane_p_im;
  logic [LANES-1:0][20:0] lane_r;

  acq_correlator #(.LANES(LANES)) u_correlator (
    .clk              (correlator_clk),
    .rst_n            (core_rst_q),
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

  // Metric store
  logic                   final_valid;
  logic [10:0]            final_offset;
  logic                   final_last;
  logic [LANES-1:0][21:0] final_s_re;
  logic [LANES-1:0][21:0] final_s_im;
  logic [LANES-1:0][19:0] final_s_r;

  acq_metric_store #(.LANES(LANES)) u_metric_store (
    .clk              (metric_clk),
    .sram_clk         (core_clk),
    .rst_n            (core_rst_q),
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

  // Peak and refine
  logic        peak_valid;
  logic [10:0] peak_offset;
  logic [15:0] peak_left;
  logic [15:0] peak_metric;
  logic [15:0] peak_right;
  logic [21:0] peak_s_re;
  logic [21:0] peak_s_im;

  acq_peak #(.LANES(LANES)) u_peak (
    .clk          (peak_clk),
    .rst_n        (core_rst_q),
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
    .clk          (peak_clk),
    .rst_n        (core_rst_q),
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

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
