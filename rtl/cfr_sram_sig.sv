// Signal memory bank: fakeram_256x64 with its MBIST collar and its scan
// bypass; every reader, the collar too, sees the bypassed read data
module cfr_sram_sig (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  input  logic                      scan_en,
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
  logic [63:0] observe;
  logic [63:0] read_data;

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
    .macro_rdata(read_data)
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

  // scan bypass: bank bit 0 sees ce, bit 1 we, bits 2 to 9 the address
  cfr_scan_observe #(
    .WIDTH(64),
    .CONTROLS(10)
  ) u_observe (
    .data(macro_wdata),
    .control({macro_addr, macro_we, macro_ce}),
    .observe(observe)
  );

  cfr_scan_bypass #(
    .WIDTH(64)
  ) u_bypass (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .observe(observe),
    .macro_rdata(macro_rdata),
    .rdata(read_data)
  );

  assign rdata = read_data;

endmodule
