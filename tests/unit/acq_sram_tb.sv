// SRAM model bench

module acq_sram_tb;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] write_data = '0;
  logic [127:0] read_data;
  int           errors = 0;

  always #1 clk = !clk;

  acq_sram u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Issue one access and return the read data of the next cycle
  task automatic access(input bit is_write, input logic [7:0] where, input logic [127:0] data);
    enable = 1'b1;
    write = is_write;
    address = where;
    write_data = data;
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
  endtask

  task automatic expect_data(input string what, input logic [127:0] expected);
    if (read_data !== expected) begin
      $display("ERROR %s: read %h, expected %h", what, read_data, expected);
      errors++;
    end else begin
      $display("  %s", what);
    end
  endtask

  initial begin
    $display("SRAM model bench");
    @(negedge clk);
    access(1'b0, 8'd7, '0);
    expect_data("unwritten word reads unknown", {128{1'bx}});
    access(1'b1, 8'd5, {128{1'b1}});
    expect_data("write returns the old word", {128{1'bx}});
    access(1'b1, 8'd5, 128'h0123_4567_89ab_cdef_0000_0000_0000_0000);
    expect_data("second write returns the ones", {128{1'b1}});
    access(1'b0, 8'd5, '0);
    expect_data("zeros overwrite ones", 128'h0123_4567_89ab_cdef_0000_0000_0000_0000);
    @(negedge clk);
    expect_data("output unknown without enable", {128{1'bx}});
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
