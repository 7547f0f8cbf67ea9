// Simulation model of the fakeregfile_64x64 macro (64 x 64, one read and one write port)
`timescale 1ps/1ps
module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  raddr_in,
  rdata_out,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);
  input rclk;
  input wclk;
  input ren_in;
  input [5:0] raddr_in;
  output reg [63:0] rdata_out;
  input wen_in;
  input [5:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  reg [63:0] mem [0:63];

  // fault injection, set by testbenches through hierarchical names
  reg fault_stuck = 1'b0;
  reg fault_value = 1'b0;
  reg fault_short = 1'b0;
  reg [5:0] fault_addr = 0;
  reg [5:0] fault_bit = 0;
  reg [5:0] fault_other_bit = 0;

  // write replaces the bits where wmask_in is 1
  always @(posedge wclk) begin : write_port
    reg [63:0] word;
    if (wen_in) begin
      word = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (fault_short && waddr_in == fault_addr) begin
        word[fault_bit] = word[fault_bit] & word[fault_other_bit];
        word[fault_other_bit] = word[fault_bit];
      end
      if (fault_stuck && waddr_in == fault_addr)
        word[fault_bit] = fault_value;
      mem[waddr_in] <= word;
    end
  end

  // Read data is unknown after an edge without a read, and after a read of
  // the word written at the same edge (both clocks are one clock here).
  always @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in))
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
