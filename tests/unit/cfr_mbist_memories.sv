// The ten SRAM wrappers with quiet functional ports, shared by the MBIST and TAP benches
module cfr_mbist_memories (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_mode,
  input  logic                            scan_en,
  input  logic                            engine_enable,
  input  logic [63:0]                     delay_data,
  input  logic                            sig_req,
  input  logic                            sig_we,
  input  logic [7:0]                      sig_addr,
  input  logic [63:0]                     sig_wdata,
  output logic [63:0]                     sig_rdata,
  input  cfr_mbist_pkg::mbist_cmd_t [9:0] mbist_cmd,
  output cfr_mbist_pkg::mbist_rsp_t [9:0] mbist_rsp
);

  logic [63:0] unused_rdata;
  logic [31:0] unused_eng_rdata0;
  logic [31:0] unused_eng_rdata1;
  logic [31:0] unused_sw_rdata0;
  logic [31:0] unused_sw_rdata1;
  logic [63:0] unused_fwd128;
  logic [63:0] unused_fwd64;
  logic [45:0] unused_fwd32;
  logic [63:0] unused_inv128;
  logic [63:0] unused_inv64;
  logic [45:0] unused_inv32;

  cfr_sram_sig u_sig0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .req(sig_req),
    .we(sig_we),
    .addr(sig_addr),
    .wdata(sig_wdata),
    .rdata(sig_rdata),
    .mbist_cmd(mbist_cmd[0]),
    .mbist_rsp(mbist_rsp[0])
  );

  cfr_sram_sig u_sig1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .req(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata(64'd0),
    .rdata(unused_rdata),
    .mbist_cmd(mbist_cmd[1]),
    .mbist_rsp(mbist_rsp[1])
  );

  cfr_sram_mask u_mask0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .eng_read(1'b0),
    .eng_addr(8'd0),
    .eng_rdata(unused_eng_rdata0),
    .sw_req(1'b0),
    .sw_we(1'b0),
    .sw_addr(8'd0),
    .sw_wdata(32'd0),
    .sw_rdata(unused_sw_rdata0),
    .mbist_cmd(mbist_cmd[2]),
    .mbist_rsp(mbist_rsp[2])
  );

  cfr_sram_mask u_mask1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .eng_read(1'b0),
    .eng_addr(8'd0),
    .eng_rdata(unused_eng_rdata1),
    .sw_req(1'b0),
    .sw_we(1'b0),
    .sw_addr(8'd0),
    .sw_wdata(32'd0),
    .sw_rdata(unused_sw_rdata1),
    .mbist_cmd(mbist_cmd[3]),
    .mbist_rsp(mbist_rsp[3])
  );

  cfr_sram_delay #(.DEPTH(128), .WIDTH(64)) u_fwd_delay128 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(delay_data),
    .out_data(unused_fwd128),
    .mbist_cmd(mbist_cmd[4]),
    .mbist_rsp(mbist_rsp[4])
  );

  cfr_sram_delay #(.DEPTH(64), .WIDTH(64)) u_fwd_delay64 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(delay_data),
    .out_data(unused_fwd64),
    .mbist_cmd(mbist_cmd[5]),
    .mbist_rsp(mbist_rsp[5])
  );

  cfr_sram_delay #(.DEPTH(32), .WIDTH(46)) u_fwd_delay32 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(delay_data[45:0]),
    .out_data(unused_fwd32),
    .mbist_cmd(mbist_cmd[6]),
    .mbist_rsp(mbist_rsp[6])
  );

  cfr_sram_delay #(.DEPTH(128), .WIDTH(64)) u_inv_delay128 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(delay_data),
    .out_data(unused_inv128),
    .mbist_cmd(mbist_cmd[7]),
    .mbist_rsp(mbist_rsp[7])
  );

  cfr_sram_delay #(.DEPTH(64), .WIDTH(64)) u_inv_delay64 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(delay_data),
    .out_data(unused_inv64),
    .mbist_cmd(mbist_cmd[8]),
    .mbist_rsp(mbist_rsp[8])
  );

  cfr_sram_delay #(.DEPTH(32), .WIDTH(46)) u_inv_delay32 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(delay_data[45:0]),
    .out_data(unused_inv32),
    .mbist_cmd(mbist_cmd[9]),
    .mbist_rsp(mbist_rsp[9])
  );

  // a test read must never return unknown data
  logic [9:0] compare;
  logic [9:0] unknown;

  assign compare = {u_inv_delay32.u_collar.compare, u_inv_delay64.u_collar.compare,
                    u_inv_delay128.u_collar.compare, u_fwd_delay32.u_collar.compare,
                    u_fwd_delay64.u_collar.compare, u_fwd_delay128.u_collar.compare,
                    u_mask1.u_collar.compare, u_mask0.u_collar.compare,
                    u_sig1.u_collar.compare, u_sig0.u_collar.compare};
  assign unknown = {$isunknown(u_inv_delay32.read_data), $isunknown(u_inv_delay64.read_data),
                    $isunknown(u_inv_delay128.read_data), $isunknown(u_fwd_delay32.read_data),
                    $isunknown(u_fwd_delay64.read_data), $isunknown(u_fwd_delay128.read_data),
                    $isunknown(u_mask1.read_data), $isunknown(u_mask0.read_data),
                    $isunknown(u_sig1.read_data), $isunknown(u_sig0.read_data)};

  always @(posedge clk)
    if ((compare & unknown) != '0)
      $error("unknown read data under test, memories %b", compare & unknown);

  // Each bypass bank is clocked at an edge exactly when scan_mode | scan_en
  // was high just before it, which its clock gate latches while clk is low.
  logic [9:0] bank_clocks;
  int bank_clock_errors = 0;

  assign bank_clocks = {u_inv_delay32.u_bypass.bank_clk, u_inv_delay64.u_bypass.bank_clk,
                        u_inv_delay128.u_bypass.bank_clk, u_fwd_delay32.u_bypass.bank_clk,
                        u_fwd_delay64.u_bypass.bank_clk, u_fwd_delay128.u_bypass.bank_clk,
                        u_mask1.u_bypass.bank_clk, u_mask0.u_bypass.bank_clk,
                        u_sig1.u_bypass.bank_clk, u_sig0.u_bypass.bank_clk};

  always @(posedge clk) begin : bank_clock_check
    logic enable_at_edge;
    enable_at_edge = scan_mode | scan_en;
    #1;
    if (bank_clocks !== {10{enable_at_edge}}) begin
      bank_clock_errors++;
      $error("bank clocks %b at an edge with scan_mode | scan_en %b", bank_clocks, enable_at_edge);
    end
  end

endmodule
