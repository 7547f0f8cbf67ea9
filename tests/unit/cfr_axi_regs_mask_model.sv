// Behavioural software port of one mask bank for the register bench
module cfr_axi_regs_mask_model (
  input  logic        clk,
  input  logic        sw_req,
  input  logic        sw_we,
  input  logic [7:0]  sw_addr,
  input  logic [31:0] sw_wdata,
  output logic [31:0] sw_rdata
);

  // Outside the cycle after a read the output carries a marker, as the macro's
  // output is not to be trusted then.
  localparam logic [31:0] NOT_VALID = 32'h5A5A_A5A5;

  logic [31:0] memory [256];
  logic        read_done;
  logic [31:0] read_data;
  int          writes;
  int          reads;

  initial begin
    writes = 0;
    reads = 0;
    read_done = 1'b0;
    read_data = '0;
  end

  always @(posedge clk) begin
    read_done <= sw_req && !sw_we;
    if (sw_req && sw_we) begin
      memory[sw_addr] <= sw_wdata;
      writes <= writes + 1;
    end
    if (sw_req && !sw_we) begin
      read_data <= memory[sw_addr];
      reads <= reads + 1;
    end
  end

  assign sw_rdata = read_done ? read_data : NOT_VALID;

endmodule
