// AXI4-Lite register file

module acq_axi_regs #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  output logic [15:0]       cfg_disp_start,
  output logic [15:0]       cfg_disp_step,
  output logic [7:0]        cfg_hyp_last,
  output logic [15:0]       cfg_settle,
  output logic              start_pending,
  input  logic              start_accept,
  output logic              done_clear,

  input  logic              status_busy,
  input  logic              status_done,
  input  logic              status_result,
  input  logic [8:0]        hyp_done,
  input  logic [3:0]        best_valid,
  input  logic [3:0][15:0]  best_disp,
  input  logic [3:0][16:0]  best_timing,
  input  logic [3:0][15:0]  best_freq,
  input  logic [3:0][15:0]  best_metric
);

  localparam logic [31:0] BLOCK_ID = 32'h4841_4351;

  // Register word indices
  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_PARAM      = 10'h001;
  localparam logic [9:0] WORD_START      = 10'h002;
  localparam logic [9:0] WORD_STATUS     = 10'h003;
  localparam logic [9:0] WORD_DISP_START = 10'h004;
  localparam logic [9:0] WORD_DISP_STEP  = 10'h005;
  localparam logic [9:0] WORD_HYP_LAST   = 10'h006;
  localparam logic [9:0] WORD_SETTLE     = 10'h007;
  localparam logic [9:0] WORD_HYP_DONE   = 10'h008;

  logic       aw_full;
  logic [9:0] aw_word;
  logic       w_full;
  logic [15:0] w_data;
  logic [1:0]  w_strb;
  logic       ar_full;
  logic [9:0] ar_word;

  logic write_fire;
  logic read_fire;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  // Handshakes
  always_comb begin
    aw_take = s_axi_awvalid & s_axi_awready;
    w_take = s_axi_wvalid & s_axi_wready;
    ar_take = s_axi_arvalid & s_axi_arready;
    write_fire = aw_full & w_full & (~s_axi_bvalid | s_axi_bready);
    read_fire = ar_full & (~s_axi_rvalid | s_axi_rready);
  end

  // Holding register state
  always_comb begin
    aw_full_next = 1'b0;
    w_full_next = 1'b0;
    ar_full_next = 1'b0;
    if (rst_n) begin
      aw_full_next = (aw_full & ~write_fire) | aw_take;
      w_full_next = (w_full & ~write_fire) | w_take;
      ar_full_next = (ar_full & ~read_fire) | ar_take;
    end
  end

  always_ff @(posedge clk) begin
    aw_full <= aw_full_next;
    w_full <= w_full_next;
    ar_full <= ar_full_next;
  end

  // Ready flops follow the raw reset input so that they fall with the registered reset
  always_ff @(posedge clk) begin
    s_axi_awready <= port_rst_n & ~aw_full_next;
    s_axi_wready <= port_rst_n & ~w_full_next;
    s_axi_arready <= port_rst_n & ~ar_full_next;
  end

  // Request holding registers
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata[15:0];
      w_strb <= s_axi_wstrb[1:0];
    end
    if (ar_take) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  // Write decode
  logic write_start;
  logic write_status;
  logic write_disp_start;
  logic write_disp_step;
  logic write_hyp_last;
  logic write_settle;

  always_comb begin
    write_start = write_fire & (aw_word == WORD_START);
    write_status = write_fire & (aw_word == WORD_STATUS);
    write_disp_start = write_fire & (aw_word == WORD_DISP_START);
    write_disp_step = write_fire & (aw_word == WORD_DISP_STEP);
    write_hyp_last = write_fire & (aw_word == WORD_HYP_LAST);
    write_settle = write_fire & (aw_word == WORD_SETTLE);
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_disp_start <= '0;
      cfg_disp_step <= '0;
      cfg_hyp_last <= '0;
      cfg_settle <= '0;
    end else begin
      if (write_disp_start && w_strb[0]) begin
        cfg_disp_start[7:0] <= w_data[7:0];
      end
      if (write_disp_start && w_strb[1]) begin
        cfg_disp_start[15:8] <= w_data[15:8];
      end
      if (write_disp_step && w_strb[0]) begin
        cfg_disp_step[7:0] <= w_data[7:0];
      end
      if (write_disp_step && w_strb[1]) begin
        cfg_disp_step[15:8] <= w_data[15:8];
      end
      if (write_hyp_last && w_strb[0]) begin
        cfg_hyp_last <= w_data[7:0];
      end
      if (write_settle && w_strb[0]) begin
        cfg_settle[7:0] <= w_data[7:0];
      end
      if (write_settle && w_strb[1]) begin
        cfg_settle[15:8] <= w_data[15:8];
      end
    end
  end

  // Start request and done clear
  logic start_set;

  assign start_set = write_start & w_strb[0] & w_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      done_clear <= 1'b0;
    end else begin
      if (start_pending) begin
        start_pending <= ~start_accept;
      end else begin
        start_pending <= start_set;
      end
      done_clear <= write_status & w_strb[0] & w_data[1];
    end
  end

  // Read multiplexer
  logic [31:0] read_value;
  logic [1:0]  cand_index;
  logic [1:0]  cand_field;
  logic        cand_valid;
  logic [15:0] cand_disp;
  logic [16:0] cand_timing;
  logic [15:0] cand_freq;
  logic [15:0] cand_metric;

  assign cand_index = ar_word[3:2];
  assign cand_field = ar_word[1:0];
  assign cand_valid = best_valid[cand_index];
  assign cand_disp = best_disp[cand_index];
  assign cand_timing = best_timing[cand_index];
  assign cand_freq = best_freq[cand_index];
  assign cand_metric = best_metric[cand_index];

  always_comb begin
    read_value = '0;
    if (ar_word[9:4] == 6'd0) begin
      case (ar_word[3:0])
        WORD_ID[3:0]: read_value = BLOCK_ID;
        WORD_PARAM[3:0]: read_value = 32'(LANES);
        WORD_START[3:0]: read_value = {31'd0, start_pending};
        WORD_STATUS[3:0]: read_value = {28'd0, start_pending, status_result, status_done, status_busy};
        WORD_DISP_START[3:0]: read_value = {{16{cfg_disp_start[15]}}, cfg_disp_start};
        WORD_DISP_STEP[3:0]: read_value = {{16{cfg_disp_step[15]}}, cfg_disp_step};
        WORD_HYP_LAST[3:0]: read_value = {24'd0, cfg_hyp_last};
        WORD_SETTLE[3:0]: read_value = {16'd0, cfg_settle};
        WORD_HYP_DONE[3:0]: read_value = {23'd0, hyp_done};
        default: read_value = '0;
      endcase
    end else if (ar_word[9:4] == 6'd1) begin
      if (cand_valid) begin
        case (cand_field)
          2'd0: read_value = {1'b1, {15{cand_disp[15]}}, cand_disp};
          2'd1: read_value = {15'd0, cand_timing};
          2'd2: read_value = {{16{cand_freq[15]}}, cand_freq};
          default: read_value = {{16{cand_metric[15]}}, cand_metric};
        endcase
      end
    end
  end

  // Response channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= write_fire | (s_axi_bvalid & ~s_axi_bready);
      s_axi_rvalid <= read_fire | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

endmodule
