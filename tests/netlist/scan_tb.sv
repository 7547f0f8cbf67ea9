// Scan shift through every chain of the stitched netlist, against the chain description
`timescale 1ps/1ps
module scan_tb;

  `include "netlist_dut.svh"
  `include "scan_chains.svh"

  // Every chain is filled twice, so each cell sees both values of many bits
  localparam int SHIFTS = 2 * LONGEST + 8;
  // The registers are read back after each of the last shifts: one read would
  // miss a pair of swapped flops whose bits happen to agree.
  localparam int READ_BACKS = 32;
  localparam int TOTAL = SHIFTS + LONGEST - 1;

  bit pattern [CHAINS][TOTAL];
  logic unload [CHAINS][LONGEST];
  int stream_errors [CHAINS];
  int register_errors [CHAINS];
  int unload_errors [CHAINS];
  int compared = 0;
  int registers_read = 0;
  int unloaded = 0;

  // The bit driven before edge n sits in cell p after edge n + p. The register
  // reads it with the cell's load polarity, and scan_out will show the
  // register with its unload polarity.
  function automatic void check_register(input int chain, input int position, input bit load, input bit unload_polarity,
                                         input logic value, input string name, input int shifted, input bit last);
    logic expected;
    expected = pattern[chain][shifted - 1 - position] ^ load;
    registers_read++;
    if (value !== expected) begin
      register_errors[chain]++;
      if (register_errors[chain] <= 4)
        $error("chain %0d position %0d: %s reads %b, expected %b", chain, position, name, value, expected);
    end
    if (last)
      unload[chain][position] = expected ^ unload_polarity;
  endfunction

  // Shift period of the chain description, or +shift_period_ps=N
  function automatic int shift_half();
    int period_ps;
    return $value$plusargs("shift_period_ps=%d", period_ps) ? period_ps / 2 : SHIFT_HALF_PS;
  endfunction

  int shift_half_ps = shift_half();

  initial begin : watchdog
    #(64'(TOTAL + 100) * 2 * shift_half_ps + 1000);
    $fatal(1, "SCAN FAIL: watchdog");
  end

  initial begin : shift
    int length;
    int position;
    logic expected;
    int failures;

    void'($urandom(7));
    for (int c = 0; c < CHAINS; c++)
      for (int n = 0; n < TOTAL; n++)
        pattern[c][n] = 1'($urandom);

    // Shift mode as described, the TAP held in reset by scan_mode
    scan_mode = SHIFT_SCAN_MODE;
    scan_en = SHIFT_SCAN_EN;
    rst_core_n = SCAN_RST_CORE_N;
    rst_axi_n = SCAN_RST_AXI_N;
    axi_full_rate = AXI_EVERY_PULSE;
    core_high_ps = shift_half_ps;
    core_low_ps = shift_half_ps;
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];
    #(1000);
    clocks_on = 1'b1;

    // The bit driven before edge n leaves a chain of length L after edge n + L - 1
    for (int n = 0; n < TOTAL; n++) begin
      @(posedge clk_core);
      @(negedge clk_core);

      // Every register against the chain description
      if (n >= SHIFTS - READ_BACKS && n < SHIFTS)
        check_registers(n + 1, n == SHIFTS - 1);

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

        // Unload of the registers read after the last load shift
        position = length - 1 - (n - (SHIFTS - 1));
        if (n >= SHIFTS - 1 && position >= 0) begin
          unloaded++;
          if (scan_out[c] !== unload[c][position]) begin
            unload_errors[c]++;
            if (unload_errors[c] <= 4)
              $error("scan_out[%0d] is %b for position %0d, expected %b by its unload polarity",
                     c, scan_out[c], position, unload[c][position]);
          end
        end
        if (n + 1 < TOTAL)
          scan_in[c] = pattern[c][n + 1];
      end
    end

    failures = 0;
    $display("Shift period %0d ps", 2 * shift_half_ps);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %4d cells, %s, %0d output errors, %0d register errors, %0d unload errors", c,
               CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverting" : "not inverting", stream_errors[c],
               register_errors[c], unload_errors[c]);
      failures += stream_errors[c] + register_errors[c] + unload_errors[c];
    end
    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shifts, %0d output bits, %0d register reads and %0d unloaded bits as described",
               CHAINS, TOTAL, compared, registers_read, unloaded);
    else
      $error("SCAN FAIL: %0d errors", failures);
    $finish;
  end

endmodule
