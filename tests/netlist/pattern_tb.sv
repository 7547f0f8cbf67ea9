// Serial simulation of the STIL patterns on the netlist, every expected bit compared
`timescale 1ps/1ps
module pattern_tb;

  `include "netlist_dut.svh"
  `include "pattern_data.svh"

  logic [INPUTS-1:0] full_in [FULL];
  logic [OUTPUTS-1:0] full_out [FULL];
  logic [SCAN_INS-1:0] shift_in [SHIFTS];
  logic [SCAN_OUTS-1:0] shift_out [SHIFTS];
  int runs [RUNS * 6];

  longint compared = 0;
  longint vectors = 0;
  int mismatches = 0;
  // Mismatches listed one by one; +mismatch_list=N lists more
  int mismatch_list = 20;
  initial void'($value$plusargs("mismatch_list=%d", mismatch_list));

  // A full vector sets every input and may compare every output. A shift
  // vector sets only scan_in, compares only scan_out and pulses the clocks of
  // the vector before it.
  task automatic report_mismatch(input int run, input int vector, input string name, input logic expected,
                                 input logic value);
    mismatches++;
    if (mismatches <= mismatch_list)
      $display("PATTERN MISMATCH %s %s vector %0d: expected %b, read %b", RUN_LABEL[run], name, vector, expected,
               value);
  endtask

  task automatic apply(input int run, input int vector, input int wft, input bit shift, input int index,
                       input logic [CLOCKS-1:0] clocks);
    int now;
    logic [OUTPUTS-1:0] outputs;
    logic [SCAN_OUTS-1:0] scan;
    int events [$];

    // Times at which something happens in this waveform table, in order
    events.push_back(DRIVE[wft]);
    if (STROBE[wft] >= 0)
      events.push_back(STROBE[wft]);
    for (int c = 0; c < CLOCKS; c++)
      if (clocks[c]) begin
        events.push_back(RISE[wft][c]);
        events.push_back(FALL[wft][c]);
      end
    events.sort();

    now = 0;
    foreach (events[e]) begin
      if (e > 0 && events[e] == events[e - 1])
        continue;
      #(events[e] - now);
      now = events[e];

      // Strobe, then drive, then clock edges, at one time
      if (STROBE[wft] == now) begin
        if (shift) begin
          scan = read_scan();
          for (int b = 0; b < SCAN_OUTS; b++)
            if (shift_out[index][b] !== 1'bx) begin
              compared++;
              if (scan[b] !== shift_out[index][b])
                report_mismatch(run, vector, SCAN_OUT_NAME[b], shift_out[index][b], scan[b]);
            end
        end else begin
          outputs = read_outputs();
          for (int b = 0; b < OUTPUTS; b++)
            if (full_out[index][b] !== 1'bx) begin
              compared++;
              if (outputs[b] !== full_out[index][b])
                report_mismatch(run, vector, OUTPUT_NAME[b], full_out[index][b], outputs[b]);
            end
        end
      end
      if (DRIVE[wft] == now) begin
        if (shift)
          drive_scan(shift_in[index]);
        else
          drive_inputs(full_in[index]);
      end
      begin
        logic [CLOCKS-1:0] rising, falling;
        for (int c = 0; c < CLOCKS; c++) begin
          rising[c] = clocks[c] && RISE[wft][c] == now;
          falling[c] = clocks[c] && FALL[wft][c] == now;
        end
        if (falling)
          set_clocks(falling, 1'b0);
        if (rising)
          set_clocks(rising, 1'b1);
      end
    end
    #(PERIOD[wft] - now);
    vectors++;
  endtask

  initial begin : watchdog
    #(DURATION + 1000000);
    $display("PATTERN FAIL: watchdog, the vectors should have ended at %0d ps", DURATION);
    $finish;
  end

  // With +vcd=FILE, the vectors of the runs marked for it are dumped: the
  // launch and capture pulses of the patterns chosen for capture power
  string vcd;
  bit dumping = 1'b0;

  initial begin : run_patterns
    logic [CLOCKS-1:0] clocks;
    int kind, wft, start, count, first;
    bit dump;

    if ($value$plusargs("vcd=%s", vcd)) begin
      $dumpfile(vcd);
      $dumpvars(2, dut);
      $dumpoff;
    end

    $readmemb({DATA, "/full_in.mem"}, full_in);
    $readmemb({DATA, "/full_out.mem"}, full_out);
    $readmemb({DATA, "/shift_in.mem"}, shift_in);
    $readmemb({DATA, "/shift_out.mem"}, shift_out);
    $readmemh({DATA, "/runs.mem"}, runs);

    clocks = '0;
    for (int r = 0; r < RUNS; r++) begin
      kind = runs[6 * r];
      wft = runs[6 * r + 1];
      start = runs[6 * r + 2];
      count = runs[6 * r + 3];
      first = runs[6 * r + 4];
      dump = runs[6 * r + 5] != 0 && vcd != "";
      if (dump != dumping) begin
        if (dump)
          $dumpon;
        else
          $dumpoff;
        dumping = dump;
      end
      for (int i = 0; i < count; i++) begin
        if (kind == 0)
          clocks = pulsed(full_in[start + i]);
        apply(r, first + i, wft, kind == 1, start + i, clocks);
      end
    end

    if (mismatches == 0 && compared > 0)
      $display("PATTERN PASS: %0d capture patterns (%0d directed) and the chain test, %0d vectors, %0d expected bits compared, 0 mismatches",
               PATTERNS, DIRECTED, vectors, compared);
    else
      $display("PATTERN FAIL: %0d capture patterns (%0d directed) and the chain test, %0d vectors, %0d expected bits compared, %0d mismatches",
               PATTERNS, DIRECTED, vectors, compared, mismatches);
    $finish;
  end

endmodule
