// Hypothesis sequencer

module acq_sequencer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axi_phase_q,

  input  logic              start_pending,
  output logic              start_accept,
  input  logic [15:0]       cfg_disp_start,
  input  logic [15:0]       cfg_disp_step,
  input  logic [7:0]        cfg_hyp_last,
  input  logic [15:0]       cfg_settle,
  input  logic              done_clear,

  output logic              disp_valid,
  output logic [15:0]       disp_value,
  input  logic              disp_ready,

  output logic              res_valid,
  output logic [15:0]       res_disp,
  output logic [16:0]       res_timing,
  output logic [15:0]       res_freq,
  output logic [15:0]       res_metric,
  input  logic              res_ready,
  output logic              irq,

  output logic              busy,
  output logic [8:0]        hyp_done,
  output logic [3:0]        best_valid,
  output logic [3:0][15:0]  best_disp,
  output logic [3:0][16:0]  best_timing,
  output logic [3:0][15:0]  best_freq,
  output logic [3:0][15:0]  best_metric,

  output logic              capture_arm,
  output logic              capture_buffer,
  input  logic              capture_done,

  output logic              pass_start,
  output logic              pass_buffer,
  output logic              pass_first,
  output logic              pass_last,
  input  logic              pass_done,

  input  logic              cand_valid,
  input  logic [16:0]       cand_timing,
  input  logic [15:0]       cand_freq,
  input  logic [15:0]       cand_metric
);

  typedef enum logic [2:0] {
    IDLE,
    COMMAND,
    SETTLE,
    WINDOWS,
    REFINE,
    RESULT
  } state_t;

  state_t state;

  logic [15:0] disp_step;
  logic [7:0]  hyp_last;
  logic [15:0] settle;
  logic [7:0]  hyp;
  logic [15:0] settle_count;

  // Capture and pass bookkeeping
  logic [2:0] captures_armed;
  logic [2:0] captures_done;
  logic [2:0] passes_started;
  logic [2:0] passes_done;
  logic       capture_busy;
  logic       pass_busy;

  logic       capture_free;
  logic       pass_free;
  logic [2:0] captures_done_now;
  logic [2:0] passes_done_now;
  logic       arm_next;
  logic       pass_next;

  // Accept a start only in a cycle that ends with an AXI edge, so that the request clears at the same edge
  assign start_accept = rst_n & (state == IDLE) & start_pending & ~axi_phase_q;

  assign busy = (state != IDLE);

  always_comb begin
    capture_free = ~capture_busy | capture_done;
    pass_free = ~pass_busy | pass_done;
    captures_done_now = captures_done + {2'd0, capture_done};
    passes_done_now = passes_done + {2'd0, pass_done};
  end

  // Schedule captures and passes
  always_comb begin
    arm_next = 1'b0;
    pass_next = 1'b0;
    if (state == COMMAND) begin
      arm_next = disp_ready & (settle == 16'd0);
    end
    if (state == SETTLE) begin
      arm_next = (settle_count == 16'd1);
    end
    if (state == WINDOWS) begin
      if (capture_free && captures_armed != 3'd4 && captures_armed != 3'd0) begin
        arm_next = (passes_done_now >= captures_armed - 3'd1);
      end
      if (pass_free && passes_started != 3'd4) begin
        pass_next = (captures_done_now > passes_started);
      end
    end
  end

  // Insert candidate behind every kept one with an equal or higher metric
  logic [3:0] keep_ahead;
  logic [2:0] slot;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      keep_ahead[i] = best_valid[i] & ($signed(best_metric[i]) >= $signed(cand_metric));
    end
    slot = {2'd0, keep_ahead[0]} + {2'd0, keep_ahead[1]} + {2'd0, keep_ahead[2]} + {2'd0, keep_ahead[3]};
  end

  logic candidate_take;
  logic last_hypothesis;

  assign candidate_take = (state == REFINE) & cand_valid;
  assign last_hypothesis = (hyp == hyp_last);

  // Main control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      disp_valid <= 1'b0;
      res_valid <= 1'b0;
      capture_arm <= 1'b0;
      pass_start <= 1'b0;
      capture_busy <= 1'b0;
      pass_busy <= 1'b0;
      captures_armed <= '0;
      captures_done <= '0;
      passes_started <= '0;
      passes_done <= '0;
      hyp_done <= '0;
    end else begin
      capture_arm <= arm_next;
      pass_start <= pass_next;

      if (arm_next) begin
        capture_busy <= 1'b1;
        captures_armed <= captures_armed + 3'd1;
      end else if (capture_done) begin
        capture_busy <= 1'b0;
      end
      if (capture_done) begin
        captures_done <= captures_done_now;
      end

      if (pass_next) begin
        pass_busy <= 1'b1;
        passes_started <= passes_started + 3'd1;
      end else if (pass_done) begin
        pass_busy <= 1'b0;
      end
      if (pass_done) begin
        passes_done <= passes_done_now;
      end

      case (state)
        IDLE: begin
          if (start_accept) begin
            state <= COMMAND;
            disp_valid <= 1'b1;
            hyp_done <= '0;
          end
        end
        COMMAND: begin
          if (disp_ready) begin
            disp_valid <= 1'b0;
            if (arm_next) begin
              state <= WINDOWS;
            end else begin
              state <= SETTLE;
            end
          end
        end
        SETTLE: begin
          if (arm_next) begin
            state <= WINDOWS;
          end
        end
        WINDOWS: begin
          if (pass_done && passes_started == 3'd4) begin
            state <= REFINE;
          end
        end
        REFINE: begin
          if (cand_valid) begin
            hyp_done <= hyp_done + 9'd1;
            captures_armed <= '0;
            captures_done <= '0;
            passes_started <= '0;
            passes_done <= '0;
            if (last_hypothesis) begin
              state <= RESULT;
              res_valid <= 1'b1;
            end else begin
              state <= COMMAND;
              disp_valid <= 1'b1;
            end
          end
        end
        RESULT: begin
          if (res_ready) begin
            state <= IDLE;
            res_valid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Run configuration and dispersion value
  always_ff @(posedge clk) begin
    if (start_accept) begin
      disp_step <= cfg_disp_step;
      hyp_last <= cfg_hyp_last;
      settle <= cfg_settle;
      disp_value <= cfg_disp_start;
      hyp <= '0;
    end else if (candidate_take && !last_hypothesis) begin
      disp_value <= disp_value + disp_step;
      hyp <= hyp + 8'd1;
    end
  end

  // Settle timer
  always_ff @(posedge clk) begin
    if (state == COMMAND && disp_ready) begin
      settle_count <= settle;
    end else if (state == SETTLE) begin
      settle_count <= settle_count - 16'd1;
    end
  end

  // Buffer selection and pass flags
  always_ff @(posedge clk) begin
    if (arm_next) begin
      capture_buffer <= captures_armed[0];
    end
    if (pass_next) begin
      pass_buffer <= passes_started[0];
      pass_first <= (passes_started == 3'd0);
      pass_last <= (passes_started == 3'd3);
    end
  end

  // Best four candidates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= '0;
    end else if (start_accept) begin
      best_valid <= '0;
    end else if (candidate_take) begin
      best_valid <= {best_valid[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_take) begin
      if (slot == 3'd0) begin
        best_disp[0] <= disp_value;
        best_timing[0] <= cand_timing;
        best_freq[0] <= cand_freq;
        best_metric[0] <= cand_metric;
      end
      for (int i = 1; i < 4; i++) begin
        if (slot == 3'(i)) begin
          best_disp[i] <= disp_value;
          best_timing[i] <= cand_timing;
          best_freq[i] <= cand_freq;
          best_metric[i] <= cand_metric;
        end else if (slot < 3'(i)) begin
          best_disp[i] <= best_disp[i - 1];
          best_timing[i] <= best_timing[i - 1];
          best_freq[i] <= best_freq[i - 1];
          best_metric[i] <= best_metric[i - 1];
        end
      end
    end
  end

  // Result of the run
  always_ff @(posedge clk) begin
    if (candidate_take && last_hypothesis) begin
      if (slot == 3'd0) begin
        res_disp <= disp_value;
        res_timing <= cand_timing;
        res_freq <= cand_freq;
        res_metric <= cand_metric;
      end else begin
        res_disp <= best_disp[0];
        res_timing <= best_timing[0];
        res_freq <= best_freq[0];
        res_metric <= best_metric[0];
      end
    end
  end

  // Done flag and interrupt
  // A clear acts at the first core edge after its AXI write. A result posted at the write edge itself is
  // remembered for that one cycle and survives the clear.
  logic result_post;
  logic result_post_q;

  assign result_post = candidate_take & last_hypothesis;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
      result_post_q <= 1'b0;
    end else begin
      result_post_q <= result_post;
      if (result_post) begin
        irq <= 1'b1;
      end else if (done_clear && axi_phase_q && !result_post_q) begin
        irq <= 1'b0;
      end
    end
  end

endmodule
