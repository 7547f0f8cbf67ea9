// Signal memory bank: fakeram_256x64 with its MBIST collar
module cfr_sram_sig (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      req,
  input  logic                      we,
  input  logic [7:0]                addr,
  input  logic [63:0]               wdata,
  output logic [63:0]               rdata,
  input  cfr_mbist_pkg::mbist_cmd_t mbist_cmd,
  output cfr_mbist_pkg::mbist_rsp_t mbist_rsp
);

  logic        test_select;
  logic        test_read;
  logic        test_write;
  logic [7:0]  test_addr;
  logic [63:0] test_wdata;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  cfr_mbist_collar #(
    .WIDTH(64),
    .ADDR_WIDTH(8)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_cmd(mbist_cmd),
    .mbist_rsp(mbist_rsp),
    .test_select(test_select),
    .test_read(test_read),
    .test_write(test_write),
    .test_addr(test_addr),
    .test_wdata(test_wdata),
    .macro_rdata(macro_rdata)
  );

  // pin mux
  assign macro_ce = test_select ? (test_read | test_write) : req;
  assign macro_we = test_select ? test_write : we;
  assign macro_addr = test_select ? test_addr : addr;
  assign macro_wdata = test_select ? test_wdata : wdata;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  assign rdata = macro_rdata;

endmodule
