// Sample store

module acq_sample_store (
  input  logic         clk,
  input  logic         sram_clk,
  input  logic         rst_n,
  input  logic         write_enable,
  input  logic         write_buffer,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic         read_zero,
  input  logic         read_buffer,
  input  logic         read_half,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic [3:0]          write_select;
  logic [3:0]          read_select;
  logic [3:0]          enable;
  logic [3:0][7:0]     address;
  logic [3:0][127:0]   bank_data;
  logic                read_pending;
  logic                zero_pending;
  logic [1:0]          read_bank;

  // Decode the bank of each access
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_select[bank] = write_enable & (write_buffer == bank[1]);
      read_select[bank] = read_enable & (read_buffer == bank[1]) & (read_half == bank[0]);
      enable[bank] = write_select[bank] | read_select[bank];
      address[bank] = write_select[bank] ? write_address : read_address;
    end
  end

  // Buffer A
  acq_sram u_s0 (
    .clk        (sram_clk),
    .enable     (enable[0]),
    .write      (write_select[0]),
    .address    (address[0]),
    .write_data (write_data[127:0]),
    .read_data  (bank_data[0])
  );

  acq_sram u_s1 (
    .clk        (sram_clk),
    .enable     (enable[1]),
    .write      (write_select[1]),
    .address    (address[1]),
    .write_data (write_data[255:128]),
    .read_data  (bank_data[1])
  );

  // Buffer B
  acq_sram u_s2 (
    .clk        (sram_clk),
    .enable     (enable[2]),
    .write      (write_select[2]),
    .address    (address[2]),
    .write_data (write_data[127:0]),
    .read_data  (bank_data[2])
  );

  acq_sram u_s3 (
    .clk        (sram_clk),
    .enable     (enable[3]),
    .write      (write_select[3]),
    .address    (address[3]),
    .write_data (write_data[255:128]),
    .read_data  (bank_data[3])
  );

  // Delay the read request by the SRAM access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      zero_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
      zero_pending <= read_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable)
      read_bank <= {read_buffer, read_half};
  end

  // Register the selected word, or zeros past the window
  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= bank_data[read_bank];
    else if (zero_pending)
      read_data <= 128'd0;
  end

  // Check that capture and correlator never share a buffer once the unit has been reset.
  // The flag keeps a random power-up state from being judged. It drives nothing but the
  // assertion, so synthesis removes it.
  always @(posedge sram_clk) begin : check
    static logic reset_seen = 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert ((write_select & read_select) == 4'd0);
  end

endmodule
