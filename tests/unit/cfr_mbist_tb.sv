// MBIST controller with the ten wrappers: clean runs, injected faults, resets,
// scan mode during a run and on the signal memory's port
`timescale 1ps/1ps
module cfr_mbist_tb;

  import cfr_mbist_pkg::*;

  // seven backgrounds of 10 N operations over 1472 words, a gap after each, clear and drain
  localparam int RUN_CYCLES = 7 * (10 * 1472 + 10) + 1 + 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic engine_enable = 1'b1;
  logic [63:0] delay_data = '0;
  logic sig_req = 1'b0;
  logic sig_we = 1'b0;
  logic [7:0] sig_addr = '0;
  logic [63:0] sig_wdata = '0;
  logic [63:0] sig_rdata;
  logic mbist_running;
  logic mbist_clear_run;
  logic [15:0] mbist_status;
  logic [15:0] tap_status;
  logic tap_status_valid;
  mbist_cmd_t [9:0] mbist_cmd;
  mbist_rsp_t [9:0] mbist_rsp;

  int passed = 0;
  int failed = 0;
  int running_cycles = 0;
  int clear_run_cycles = 0;
  int fail_background [10];
  logic [9:0] fail_seen = '0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  always @(posedge clk)
    delay_data <= {$urandom, $urandom};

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
    .engine_enable(engine_enable),
    .delay_data(delay_data),
    .sig_req(sig_req),
    .sig_we(sig_we),
    .sig_addr(sig_addr),
    .sig_wdata(sig_wdata),
    .sig_rdata(sig_rdata),
    .mbist_cmd(mbist_cmd),
    .mbist_rsp(mbist_rsp)
  );

  // background in which each memory first failed
  logic [9:0] fail_previous = '0;

  always @(posedge clk) begin
    if (mbist_clear_run)
      fail_seen <= '0;
    for (int index = 0; index < 10; index++) begin
      fail_previous[index] <= mbist_rsp[index].fail;
      if (mbist_rsp[index].fail && !fail_previous[index]) begin
        fail_seen[index] <= 1'b1;
        fail_background[index] = u_mbist.background;
      end
    end
  end

  always @(posedge clk) begin
    if (mbist_running)
      running_cycles++;
    if (mbist_clear_run)
      clear_run_cycles++;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // Signal memory bypass: with scan_mode at 1 the read data is O of the
  // cycle before, the write data with ce, we and the address XORed into bits
  // 0 to 9, taken from the macro pins as driven (by the collar during a run).
  logic [63:0] sig_bank_model;
  logic sig_bank_known = 1'b0;
  int sig_scan_checks = 0;
  bit [3:0] sig_control_seen [10];
  bit [1:0] sig_data_seen [64];

  always @(posedge clk) begin : sig_bypass_check
    logic [63:0] control;
    control = {54'd0, u_memories.u_sig0.u_macro.addr_in, u_memories.u_sig0.u_macro.we_in,
               u_memories.u_sig0.u_macro.ce_in};
    if (scan_mode && sig_bank_known) begin
      if (sig_rdata !== sig_bank_model) begin
        failed++;
        $error("scan mode: u_sig0 read data %h, expected O %h of the cycle before", sig_rdata, sig_bank_model);
      end
      sig_scan_checks++;
    end
    if (scan_mode) begin
      sig_bank_model = u_memories.u_sig0.u_macro.wd_in ^ control;
      sig_bank_known = !$isunknown(sig_bank_model);
      for (int k = 0; k < 64; k++) begin
        if (k < 10)
          sig_control_seen[k][{control[k], u_memories.u_sig0.u_macro.wd_in[k]}] = 1'b1;
        else
          sig_data_seen[k][u_memories.u_sig0.u_macro.wd_in[k]] = 1'b1;
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // START from 0 to 1, then wait for the end of the run
  task automatic run(input bit expect_fail, input int expect_memory, input int expect_address, input string name);
    mbist_start = 1'b0;
    cycles(20);
    running_cycles = 0;
    clear_run_cycles = 0;
    mbist_start = 1'b1;
    cycles(10);
    check(mbist_running, {name, ": running after START"});
    check(clear_run_cycles == 1, $sformatf("%s: clear_run pulse of %0d cycles", name, clear_run_cycles));
    wait (!mbist_running);
    @(posedge clk);
    check(running_cycles == RUN_CYCLES, $sformatf("%s: run took %0d cycles, expected %0d", name, running_cycles, RUN_CYCLES));
    check(mbist_status[1:0] == 2'b10, $sformatf("%s: status %h not done", name, mbist_status));
    check(mbist_status[2] == expect_fail, $sformatf("%s: fail bit %b", name, mbist_status[2]));
    if (expect_fail) begin
      check(mbist_status[7:4] == 4'(expect_memory), $sformatf("%s: failing memory %0d, expected %0d", name, mbist_status[7:4], expect_memory));
      check(mbist_status[15:8] == 8'(expect_address), $sformatf("%s: failing address %0d, expected %0d", name, mbist_status[15:8], expect_address));
    end else begin
      check(mbist_status[15:4] == '0, $sformatf("%s: status %h", name, mbist_status));
    end
    wait (tap_status_valid && tap_status == mbist_status);
    check(1'b1, {name, ": TAP copy follows"});
  endtask

  task automatic clear_faults();
    u_memories.u_sig0.u_macro.fault_stuck = 1'b0;
    u_memories.u_sig0.u_macro.fault_short = 1'b0;
    u_memories.u_mask1.u_macro.fault_stuck = 1'b0;
    u_memories.u_mask1.u_macro.fault_short = 1'b0;
    u_memories.u_fwd_delay32.g_macro.u_macro.fault_stuck = 1'b0;
    u_memories.u_fwd_delay32.g_macro.u_macro.fault_short = 1'b0;
    u_memories.u_fwd_delay64.g_macro.u_macro.fault_stuck = 1'b0;
    u_memories.u_fwd_delay64.g_macro.u_macro.fault_short = 1'b0;
    u_memories.u_inv_delay64.g_macro.u_macro.fault_stuck = 1'b0;
    u_memories.u_inv_delay64.g_macro.u_macro.fault_short = 1'b0;
  endtask

  initial begin
    // START high while the reset ends is no start
    mbist_start = 1'b1;
    cycles(10);
    rst_n = 1'b1;
    cycles(200);
    check(!mbist_running && mbist_status == '0, "no run from a START already high at reset");
    wait (tap_status_valid);
    check(tap_status == '0, "TAP copy is zero after reset");

    run(1'b0, 0, 0, "clean");

    // stuck-at 1 in u_inv_delay64
    u_memories.u_inv_delay64.g_macro.u_macro.fault_addr = 6'd37;
    u_memories.u_inv_delay64.g_macro.u_macro.fault_bit = 6'd60;
    u_memories.u_inv_delay64.g_macro.u_macro.fault_value = 1'b1;
    u_memories.u_inv_delay64.g_macro.u_macro.fault_stuck = 1'b1;
    run(1'b1, 8, 37, "stuck bit");
    check(fail_background[8] == 0, $sformatf("stuck bit: found in background %0d", fail_background[8]));

    // Bits 3 and 5 of u_mask1 shorted: equal in backgrounds 0 and 1, the first
    // failure must come in background 2, and memory 3 is reported before 8.
    u_memories.u_mask1.u_macro.fault_addr = 8'd200;
    u_memories.u_mask1.u_macro.fault_bit = 6'd3;
    u_memories.u_mask1.u_macro.fault_other_bit = 6'd5;
    u_memories.u_mask1.u_macro.fault_short = 1'b1;
    run(1'b1, 3, 200, "short in mask");
    check(fail_seen[3] && fail_background[3] == 2, $sformatf("short in mask: found in background %0d", fail_background[3]));
    check(fail_seen[8], "short in mask: memory 8 still fails");

    // bits 12 and 44 differ only in the background alternating every 32 bits
    clear_faults();
    u_memories.u_fwd_delay32.g_macro.u_macro.fault_addr = 5'd31;
    u_memories.u_fwd_delay32.g_macro.u_macro.fault_bit = 6'd12;
    u_memories.u_fwd_delay32.g_macro.u_macro.fault_other_bit = 6'd44;
    u_memories.u_fwd_delay32.g_macro.u_macro.fault_short = 1'b1;
    run(1'b1, 6, 31, "short in fwd_delay32");
    check(fail_seen == 10'b00_0100_0000 && fail_background[6] == 6, $sformatf("short in fwd_delay32: found in background %0d", fail_background[6]));

    // bits 62 and 63 differ only in the background alternating every bit
    clear_faults();
    u_memories.u_fwd_delay64.g_macro.u_macro.fault_addr = 6'd41;
    u_memories.u_fwd_delay64.g_macro.u_macro.fault_bit = 6'd62;
    u_memories.u_fwd_delay64.g_macro.u_macro.fault_other_bit = 6'd63;
    u_memories.u_fwd_delay64.g_macro.u_macro.fault_short = 1'b1;
    run(1'b1, 5, 41, "short in fwd_delay64");
    check(fail_seen == 10'b00_0010_0000 && fail_background[5] == 1, $sformatf("short in fwd_delay64: found in background %0d", fail_background[5]));

    // stuck-at 0 in u_sig0 word 0
    clear_faults();
    u_memories.u_sig0.u_macro.fault_addr = 8'd0;
    u_memories.u_sig0.u_macro.fault_bit = 6'd0;
    u_memories.u_sig0.u_macro.fault_value = 1'b0;
    u_memories.u_sig0.u_macro.fault_stuck = 1'b1;
    run(1'b1, 0, 0, "stuck bit in sig0");

    // Scan mode from inside the first write element of u_fwd_delay128
    // (memory 4) into its first read element. The compare of the first read
    // sees O, whose bit 0 carries ren, so memory 4 fails at word 0, and every
    // other memory passes with scan_mode back at 0.
    clear_faults();
    fork
      run(1'b1, 4, 0, "scan mode in memory 4");
      begin
        wait (mbist_running);
        cycles(1 + 4 * 17927 + 60);
        @(negedge clk);
        scan_mode = 1'b1;
        cycles(300);
        @(negedge clk);
        scan_mode = 1'b0;
      end
    join
    check(fail_seen == 10'b00_0001_0000 && fail_background[4] == 0,
          $sformatf("scan mode in memory 4: failures %b, first in background %0d", fail_seen, fail_background[4]));

    // core reset in mid-run clears the run and the status
    clear_faults();
    mbist_start = 1'b0;
    cycles(20);
    mbist_start = 1'b1;
    cycles(30000);
    check(mbist_running, "reset in run: running");
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    cycles(2);
    check(!mbist_running && mbist_status == '0, $sformatf("reset in run: status %h", mbist_status));
    cycles(2000);
    check(!mbist_running, "reset in run: START still high starts nothing");
    wait (tap_status_valid);
    check(tap_status == '0, "reset in run: TAP copy cleared");

    // functional port back after the runs
    @(negedge clk);
    sig_req = 1'b1;
    sig_we = 1'b1;
    sig_addr = 8'd77;
    sig_wdata = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    sig_we = 1'b0;
    @(negedge clk);
    sig_req = 1'b0;
    check(sig_rdata == 64'h0123_4567_89AB_CDEF, $sformatf("functional read %h", sig_rdata));

    // signal memory port in scan mode, then the words written there read back in function
    begin
      logic [63:0] written [logic [7:0]];
      @(negedge clk);
      scan_mode = 1'b1;
      for (int i = 0; i < 4000; i++) begin
        @(negedge clk);
        sig_req = $urandom_range(99) < 70;
        sig_we = $urandom_range(99) < 40;
        sig_addr = 8'($urandom);
        sig_wdata = {$urandom, $urandom};
        if (sig_req && sig_we)
          written[sig_addr] = sig_wdata;
      end
      @(negedge clk);
      sig_req = 1'b0;
      @(negedge clk);
      scan_mode = 1'b0;
      foreach (written[address]) begin
        @(negedge clk);
        sig_req = 1'b1;
        sig_we = 1'b0;
        sig_addr = address;
        @(negedge clk);
        sig_req = 1'b0;
        check(sig_rdata === written[address], $sformatf("word %0d after scan mode: %h, written %h", address, sig_rdata, written[address]));
      end
    end
    check(sig_scan_checks > 4000, $sformatf("only %0d scan-mode reads of u_sig0 checked", sig_scan_checks));
    for (int k = 0; k < 64; k++) begin
      if (k < 10)
        check(sig_control_seen[k] == 4'b1111, $sformatf("bit %0d of u_sig0's O seen with control and data %b only", k, sig_control_seen[k]));
      else
        check(sig_data_seen[k] == 2'b11, $sformatf("bit %0d of u_sig0's O seen at %b only", k, sig_data_seen[k]));
    end
    check(u_memories.bank_clock_errors == 0, $sformatf("%0d edges with a wrong bank clock", u_memories.bank_clock_errors));

    $display("cfr_mbist_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "cfr_mbist_tb failed");
    $finish;
  end

  initial begin
    #2s;
    $fatal(1, "cfr_mbist_tb timed out");
  end

endmodule
