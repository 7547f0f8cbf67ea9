// Scan shift through every chain of the stitched netlist at the tester's 10 ns
`timescale 1ps/1ps
module scan_tb;

  `include "netlist_dut.svh"
  `include "scan_chains.svh"

  localparam int SHIFT_HALF_PS = 5000;
  // Every chain is filled twice, so each stage sees both values of many bits
  localparam int SHIFTS = 2 * LONGEST + 8;
  // Flops are read back after each of the last shifts: one read would miss a
  // pair of swapped flops whose bits happen to agree.
  localparam int READ_BACKS = 32;

  bit pattern [CHAINS][SHIFTS];
  int stream_errors [CHAINS];
  int stage_errors [CHAINS];
  int compared = 0;
  int stages_read = 0;

  // Bit driven before edge n sits in stage p after edge n + p, inverted by
  // every inverting stage before it; QN shows its complement.
  function automatic void check_stage(input int chain, input int position, input int inversions, input int shifted,
                                      input logic qn);
    logic expected;
    expected = !(pattern[chain][shifted - 1 - position] ^ inversions[0]);
    stages_read++;
    if (qn !== expected) begin
      stage_errors[chain]++;
      if (stage_errors[chain] <= 4)
        $error("chain %0d position %0d holds QN %b, expected %b", chain, position, qn, expected);
    end
  endfunction

  initial begin : watchdog
    #(64'(SHIFTS + 100) * 2 * SHIFT_HALF_PS);
    $fatal(1, "SCAN FAIL: watchdog");
  end

  initial begin : shift
    int length;
    logic expected;
    int failures;

    void'($urandom(7));
    for (int c = 0; c < CHAINS; c++)
      for (int n = 0; n < SHIFTS; n++)
        pattern[c][n] = 1'($urandom);

    // Shift mode, the TAP held in reset by scan_mode
    scan_mode = 1'b1;
    scan_en = 1'b1;
    axi_full_rate = 1'b1;
    core_high_ps = SHIFT_HALF_PS;
    core_low_ps = SHIFT_HALF_PS;
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];
    #(1000);
    clocks_on = 1'b1;

    // The bit driven before edge n leaves a chain of length L after edge n + L - 1
    for (int n = 0; n < SHIFTS; n++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      for (int c = 0; c < CHAINS; c++) begin
        length = CHAIN_LENGTH[c];
        if (n >= length - 1) begin
          expected = pattern[c][n - length + 1] ^ CHAIN_INVERTS[c];
          compared++;
          if (scan_out[c] !== expected) begin
            stream_errors[c]++;
            if (stream_errors[c] <= 4)
              $error("scan_out[%0d] is %b after edge %0d, expected %b (bit %0d of the pattern)",
                     c, scan_out[c], n, expected, n - length + 1);
          end
        end
        if (n + 1 < SHIFTS)
          scan_in[c] = pattern[c][n + 1];
      end

      // Every flop against the chain description
      if (n >= SHIFTS - READ_BACKS)
        check_stages(n + 1);
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %4d flops, %s, %0d output errors, %0d stage errors", c, CHAIN_LENGTH[c],
               CHAIN_INVERTS[c] ? "inverting" : "not inverting", stream_errors[c], stage_errors[c]);
      failures += stream_errors[c] + stage_errors[c];
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shifts, %0d output bits and %0d flop reads as described", CHAINS, SHIFTS,
               compared, stages_read);
    else
      $error("SCAN FAIL: %0d errors", failures);
    $finish;
  end

endmodule
