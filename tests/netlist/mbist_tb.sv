// MBIST on a netlist by the steps of the MBIST description. With
// +fault_memory=N a stuck bit in that memory must be reported.
`timescale 1ps/1ps
module mbist_tb;

  `include "netlist_dut.svh"
  `include "netlist_tap.svh"
  `include "mbist_program.svh"

  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_PS = 10_000;

  int fault_memory = -1;
  int fault_address = 0;
  int fault_bit = 0;
  int fault_value = 1;
  // Core period of the MBIST description, or +core_period_ps=N
  int core_period_ps = CORE_PERIOD_PS;

  initial begin : watchdog
    #(TIMEOUT_PS + 64'(20_000_000));
    $fatal(1, "MBIST FAIL: watchdog");
  end

  // Run time from the controller's own registers, counted in clk_core edges.
  // They are sampled on the falling edge, away from their updates.
  longint core_edges = 0;
  longint start_edges = -1;
  longint running_edges = 0;
  longint done_edge = -1;
  longint copy_edge = -1;
  bit copy_dropped = 1'b0;

  longint tck_rise_edges = 0;
  int figure_errors = 0;

  always @(posedge clk_core)
    core_edges++;

  always @(posedge tck)
    tck_rise_edges = core_edges;

  always @(negedge clk_core) begin
    if (mbist_running_now() === 1'b1)
      running_edges++;
    if (start_edges >= 0 && done_edge < 0 && mbist_done_now() === 1'b1)
      done_edge = core_edges;
    if (done_edge >= 0 && copy_edge < 0) begin
      if (status_copy_valid_now() === 1'b0)
        copy_dropped = 1'b1;
      else if (copy_dropped && status_copy_valid_now() === 1'b1)
        copy_edge = core_edges;
    end
  end

  // The bench reads the controller's flops at the port's falling edge. With
  // the layout's delays at SS and 800 ps, DONE's flop changes 365 ps after
  // the port's rising edge, before that read, but the copy's valid flop
  // changes 407 to 410 ps after it, behind the read at 400 ps, so the copy
  // is counted one core cycle late (1,026 against the description's 1,025).
  // The copy itself stays in clk_core.
`ifdef NETLIST_TIMED
  localparam int COPY_SLACK = 1;
`else
  localparam int COPY_SLACK = 0;
`endif

  function automatic void expect_figure(input string name, input longint measured, input longint described,
                                        input int slack = 0);
    if (measured >= described && measured <= described + slack)
      return;
    figure_errors++;
    $error("%s took %0d clk_core cycles, the MBIST description gives %0d", name, measured, described);
  endfunction

  initial begin : stimulus
    logic [STATUS_WIDTH-1:0] status;
    logic [STATUS_WIDTH-1:0] expected;
    time started;
    int polls;

    void'($value$plusargs("fault_memory=%d", fault_memory));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    $display("MBIST core period %0d ps, tck period %0d ps", core_period_ps, 2 * TAP_HALF_PS);
    tck_half_ps = TAP_HALF_PS;
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_period_ps / 2;

    // The static inputs, scan_en and scan_mode among them, hold their values
    // from time zero and settle before the clocks start. With the layout's
    // delays at SS, scan_en's value of time zero reaches the last SE pin
    // 1.66 ns later, through the repair's chain of 20 buffers; with the
    // clocks started at 1 ns, the first edges of gated clocks, unknown while
    // their enables settle, came with SE still unknown and failed setup on
    // 67 flops at 800 ps (run 23). The settle time is the capture
    // procedures' 10 core periods at the slower grade.
    #(SETTLE_PS);
    // Resets with the core clocks running, tck idle and TMS high
    trst_n = 1'b0;
    clocks_on = 1'b1;
    repeat (RESET_CYCLES)
      @(posedge clk_core);
    @(negedge clk_core);
    trst_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (RESET_TO_SEQUENCE_CYCLES)
      @(posedge clk_core);
    if (fault_memory >= 0)
      inject_fault(fault_memory, fault_address, fault_bit, 1'(fault_value));

    // START rises at the last rising tck edge of the sequence
    start_sequence();
    started = tck_rise_time;
    start_edges = tck_rise_edges;
    poll_setup();

    // Poll until DONE
    polls = 0;
    status = '0;
    while (status[DONE_BIT] !== 1'b1 && $time - started < TIMEOUT_PS) begin
      tap_idle(POLL_TCK_CYCLES);
      read_status(status);
      polls++;
      $display("MBIST status %h at %0.1f us after START", status, ($time - started) / 1.0e6);
      if (status[DONE_BIT] !== 1'b1 && status !== STATUS_RUNNING)
        $error("MBIST status %h before DONE, expected %h", status, STATUS_RUNNING);
    end

    $display("MBIST cycles: %0d running, DONE %0d after START, TAP copy %0d after DONE", running_edges,
             done_edge - start_edges, copy_edge - done_edge);
    expect_figure("RUNNING", running_edges, RUNNING_CYCLES);
    expect_figure("START to DONE", done_edge - start_edges, START_TO_DONE_CYCLES);
    expect_figure("DONE to the TAP copy", copy_edge - done_edge, STATUS_COPY_CYCLES, COPY_SLACK);

    expected = fault_memory < 0 ? STATUS_PASS : failure_status(fault_memory, fault_address);
    if (status === expected && tdo_errors == 0 && figure_errors == 0)
      $display("MBIST PASS: status %h as expected%s, after %0d polls", status,
               fault_memory < 0 ? "" : $sformatf(" for the stuck bit in memory %0d", fault_memory), polls);
    else
      $error("MBIST FAIL: status %h, expected %h, %0d tdo errors, %0d figures off", status, expected, tdo_errors,
             figure_errors);
    $finish;
  end

endmodule
