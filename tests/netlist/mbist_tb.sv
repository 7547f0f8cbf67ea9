// MBIST through the TAP on a netlist: START after the core reset, DONE, then
// the status. With +fault_memory=N a stuck bit in that memory must be reported.
`timescale 1ps/1ps
module mbist_tb;

  `include "netlist_dut.svh"
  `include "netlist_tap.svh"

  localparam int RESET_CYCLES = 32;
  localparam int POLL_PS = 10_000_000;
  // 103,115 cycles of test, the TAP copy and margin
  localparam int RUN_LIMIT_PS = 130_000_000;

  int fault_memory = -1;
  int fault_address = 0;
  int fault_bit = 0;
  int fault_value = 1;

  initial begin : watchdog
    #(64'(RUN_LIMIT_PS) + 64'(20_000_000));
    $fatal(1, "MBIST FAIL: watchdog");
  end

  // Stuck bit through the macro model's own fault hooks
  task automatic inject_fault();
    case (fault_memory)
      0: begin
        dut.\u_sig0.u_macro .fault_addr = fault_address;
        dut.\u_sig0.u_macro .fault_bit = fault_bit;
        dut.\u_sig0.u_macro .fault_value = fault_value;
        dut.\u_sig0.u_macro .fault_stuck = 1'b1;
      end
      1: begin
        dut.\u_sig1.u_macro .fault_addr = fault_address;
        dut.\u_sig1.u_macro .fault_bit = fault_bit;
        dut.\u_sig1.u_macro .fault_value = fault_value;
        dut.\u_sig1.u_macro .fault_stuck = 1'b1;
      end
      2: begin
        dut.\u_mask0.u_macro .fault_addr = fault_address;
        dut.\u_mask0.u_macro .fault_bit = fault_bit;
        dut.\u_mask0.u_macro .fault_value = fault_value;
        dut.\u_mask0.u_macro .fault_stuck = 1'b1;
      end
      3: begin
        dut.\u_mask1.u_macro .fault_addr = fault_address;
        dut.\u_mask1.u_macro .fault_bit = fault_bit;
        dut.\u_mask1.u_macro .fault_value = fault_value;
        dut.\u_mask1.u_macro .fault_stuck = 1'b1;
      end
      4: begin
        dut.\u_fwd_delay128.g_macro.u_macro .fault_addr = fault_address;
        dut.\u_fwd_delay128.g_macro.u_macro .fault_bit = fault_bit;
        dut.\u_fwd_delay128.g_macro.u_macro .fault_value = fault_value;
        dut.\u_fwd_delay128.g_macro.u_macro .fault_stuck = 1'b1;
      end
      5: begin
        dut.\u_fwd_delay64.g_macro.u_macro .fault_addr = fault_address;
        dut.\u_fwd_delay64.g_macro.u_macro .fault_bit = fault_bit;
        dut.\u_fwd_delay64.g_macro.u_macro .fault_value = fault_value;
        dut.\u_fwd_delay64.g_macro.u_macro .fault_stuck = 1'b1;
      end
      6: begin
        dut.\u_fwd_delay32.g_macro.u_macro .fault_addr = fault_address;
        dut.\u_fwd_delay32.g_macro.u_macro .fault_bit = fault_bit;
        dut.\u_fwd_delay32.g_macro.u_macro .fault_value = fault_value;
        dut.\u_fwd_delay32.g_macro.u_macro .fault_stuck = 1'b1;
      end
      7: begin
        dut.\u_inv_delay128.g_macro.u_macro .fault_addr = fault_address;
        dut.\u_inv_delay128.g_macro.u_macro .fault_bit = fault_bit;
        dut.\u_inv_delay128.g_macro.u_macro .fault_value = fault_value;
        dut.\u_inv_delay128.g_macro.u_macro .fault_stuck = 1'b1;
      end
      8: begin
        dut.\u_inv_delay64.g_macro.u_macro .fault_addr = fault_address;
        dut.\u_inv_delay64.g_macro.u_macro .fault_bit = fault_bit;
        dut.\u_inv_delay64.g_macro.u_macro .fault_value = fault_value;
        dut.\u_inv_delay64.g_macro.u_macro .fault_stuck = 1'b1;
      end
      9: begin
        dut.\u_inv_delay32.g_macro.u_macro .fault_addr = fault_address;
        dut.\u_inv_delay32.g_macro.u_macro .fault_bit = fault_bit;
        dut.\u_inv_delay32.g_macro.u_macro .fault_value = fault_value;
        dut.\u_inv_delay32.g_macro.u_macro .fault_stuck = 1'b1;
      end
      default: $fatal(1, "MBIST FAIL: no memory %0d", fault_memory);
    endcase
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [3:0] ir_captured;
    logic [31:0] captured;
    tap_ir(IR_MBIST_STATUS, ir_captured);
    tap_dr(32'h0, 16, captured);
    status = captured[15:0];
  endtask

  initial begin : stimulus
    logic [3:0] ir_captured;
    logic [31:0] captured;
    logic [15:0] status;
    logic [15:0] expected;
    time started;
    int polls;

    void'($value$plusargs("fault_memory=%d", fault_memory));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));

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
    repeat (64)
      @(posedge clk_core);
    if (fault_memory >= 0)
      inject_fault();

    // START = 1 through MBIST_CTRL
    tap_steps(16'b0, 1);
    tap_ir(IR_MBIST_CTRL, ir_captured);
    if (ir_captured !== IR_CAPTURE)
      $error("Capture-IR gave %b, expected %b", ir_captured, IR_CAPTURE);
    tap_dr(32'h1, 1, captured);
    started = $time;

    // Poll the status until DONE
    polls = 0;
    status = '0;
    while (status[1] !== 1'b1 && $time - started < RUN_LIMIT_PS) begin
      #(POLL_PS);
      read_status(status);
      polls++;
      $display("MBIST status %h at %0.1f us after START", status, ($time - started) / 1.0e6);
      if (polls == 1 && status[0] !== 1'b1)
        $error("MBIST not running 10 us after START (status %h)", status);
    end

    expected = fault_memory < 0 ? 16'h0002 : {8'(fault_address), 4'(fault_memory), 4'b0110};
    if (status === expected)
      $display("MBIST PASS: status %h as expected%s", status,
               fault_memory < 0 ? "" : $sformatf(" for the stuck bit in memory %0d", fault_memory));
    else
      $error("MBIST FAIL: status %h, expected %h", status, expected);
    $finish;
  end

endmodule
