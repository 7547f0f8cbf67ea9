// Mask bank: fakeram7_256x32 with a stall-safe engine read port, the software
// port, the MBIST collar and the scan bypass, whose read data every reader
// sees. The engine has priority, but the bank rule means
// both ports never ask in one cycle, and an assertion checks that.
// Engine read data goes through R (eng_rdata), which loads at enabled edges.
// A read whose data comes out during a stall is saved in S at the first
// stalled edge and handed to R at the first enabled edge after the stall, so
// the engine always sees a read's data exactly one engine cycle later.
module cfr_sram_mask (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic                      engine_enable,
  input  logic                      eng_read,
  input  logic [7:0]                eng_addr,
  output logic [31:0]               eng_rdata,
  input  logic                      sw_req,
  input  logic                      sw_we,
  input  logic [7:0]                sw_addr,
  input  logic [31:0]               sw_wdata,
  output logic [31:0]               sw_rdata,
  input  cfr_mbist_pkg::mbist_cmd_t mbist_cmd,
  output cfr_mbist_pkg::mbist_rsp_t mbist_rsp
);

  logic        eng_req;
  logic        test_select;
  logic        test_read;
  logic        test_write;
  logic [7:0]  test_addr;
  logic [31:0] test_wdata;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;
  logic [31:0] observe;
  logic [31:0] read_data;
  logic        last_read;
  logic        stalled;
  logic [31:0] saved_rdata;

  assign eng_req = eng_read & engine_enable;

  cfr_mbist_collar #(
    .WIDTH(32),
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

  // pin mux, engine first
  assign macro_ce = test_select ? (test_read | test_write) : (eng_req | sw_req);
  assign macro_we = test_select ? test_write : (!eng_req & sw_we);
  assign macro_addr = test_select ? test_addr : (eng_req ? eng_addr : sw_addr);
  assign macro_wdata = test_select ? test_wdata : sw_wdata;

  fakeram7_256x32 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  // scan bypass: bank bit 0 sees ce, bit 1 we, bits 2 to 9 the address
  cfr_scan_observe #(
    .WIDTH(32),
    .CONTROLS(10)
  ) u_observe (
    .data(macro_wdata),
    .control({macro_addr, macro_we, macro_ce}),
    .observe(observe)
  );

  cfr_scan_bypass #(
    .WIDTH(32)
  ) u_bypass (
    .clk(clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .observe(observe),
    .macro_rdata(macro_rdata),
    .rdata(read_data)
  );

  assign sw_rdata = read_data;

  // stall-safe engine read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read <= 1'b0;
      stalled <= 1'b0;
    end else begin
      last_read <= eng_req;
      stalled <= !engine_enable;
    end
  end

  // read data saved over a stall
  logic saved_clk;

  cfr_clock_gate u_saved_gate (
    .clk(clk),
    .enable(!engine_enable && last_read),
    .test_enable(scan_en),
    .gated_clk(saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved_rdata <= read_data;
  end

  always_ff @(posedge clk) begin
    if (engine_enable)
      eng_rdata <= stalled ? saved_rdata : read_data;
  end

  a_one_port: assert property (@(posedge clk) disable iff (!rst_n) !(eng_req && sw_req))
    else $error("engine and software request mask bank in one cycle");

endmodule
