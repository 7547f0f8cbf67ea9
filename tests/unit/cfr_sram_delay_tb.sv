// Delay wrappers under random stalls in whole four-cycle frames, in function
// and in scan mode against the memory bypass
`timescale 1ps/1ps

// Pins and bypass of one delay wrapper. O is formed from the macro pins as
// driven: bit 0 ren, bit 1 wen, then the read and the write address, XORed
// into the write data. The read register takes it one cycle later.
module cfr_sram_delay_scan_check #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          scan_mode,
  input logic                          scan_en,
  input logic                          engine_enable,
  input logic [WIDTH-1:0]              in_data,
  input logic [WIDTH-1:0]              out_data,
  input logic                          ren,
  input logic                          wen,
  input logic [$clog2(DEPTH)-1:0]      raddr,
  input logic [$clog2(DEPTH)-1:0]      waddr,
  input logic [WIDTH-1:0]              wdata,
  input logic                          bank_clk
);

  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int CONTROL_BITS = 2 + 2 * ADDR_WIDTH;

  int passed = 0;
  int failed = 0;
  int scan_checks = 0;
  int bank_pulses = 0;
  bit [3:0] control_seen [CONTROL_BITS];
  bit [1:0] data_seen [WIDTH];

  logic [WIDTH-1:0] bank_model;
  logic bank_known = 1'b0;
  logic [WIDTH-1:0] out_model;
  logic out_known = 1'b0;
  logic [ADDR_WIDTH-1:0] last_raddr;
  logic [ADDR_WIDTH-1:0] last_waddr;
  logic last_engine = 1'b0;
  logic pins_known = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 10)
        $error("delay %0d: %s", DEPTH, what);
    end
  endtask

  always @(posedge clk) begin : bypass_check
    logic [WIDTH-1:0] control;
    logic [WIDTH-1:0] observe_now;

    control = WIDTH'({waddr, raddr, wen, ren});
    observe_now = wdata ^ control;

    // pins in function and scan alike
    if (rst_n) begin
      check(ren === 1'b1, "ren low outside MBIST");
      check(wen === engine_enable, $sformatf("wen %b in a cycle with engine_enable %b", wen, engine_enable));
      if (engine_enable) begin
        check(wdata === in_data, $sformatf("write data %h, in_data %h", wdata, in_data));
        check(raddr === waddr + ADDR_WIDTH'(2), $sformatf("engine cycle reads %0d, writes %0d", raddr, waddr));
      end else if (pins_known) begin
        check(raddr === last_raddr, $sformatf("stalled cycle reads %0d, the last engine read was %0d", raddr, last_raddr));
      end
      if (pins_known)
        check(waddr === last_waddr + ADDR_WIDTH'(last_engine), $sformatf("write address %0d after %0d", waddr, last_waddr));
      if (engine_enable)
        last_raddr = raddr;
      last_waddr = waddr;
      last_engine = engine_enable;
      pins_known = 1'b1;
    end else begin
      pins_known = 1'b0;
    end

    // read register
    if (scan_mode && out_known) begin
      check(out_data === out_model, $sformatf("scan mode: out_data %h, expected %h", out_data, out_model));
      scan_checks++;
    end
    if (engine_enable) begin
      out_model = bank_model;
      out_known = scan_mode && bank_known;
    end

    // bank
    if (scan_mode) begin
      bank_model = observe_now;
      bank_known = !$isunknown(observe_now);
      for (int k = 0; k < WIDTH; k++) begin
        if (k < CONTROL_BITS)
          control_seen[k][{control[k], wdata[k]}] = 1'b1;
        else
          data_seen[k][wdata[k]] = 1'b1;
      end
    end
  end

  // clock gate latches scan_mode | scan_en while clk is low
  always @(posedge clk) begin : bank_clock_check
    logic enable_at_edge;
    enable_at_edge = scan_mode | scan_en;
    #1;
    if (bank_clk === 1'b1)
      bank_pulses++;
    check(bank_clk === enable_at_edge, $sformatf("bank clock %b at an edge with scan_mode | scan_en %b", bank_clk, enable_at_edge));
  end

  // ren is 1 outside MBIST, so bit 0 is seen only with its control bit set
  task automatic final_checks(input int cycles);
    check(scan_checks > cycles / 2, $sformatf("only %0d scan-mode reads checked", scan_checks));
    check(bank_pulses == cycles, $sformatf("bank clocked %0d times in %0d scan-mode cycles", bank_pulses, cycles));
    for (int k = 0; k < WIDTH; k++) begin
      if (k == 0)
        check(control_seen[k][3:2] == 2'b11, $sformatf("bit 0 of O seen with ren and data %b only", control_seen[k]));
      else if (k < CONTROL_BITS)
        check(control_seen[k] == 4'b1111, $sformatf("bit %0d of O seen with control and data %b only", k, control_seen[k]));
      else
        check(data_seen[k] == 2'b11, $sformatf("bit %0d of O seen at %b only", k, data_seen[k]));
    end
  endtask

endmodule

module cfr_sram_delay_tb;

  import cfr_mbist_pkg::*;

  localparam int CYCLES = 40000;
  localparam int SCAN_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic engine_enable = 1'b0;
  logic [63:0] in_data = '0;
  logic [63:0] out128;
  logic [63:0] out64;
  logic [45:0] out32;
  mbist_rsp_t [2:0] mbist_rsp;

  logic [63:0] history [$];
  int engine_cycles = 0;
  int checked = 0;
  int passed = 0;
  int failed = 0;
  int frame_phase = 0;
  int enable_percent = 60;
  logic loaded_in_scan = 1'b0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  cfr_sram_delay #(.DEPTH(128), .WIDTH(64)) u_delay128 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(in_data),
    .out_data(out128),
    .mbist_cmd('0),
    .mbist_rsp(mbist_rsp[0])
  );

  cfr_sram_delay #(.DEPTH(64), .WIDTH(64)) u_delay64 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(in_data),
    .out_data(out64),
    .mbist_cmd('0),
    .mbist_rsp(mbist_rsp[1])
  );

  cfr_sram_delay #(.DEPTH(32), .WIDTH(46)) u_delay32 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(in_data[45:0]),
    .out_data(out32),
    .mbist_cmd('0),
    .mbist_rsp(mbist_rsp[2])
  );

  cfr_sram_delay_scan_check #(.DEPTH(128), .WIDTH(64)) u_check128 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(in_data),
    .out_data(out128),
    .ren(u_delay128.g_macro.u_macro.ren_in),
    .wen(u_delay128.g_macro.u_macro.wen_in),
    .raddr(u_delay128.g_macro.u_macro.raddr_in),
    .waddr(u_delay128.g_macro.u_macro.waddr_in),
    .wdata(u_delay128.g_macro.u_macro.wdata_in),
    .bank_clk(u_delay128.u_bypass.bank_clk)
  );

  cfr_sram_delay_scan_check #(.DEPTH(64), .WIDTH(64)) u_check64 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(in_data),
    .out_data(out64),
    .ren(u_delay64.g_macro.u_macro.ren_in),
    .wen(u_delay64.g_macro.u_macro.wen_in),
    .raddr(u_delay64.g_macro.u_macro.raddr_in),
    .waddr(u_delay64.g_macro.u_macro.waddr_in),
    .wdata(u_delay64.g_macro.u_macro.wdata_in),
    .bank_clk(u_delay64.u_bypass.bank_clk)
  );

  cfr_sram_delay_scan_check #(.DEPTH(32), .WIDTH(46)) u_check32 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .engine_enable(engine_enable),
    .in_data(in_data[45:0]),
    .out_data(out32),
    .ren(u_delay32.g_macro.u_macro.ren_in),
    .wen(u_delay32.g_macro.u_macro.wen_in),
    .raddr(u_delay32.g_macro.u_macro.raddr_in),
    .waddr(u_delay32.g_macro.u_macro.waddr_in),
    .wdata(u_delay32.g_macro.u_macro.wdata_in),
    .bank_clk(u_delay32.u_bypass.bank_clk)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20)
        $error("%s", what);
    end
  endtask

  function automatic logic [63:0] delayed(input int depth);
    return history[history.size() - 1 - depth];
  endfunction

  // engine side: in_data is an engine register, out_* is taken at enabled edges
  always @(posedge clk) begin
    if (rst_n && engine_enable) begin
      if (engine_cycles >= 128 && !scan_mode && !loaded_in_scan) begin
        check(out128 == delayed(128), $sformatf("delay 128 at engine cycle %0d: %h, expected %h", engine_cycles, out128, delayed(128)));
        check(out64 == delayed(64), $sformatf("delay 64 at engine cycle %0d: %h, expected %h", engine_cycles, out64, delayed(64)));
        check(out32 == delayed(32)[45:0], $sformatf("delay 32 at engine cycle %0d: %h, expected %h", engine_cycles, out32, delayed(32)));
        checked++;
      end
      loaded_in_scan = scan_mode;
      engine_cycles++;
      history.push_back({$urandom, $urandom});
      in_data <= history[history.size() - 1];
      if (history.size() > 200)
        void'(history.pop_front());
    end
  end

  // registered enable, changed at frame boundaries only
  always @(posedge clk) begin
    frame_phase <= (frame_phase + 1) % 4;
    if (frame_phase == 3)
      engine_enable <= ($urandom_range(99) < enable_percent);
  end

  initial begin
    history.push_back('0);
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CYCLES / 2) @(posedge clk);
    enable_percent = 100;
    repeat (2000) @(posedge clk);
    enable_percent = 25;
    repeat (CYCLES / 2) @(posedge clk);

    // Scan mode. The macros are still written, so the check against the
    // input DEPTH engine cycles earlier goes on once scan_mode is 0 again.
    enable_percent = 60;
    scan_mode <= 1'b1;
    repeat (SCAN_CYCLES) @(posedge clk);
    scan_mode <= 1'b0;
    repeat (CYCLES / 4) @(posedge clk);

    check(checked > 10000, $sformatf("only %0d engine cycles checked", checked));
    u_check128.final_checks(SCAN_CYCLES);
    u_check64.final_checks(SCAN_CYCLES);
    u_check32.final_checks(SCAN_CYCLES);
    passed += u_check128.passed + u_check64.passed + u_check32.passed;
    failed += u_check128.failed + u_check64.failed + u_check32.failed;
    $display("cfr_sram_delay_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "cfr_sram_delay_tb failed");
    $finish;
  end

endmodule
