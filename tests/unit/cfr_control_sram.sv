// Behavioural signal-memory macro for the control bench (256 x 64, single port)
module cfr_control_sram (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] memory [256];
  logic [31:0] cycle = '0;

  // read data lasts one cycle; afterwards the port shows a marked junk word
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (req && we)
      memory[addr] <= wdata;
    if (req && !we)
      rdata <= memory[addr];
    else
      rdata <= {32'hBAD0_BAD0, cycle};
  end

  always @(posedge clk) begin
    if (cycle > 2 && req !== 1'b0 && req !== 1'b1)
      $error("%m: unknown request");
    if (cycle > 2 && req === 1'b1 && $isunknown({we, addr}))
      $error("%m: unknown address or direction");
  end

  initial begin
    for (int i = 0; i < 256; i++)
      memory[i] = {32'hFEED_0000, 32'(i)};
  end

endmodule
