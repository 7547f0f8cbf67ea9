// TAP with the MBIST controller and the ten wrappers: reset with TCK idle,
// IDCODE, the IR capture right after reset, BYPASS, MBIST start and status
`timescale 1ps/1ps
module cfr_tap_tb;

  import cfr_mbist_pkg::*;

  localparam logic [31:0] IDCODE_VALUE = 32'h1CF0_1001;
  localparam int TCK_HALF = 10000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_mode = 1'b0;
  logic mbist_start;
  logic mbist_running;
  logic mbist_clear_run;
  logic [15:0] mbist_status;
  logic [15:0] tap_status;
  logic tap_status_valid;
  logic [63:0] sig_rdata;
  mbist_cmd_t [9:0] mbist_cmd;
  mbist_rsp_t [9:0] mbist_rsp;

  int passed = 0;
  int failed = 0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  cfr_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_mode(scan_mode),
    .mbist_start(mbist_start),
    .mbist_status(tap_status),
    .mbist_status_valid(tap_status_valid)
  );

  cfr_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .mbist_start(mbist_start),
    .mbist_running(mbist_running),
    .mbist_clear_run(mbist_clear_run),
    .mbist_status(mbist_status),
    .tap_status(tap_status),
    .tap_status_valid(tap_status_valid),
    .mbist_cmd(mbist_cmd),
    .mbist_rsp(mbist_rsp)
  );

  cfr_mbist_memories u_memories (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .engine_enable(1'b1),
    .delay_data(64'd0),
    .sig_req(1'b0),
    .sig_we(1'b0),
    .sig_addr(8'd0),
    .sig_wdata(64'd0),
    .sig_rdata(sig_rdata),
    .mbist_cmd(mbist_cmd),
    .mbist_rsp(mbist_rsp)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // one TCK cycle; TDO is sampled just before the rising edge
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic ignored;
    clock(tms_value, 1'b0, ignored);
  endtask

  // from Run-Test/Idle or Update, shift LENGTH bits LSB first, end in Run-Test/Idle
  task automatic shift(input bit instruction, input int length, input logic [31:0] value, output logic [31:0] captured);
    logic bit_out;
    step(1'b1);
    if (instruction)
      step(1'b1);
    step(1'b0);
    step(1'b0);
    captured = '0;
    for (int index = 0; index < length; index++) begin
      clock(index == length - 1, value[index], bit_out);
      captured[index] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic write_ir(input logic [3:0] instruction);
    logic [31:0] captured;
    shift(1'b1, 4, 32'(instruction), captured);
    check(captured[3:0] == 4'b0101, $sformatf("IR capture %b", captured[3:0]));
  endtask

  task automatic read_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    shift(1'b0, length, value, captured);
  endtask

  task automatic tap_reset();
    tms = 1'b1;
    #(TCK_HALF);
    trst_n = 1'b0;
    #(5 * TCK_HALF);
    trst_n = 1'b1;
    #(TCK_HALF);
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] captured;
    write_ir(4'b1001);
    read_dr(16, 32'h0, captured);
    status = captured[15:0];
  endtask

  task automatic mbist_run(input logic [15:0] expected, input bit reset_tap_in_run, input string name);
    logic [31:0] captured;
    logic [15:0] status;
    write_ir(4'b1000);
    read_dr(1, 32'h0, captured);
    write_ir(4'b1000);
    read_dr(1, 32'h1, captured);
    check(captured[0] == 1'b0, {name, ": START read back 0 before the write"});
    read_dr(1, 32'h1, captured);
    check(captured[0] == 1'b1, {name, ": START read back 1"});
    #(5us);
    read_status(status);
    check(status == 16'h0001, $sformatf("%s: status %h while running", name, status));
    if (reset_tap_in_run) begin
      tap_reset();
      step(1'b0);
      check(!mbist_start && mbist_running, {name, ": run goes on after a TAP reset"});
    end
    for (int poll = 0; poll < 40; poll++) begin
      #(10us);
      read_status(status);
      if (status[1])
        break;
    end
    check(status == expected, $sformatf("%s: status %h, expected %h", name, status, expected));
  endtask

  initial begin
    logic [31:0] captured;
    logic bit_out;

    // TCK idle through both resets; the reset needs an edge to act in every simulator
    #1;
    trst_n = 1'b0;
    #(20 * TCK_HALF);
    check(u_tap.state == u_tap.TEST_LOGIC_RESET && u_tap.ir == 4'b0001, "TAP reset with TCK idle");
    check(!$isunknown({tdo, mbist_start}), "TAP outputs known in reset");
    rst_n = 1'b1;
    #(20 * TCK_HALF);
    check(!$isunknown({mbist_running, mbist_clear_run, mbist_status}), "core MBIST outputs known");
    check(!mbist_running, "no run after reset");

    // TMS 0,1,1,0,0 from the release reaches Shift-IR, then IDCODE
    #(TCK_HALF);
    trst_n = 1'b1;
    #(TCK_HALF);
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    check(u_tap.state == u_tap.SHIFT_IR, $sformatf("state %0d after TMS 0,1,1,0,0", u_tap.state));
    captured = '0;
    for (int index = 0; index < 4; index++) begin
      clock(index == 3, index == 0, bit_out);
      captured[index] = bit_out;
    end
    check(captured[3:0] == 4'b0101, $sformatf("IR capture %b right after reset", captured[3:0]));
    step(1'b1);
    step(1'b0);
    read_dr(32, 32'h0, captured);
    check(captured == IDCODE_VALUE, $sformatf("IDCODE %h", captured));

    // IDCODE selected by reset
    write_ir(4'b1111);
    tap_reset();
    step(1'b0);
    read_dr(32, 32'h0, captured);
    check(captured == IDCODE_VALUE, $sformatf("IDCODE %h after reset", captured));

    // five TMS ones reset the instruction
    write_ir(4'b1111);
    repeat (5) step(1'b1);
    check(u_tap.state == u_tap.TEST_LOGIC_RESET && u_tap.ir == 4'b0001, "TMS reset");
    step(1'b0);

    // BYPASS, and an unused code acts as BYPASS
    write_ir(4'b1111);
    read_dr(9, 32'h0B3, captured);
    check(captured[8:0] == 9'h166, $sformatf("BYPASS %h", captured[8:0]));
    write_ir(4'b0110);
    read_dr(9, 32'h0B3, captured);
    check(captured[8:0] == 9'h166, $sformatf("code 0110 %h", captured[8:0]));

    // MBIST: clean run, then a stuck bit in u_sig1 with a TAP reset in the run
    mbist_run(16'h0002, 1'b0, "clean run");
    u_memories.u_sig1.u_macro.fault_addr = 8'd99;
    u_memories.u_sig1.u_macro.fault_bit = 6'd17;
    u_memories.u_sig1.u_macro.fault_value = 1'b1;
    u_memories.u_sig1.u_macro.fault_stuck = 1'b1;
    mbist_run({8'd99, 4'd1, 4'b0110}, 1'b1, "stuck bit");
    check(mbist_status == {8'd99, 4'd1, 4'b0110}, $sformatf("AXI mirror %h", mbist_status));

    // scan mode holds the TAP in reset
    write_ir(4'b1000);
    read_dr(1, 32'h1, captured);
    check(mbist_start, "START before scan mode");
    scan_mode = 1'b1;
    #(TCK_HALF);
    check(u_tap.state == u_tap.TEST_LOGIC_RESET && !mbist_start && u_tap.ir == 4'b0001, "scan mode resets the TAP");
    step(1'b0);
    check(u_tap.state == u_tap.TEST_LOGIC_RESET, "scan mode holds the TAP");
    scan_mode = 1'b0;
    check(u_memories.bank_clock_errors == 0, $sformatf("%0d edges with a wrong bank clock", u_memories.bank_clock_errors));

    $display("cfr_tap_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "cfr_tap_tb failed");
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "cfr_tap_tb timed out");
  end

endmodule
