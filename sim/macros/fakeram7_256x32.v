// Simulation model of the fakeram7_256x32 macro (256 x 32, single port)
`timescale 1ps/1ps
module fakeram7_256x32 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);
  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [31:0] wd_in;
  output reg [31:0] rd_out;

  reg [31:0] mem [0:255];

  // fault injection, set by testbenches through hierarchical names
  reg fault_stuck = 1'b0;
  reg fault_value = 1'b0;
  reg fault_short = 1'b0;
  reg [7:0] fault_addr = 0;
  reg [5:0] fault_bit = 0;
  reg [5:0] fault_other_bit = 0;

  // write replaces the word
  always @(posedge clk) begin : write_port
    reg [31:0] word;
    if (ce_in && we_in) begin
      word = wd_in;
      if (fault_short && addr_in == fault_addr) begin
        word[fault_bit] = wd_in[fault_bit] & wd_in[fault_other_bit];
        word[fault_other_bit] = wd_in[fault_bit] & wd_in[fault_other_bit];
      end
      if (fault_stuck && addr_in == fault_addr)
        word[fault_bit] = fault_value;
      mem[addr_in] <= word;
    end
  end

  // read data is unknown after any edge without a read
  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {32{1'bx}};
  end

endmodule
