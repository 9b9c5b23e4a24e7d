// Simulation model of fakeram_256x128

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer        index;

  // Overwrite on write and return the old word, as the macro does on a read during a write.
  // An unknown enable, write or address corrupts the whole array.
  always @(posedge clk) begin
    if (corrupt_mem_on_X_p && ((ce_in !== 1'b0 && ce_in !== 1'b1) ||
        (ce_in === 1'b1 && ((^we_in === 1'bx) || (^addr_in === 1'bx))))) begin
      for (index = 0; index < WORD_DEPTH; index = index + 1)
        mem[index] <= {BITS{1'bx}};
      rd_out <= {BITS{1'bx}};
    end else if (ce_in === 1'b1) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
