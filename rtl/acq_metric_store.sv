// Metric store

module acq_metric_store #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   sram_clk,
  input  logic                   rst_n,
  input  logic                   group_valid,
  input  logic [10:0]            group_offset,
  input  logic                   group_pass_first,
  input  logic                   group_pass_last,
  input  logic [LANES-1:0][21:0] lane_p_re,
  input  logic [LANES-1:0][21:0] lane_p_im,
  input  logic [LANES-1:0][20:0] lane_r,
  output logic                   final_valid,
  output logic [10:0]            final_offset,
  output logic                   final_last,
  output logic [LANES-1:0][21:0] final_s_re,
  output logic [LANES-1:0][21:0] final_s_im,
  output logic [LANES-1:0][19:0] final_s_r,
  output logic                   clock_enable
);

  localparam int WORDS = LANES / 2;

  logic [3:0]                read_select;
  logic [3:0]                write_select;
  logic [3:0]                enable;
  logic [3:0][7:0]           address;
  logic [3:0][127:0]         write_word;
  logic [3:0][127:0]         bank_data;
  logic                      data_valid;
  logic                      data_first;
  logic                      data_last;
  logic [10:0]               data_offset;
  logic                      sum_valid;
  logic                      sum_last;
  logic [10:0]               sum_offset;
  logic                      write_valid;
  logic [10:0]               write_offset;

  // Word w = d / 2 of offset d is in bank w mod 4 at address d / 8
  function automatic logic [1:0] bank_of(input logic [2:1] offset, input logic word);
    return {offset[2], (LANES == 4) ? word : offset[1]};
  endfunction

  // Read the group, except in the first pass, and write back the group read three cycles ago
  always_comb begin
    read_select = 4'd0;
    write_select = 4'd0;
    for (int word = 0; word < WORDS; word++) begin
      read_select[bank_of(group_offset[2:1], 1'(word))] = group_valid & !group_pass_first;
      write_select[bank_of(write_offset[2:1], 1'(word))] = write_valid;
    end
    for (int bank = 0; bank < 4; bank++) begin
      enable[bank] = read_select[bank] | write_select[bank];
      address[bank] = write_select[bank] ? write_offset[10:3] : group_offset[10:3];
      write_word[bank] = {final_s_r[2 * (bank % WORDS) + 1], final_s_im[2 * (bank % WORDS) + 1],
                          final_s_re[2 * (bank % WORDS) + 1], final_s_r[2 * (bank % WORDS)],
                          final_s_im[2 * (bank % WORDS)], final_s_re[2 * (bank % WORDS)]};
    end
  end

  acq_sram u_m0 (
    .clk        (sram_clk),
    .enable     (enable[0]),
    .write      (write_select[0]),
    .address    (address[0]),
    .write_data (write_word[0]),
    .read_data  (bank_data[0])
  );

  acq_sram u_m1 (
    .clk        (sram_clk),
    .enable     (enable[1]),
    .write      (write_select[1]),
    .address    (address[1]),
    .write_data (write_word[1]),
    .read_data  (bank_data[1])
  );

  acq_sram u_m2 (
    .clk        (sram_clk),
    .enable     (enable[2]),
    .write      (write_select[2]),
    .address    (address[2]),
    .write_data (write_word[2]),
    .read_data  (bank_data[2])
  );

  acq_sram u_m3 (
    .clk        (sram_clk),
    .enable     (enable[3]),
    .write      (write_select[3]),
    .address    (address[3]),
    .write_data (write_word[3]),
    .read_data  (bank_data[3])
  );

  // Advance the read, sum and write stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      sum_valid <= 1'b0;
      write_valid <= 1'b0;
      final_valid <= 1'b0;
      final_last <= 1'b0;
    end else begin
      data_valid <= group_valid;
      sum_valid <= data_valid;
      write_valid <= sum_valid;
      final_valid <= sum_valid & sum_last;
      final_last <= sum_valid & sum_last & (sum_offset == 11'(2048 - LANES));
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      data_first <= group_pass_first;
      data_last <= group_pass_last;
      data_offset <= group_offset;
    end
    if (data_valid) begin
      sum_last <= data_last;
      sum_offset <= data_offset;
    end
    if (sum_valid)
      write_offset <= sum_offset;
  end

  assign final_offset = write_offset;

  // Register the stored sums, or zero in the first pass of a hypothesis, and accumulate them
  // with truncation and saturation.
  // Only the upper limits of S_re and S_r are clamped. Over four captures P_re >> 1 is at
  // least -520,192 and |P_im >> 1| at most 522,240, so no other limit can be reached.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0][63:0] halves;
    logic [63:0]      stored;
    logic [21:0]      s_re;
    logic [21:0]      s_im;
    logic [19:0]      s_r;

    assign halves = {bank_data[3][64 * (lane % 2) +: 64], bank_data[2][64 * (lane % 2) +: 64],
                     bank_data[1][64 * (lane % 2) +: 64], bank_data[0][64 * (lane % 2) +: 64]};

    always_ff @(posedge clk) begin
      if (data_valid)
        stored <= data_first ? 64'd0 : halves[bank_of(data_offset[2:1], 1'(lane / 2))];
    end

    always_ff @(posedge clk) begin
      if (sum_valid) begin
        s_re <= saturate_re(23'(signed'(stored[21:0])) + 23'(signed'(lane_p_re[lane][21:1])));
        s_im <= stored[43:22] + 22'(signed'(lane_p_im[lane][21:1]));
        s_r <= saturate_r(21'(stored[63:44]) + 21'(lane_r[lane][20:2]));
      end
    end

    assign final_s_re[lane] = s_re;
    assign final_s_im[lane] = s_im;
    assign final_s_r[lane] = s_r;
  end

  assign clock_enable = group_valid | data_valid | sum_valid | write_valid;

  // Check the bank schedule once the unit has been reset.
  // The flag keeps a random power-up state from being judged. It drives nothing but the
  // assertion, so synthesis removes it.
  always @(posedge sram_clk) begin : check
    static logic reset_seen = 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert ((read_select & write_select) == 4'd0);
  end

  function automatic logic [21:0] saturate_re(input logic [22:0] value);
    return (value[22:21] == 2'b01) ? 22'h1fffff : value[21:0];
  endfunction

  function automatic logic [19:0] saturate_r(input logic [20:0] value);
    return value[20] ? 20'hfffff : value[19:0];
  endfunction

endmodule
