// FFT delay line on a two-clock regfile, written and read every engine cycle,
// with its MBIST collar and its scan bypass, whose read data the read
// register and the collar see.
// In an engine cycle the read address leads the write address by two, since
// the read register out_data adds a cycle to the macro's own, so in_data
// comes out exactly DEPTH engine cycles later. In a stalled cycle nothing is
// written and the macro reads the last engine read's word again, so its
// output is still valid when out_data loads at the first engine edge after
// the stall, and no save register is needed.
module cfr_sram_delay #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic                      engine_enable,
  input  logic [WIDTH-1:0]          in_data,
  output logic [WIDTH-1:0]          out_data,
  input  cfr_mbist_pkg::mbist_cmd_t mbist_cmd,
  output cfr_mbist_pkg::mbist_rsp_t mbist_rsp
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);

  logic [ADDR_WIDTH-1:0] write_addr;
  logic [ADDR_WIDTH-1:0] read_addr;
  logic                  test_select;
  logic                  test_read;
  logic                  test_write;
  logic [ADDR_WIDTH-1:0] test_addr;
  logic [WIDTH-1:0]      test_wdata;
  logic                  macro_ren;
  logic                  macro_wen;
  logic [ADDR_WIDTH-1:0] macro_raddr;
  logic [ADDR_WIDTH-1:0] macro_waddr;
  logic [WIDTH-1:0]      macro_wdata;
  logic [WIDTH-1:0]      macro_rdata;
  logic [WIDTH-1:0]      observe;
  logic [WIDTH-1:0]      read_data;

  // ring addresses
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_addr <= '0;
    else if (engine_enable)
      write_addr <= write_addr + 1'b1;
  end

  assign read_addr = write_addr + (engine_enable ? ADDR_WIDTH'(2) : ADDR_WIDTH'(1));

  cfr_mbist_collar #(
    .WIDTH(WIDTH),
    .ADDR_WIDTH(ADDR_WIDTH)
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
  assign macro_ren = test_select ? test_read : 1'b1;
  assign macro_wen = test_select ? test_write : engine_enable;
  assign macro_raddr = test_select ? test_addr : read_addr;
  assign macro_waddr = test_select ? test_addr : write_addr;
  assign macro_wdata = test_select ? test_wdata : in_data;

  // the same block name in every branch keeps the path <wrapper>.g_macro.u_macro
  if (DEPTH == 128) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk(clk),
      .wclk(clk),
      .ren_in(macro_ren),
      .raddr_in(macro_raddr),
      .rdata_out(macro_rdata),
      .wen_in(macro_wen),
      .waddr_in(macro_waddr),
      .wdata_in(macro_wdata),
      .wmask_in({WIDTH{1'b1}})
    );
  end else if (DEPTH == 64) begin : g_macro
    fakeregfile_64x64 u_macro (
      .rclk(clk),
      .wclk(clk),
      .ren_in(macro_ren),
      .raddr_in(macro_raddr),
      .rdata_out(macro_rdata),
      .wen_in(macro_wen),
      .waddr_in(macro_waddr),
      .wdata_in(macro_wdata),
      .wmask_in({WIDTH{1'b1}})
    );
  end else begin : g_macro
    fakeregfile_32x46 u_macro (
      .rclk(clk),
      .wclk(clk),
      .ren_in(macro_ren),
      .raddr_in(macro_raddr),
      .rdata_out(macro_rdata),
      .wen_in(macro_wen),
      .waddr_in(macro_waddr),
      .wdata_in(macro_wdata),
      .wmask_in({WIDTH{1'b1}})
    );
  end

  // scan bypass: bank bit 0 sees ren, bit 1 wen, then the read address and
  // the write address, low bit first
  cfr_scan_observe #(
    .WIDTH(WIDTH),
    .CONTROLS(2 + 2 * ADDR_WIDTH)
  ) u_observe (
    .data(macro_wdata),
    .control({macro_waddr, macro_raddr, macro_wen, macro_ren}),
    .observe(observe)
  );

  cfr_scan_bypass #(
    .WIDTH(WIDTH)
  ) u_bypass (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .observe(observe),
    .macro_rdata(macro_rdata),
    .rdata(read_data)
  );

  // read register
  always_ff @(posedge clk)
    if (engine_enable)
      out_data <= read_data;

endmodule
