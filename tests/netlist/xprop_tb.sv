// Reset from an unknown start: after the resets every control output is known
`timescale 1ps/1ps
module xprop_tb;

  `include "netlist_dut.svh"
  `include "netlist_tap.svh"

  localparam int RESET_CYCLES = 32;
  localparam int WATCH_CYCLES = 512;

  int checks = 0;
  int failures = 0;
  bit reported [string];
  // The chains drive scan_out from their last flop, which may hold no reset;
  // +scan_out_free reports an unknown scan_out without failing on it.
  bit scan_out_free = 1'b0;
  int scan_out_unknown = 0;

  function automatic void expect_known(input logic [15:0] value, input string name, input string when);
    checks++;
    if (!$isunknown(value))
      return;
    failures++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("%s is %b %s", name, value, when);
    end
  endfunction

  task automatic check_outputs(input string when);
    expect_known(16'(in_ready), "in_ready", when);
    expect_known(16'(out_valid), "out_valid", when);
    expect_known(16'(axi_awready), "axi_awready", when);
    expect_known(16'(axi_wready), "axi_wready", when);
    expect_known(16'(axi_bvalid), "axi_bvalid", when);
    expect_known(16'(axi_arready), "axi_arready", when);
    expect_known(16'(axi_rvalid), "axi_rvalid", when);
    if (!scan_out_free)
      expect_known(scan_out, "scan_out", when);
    else if ($isunknown(scan_out))
      scan_out_unknown++;
  endtask

  // One AXI read, driven and sampled on falling clk_core edges. An unknown
  // ready or valid counts as low, so a read that never completes fails.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit answered);
    int waited = 0;
    answered = 1'b0;
    data = 'x;
    @(negedge clk_core);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (!(axi_arready === 1'b1 && clk_axi === 1'b0) && waited < 64) begin
      @(negedge clk_core);
      waited++;
    end
    @(negedge clk_core);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1 && waited < 64) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 64)
      return;
    answered = 1'b1;
    data = axi_rdata;
    axi_rready = 1'b1;
    @(posedge clk_axi);
    @(negedge clk_core);
    axi_rready = 1'b0;
  endtask

  initial begin : watchdog
    #(10_000_000);
    $fatal(1, "XPROP FAIL: watchdog");
  end

  initial begin : stimulus
    logic tdo_bit;
    logic [31:0] captured;
    logic [31:0] status;
    bit answered;

    scan_out_free = $test$plusargs("scan_out_free");

    // Readies low, so that a valid flop without its reset would hold its X
    out_ready = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;

    // Resets with the core clocks running and tck idle
    #(1000);
    trst_n = 1'b0;
    clocks_on = 1'b1;
    repeat (RESET_CYCLES)
      @(posedge clk_core);
    @(negedge clk_core);
    trst_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_core_n = 1'b1;

    // Outputs from the release on
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      check_outputs($sformatf("%0d core cycles after the resets ended", cycle));
      @(negedge clk_core);
    end

    // STATUS after the datapath reset: CLIP_SEEN has no reset of its own
    axi_read(12'h008, status, answered);
    if (!answered) begin
      failures++;
      $error("STATUS read not answered after the resets");
    end
    expect_known(16'(status[6]), "STATUS.CLIP_SEEN", "in a read after the resets");

    // tdo is defined in the shift states only: 0, 1, 1, 0, 0 from
    // Test-Logic-Reset reaches Shift-IR, where IDCODE goes in, then a
    // Shift-DR of IDCODE
    tap_steps(16'b00110, 5);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, i == 0, tdo_bit);
      expect_known(16'(tdo_bit), "tdo", $sformatf("in Shift-IR, bit %0d", i));
    end
    tap_steps(16'b01, 2);
    tap_dr(32'h0, 32, captured);
    for (int i = 0; i < 32; i++)
      expect_known(16'(captured[i]), "tdo", $sformatf("in Shift-DR of IDCODE, bit %0d", i));
    check_outputs("after the TAP accesses");

    if (scan_out_unknown > 0)
      $display("XPROP NOTE: scan_out was unknown in %0d checks (last value %b), not judged", scan_out_unknown, scan_out);
    if (failures == 0)
      $display("XPROP PASS: %0d checks, no unknown control output", checks);
    else
      $error("XPROP FAIL: %0d of %0d checks saw an unknown", failures, checks);
    $finish;
  end

endmodule
