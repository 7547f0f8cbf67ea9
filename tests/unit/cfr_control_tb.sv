// Control cluster bench: input, iteration control and output around two
// behavioural signal macros and a datapath stand-in with the engine's latencies
module cfr_control_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import cfr_pkg::*;

  // clock and reset
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #470 clk_core = 1'b1;
    #471 clk_core = 1'b0;
  end

  // control registers
  logic        run = 1'b0;
  logic        bank_sel = 1'b0;
  logic [15:0] clip_level1 = 16'd17;
  logic [15:0] clip_level2 = 16'd33;
  logic        flush_req = 1'b0;

  // ports
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        flush_busy;

  logic        engine_enable;
  logic        clk_engine;
  logic        in_word_valid;
  logic [63:0] in_word_data;
  logic        in_word_ready;
  logic        out_word_valid;
  logic [63:0] out_word_data;
  logic        out_word_ready;
  logic        out_busy;
  logic [15:0] clip_i;
  logic [15:0] clip_q;
  logic [15:0] clip_level;
  logic        fwd_start;
  logic [7:0]  weight_pos;
  logic        weight_bank;
  logic        weight_iteration;
  logic        weight_active;
  logic        inv_start;
  logic [15:0] sub_sig_i;
  logic [15:0] sub_sig_q;
  logic [15:0] sub_out_i;
  logic [15:0] sub_out_q;
  logic        sig0_req;
  logic        sig0_we;
  logic [7:0]  sig0_addr;
  logic [63:0] sig0_wdata;
  logic [63:0] sig0_rdata;
  logic        sig1_req;
  logic        sig1_we;
  logic [7:0]  sig1_addr;
  logic [63:0] sig1_wdata;
  logic [63:0] sig1_rdata;
  logic [1:0]  bank_in_use;
  logic        active;
  logic [15:0] window_count;
  int          engine_errors;

  // design
  cfr_control_clock_gate u_engine_gate (
    .clk(clk_core),
    .enable(engine_enable | ~rst_n),
    .gated_clk(clk_engine)
  );

  cfr_input u_input (
    .clk(clk_core),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .run(run),
    .flush_req(flush_req),
    .flush_busy(flush_busy),
    .word_valid(in_word_valid),
    .word_data(in_word_data),
    .word_ready(in_word_ready)
  );

  cfr_iteration u_iteration (
    .clk_core(clk_core),
    .clk_engine(clk_engine),
    .rst_n(rst_n),
    .engine_enable(engine_enable),
    .run(run),
    .bank_sel(bank_sel),
    .clip_level1(clip_level1),
    .clip_level2(clip_level2),
    .in_word_valid(in_word_valid),
    .in_word_data(in_word_data),
    .in_word_ready(in_word_ready),
    .out_word_valid(out_word_valid),
    .out_word_data(out_word_data),
    .out_word_ready(out_word_ready),
    .out_busy(out_busy),
    .clip_i(clip_i),
    .clip_q(clip_q),
    .clip_level(clip_level),
    .fwd_start(fwd_start),
    .weight_pos(weight_pos),
    .weight_bank(weight_bank),
    .weight_iteration(weight_iteration),
    .weight_active(weight_active),
    .inv_start(inv_start),
    .sub_sig_i(sub_sig_i),
    .sub_sig_q(sub_sig_q),
    .sub_out_i(sub_out_i),
    .sub_out_q(sub_out_q),
    .sig0_req(sig0_req),
    .sig0_we(sig0_we),
    .sig0_addr(sig0_addr),
    .sig0_wdata(sig0_wdata),
    .sig0_rdata(sig0_rdata),
    .sig1_req(sig1_req),
    .sig1_we(sig1_we),
    .sig1_addr(sig1_addr),
    .sig1_wdata(sig1_wdata),
    .sig1_rdata(sig1_rdata),
    .bank_in_use(bank_in_use),
    .active(active),
    .window_count(window_count)
  );

  cfr_output u_output (
    .clk(clk_core),
    .rst_n(rst_n),
    .word_valid(out_word_valid),
    .word_data(out_word_data),
    .word_ready(out_word_ready),
    .busy(out_busy),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  cfr_control_sram u_sig0 (
    .clk(clk_core),
    .req(sig0_req),
    .we(sig0_we),
    .addr(sig0_addr),
    .wdata(sig0_wdata),
    .rdata(sig0_rdata)
  );

  cfr_control_sram u_sig1 (
    .clk(clk_core),
    .req(sig1_req),
    .we(sig1_we),
    .addr(sig1_addr),
    .wdata(sig1_wdata),
    .rdata(sig1_rdata)
  );

  cfr_control_engine u_engine (
    .clk(clk_engine),
    .rst_n(rst_n),
    .clip_i(clip_i),
    .clip_q(clip_q),
    .clip_level(clip_level),
    .fwd_start(fwd_start),
    .weight_pos(weight_pos),
    .weight_bank(weight_bank),
    .weight_iteration(weight_iteration),
    .weight_active(weight_active),
    .inv_start(inv_start),
    .sub_sig_i(sub_sig_i),
    .sub_sig_q(sub_sig_q),
    .sub_out_i(sub_out_i),
    .sub_out_q(sub_out_q),
    .errors(engine_errors)
  );

  // reference: output j is input j - 64 (zero before the first 64) after both iterations
  typedef struct packed {
    logic [15:0] level1;
    logic [15:0] level2;
    logic        bank;
  } window_t;

  logic [31:0] in_log [$];
  window_t     window_log [$];
  int          out_count;
  int          out_time [$];
  int          errors = 0;
  int          cycle = 0;

  function automatic logic [15:0] sat16(int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [31:0] iterate(logic [31:0] x, logic [15:0] level, logic bank, logic [5:0] sum);
    int i;
    int q;
    i = int'($signed(x[15:0]));
    q = int'($signed(x[31:16]));
    return {sat16(q - ((q >>> 2) - int'(level))), sat16(i - ((i >>> 2) + int'(level) + (bank ? 5 : 0) + int'(sum)))};
  endfunction

  function automatic logic [5:0] pass_sum(logic [31:0] pass [256]);
    logic [5:0] sum;
    sum = '0;
    for (int p = 0; p < 256; p++)
      sum += 6'(pass[p][15:0] + pass[p][31:16]);
    return sum;
  endfunction

  // both iterations of window n over all 256 positions, once per window
  logic [31:0] window_result [128];
  int          window_done = -1;

  function automatic logic [31:0] expected(int j);
    logic [31:0] x [256];
    logic [31:0] y [256];
    logic [5:0]  sum;
    window_t     w;
    int          n;
    n = j / 128;
    if (n != window_done) begin
      w = window_log[n];
      for (int p = 0; p < 256; p++)
        x[p] = (128 * n - 128 + p >= 0) ? in_log[128 * n - 128 + p] : 32'd0;
      sum = pass_sum(x);
      for (int p = 0; p < 256; p++)
        y[p] = iterate(x[p], w.level1, w.bank, sum);
      sum = pass_sum(y);
      for (int p = 0; p < 128; p++)
        window_result[p] = iterate(y[p + 64], w.level2, w.bank, sum);
      window_done = n;
    end
    return window_result[j % 128];
  endfunction

  task automatic fail(string message);
    $error("%s", message);
    errors++;
  endtask

  // stimulus state
  typedef enum {SOURCE_IDLE, SOURCE_FULL, SOURCE_RATE, SOURCE_RANDOM} source_t;
  typedef enum {SINK_FULL, SINK_RATE, SINK_HOLDS} sink_t;

  source_t source_mode = SOURCE_IDLE;
  sink_t   sink_mode = SINK_FULL;
  int      source_limit = -1;
  int      source_sent = 0;
  int      source_start = 0;
  int      source_late = 0;
  int      sink_start = 0;
  int      sink_taken = 0;
  int      hold_left = 0;
  logic    in_taken = 1'b0;
  logic    sink_credit = 1'b0;

  function automatic logic [31:0] random_sample();
    int i;
    int q;
    i = $urandom_range(24000) - 12000;
    q = $urandom_range(24000) - 12000;
    return {16'(q), 16'(i)};
  endfunction

  // drivers, half a cycle from the sampling edge
  always @(negedge clk_core) begin
    cycle <= cycle + 1;

    // source
    if (!(in_valid && !in_taken)) begin
      in_valid <= 1'b0;
      if (source_limit < 0 || source_sent < source_limit) begin
        case (source_mode)
          SOURCE_FULL: in_valid <= 1'b1;
          SOURCE_RANDOM: in_valid <= $urandom_range(3) != 0;
          SOURCE_RATE: in_valid <= (cycle - source_start) * 100 >= source_sent * 432;
          default: in_valid <= 1'b0;
        endcase
        in_data <= random_sample();
      end
    end else if (source_mode == SOURCE_RATE && (cycle - source_start) * 100 >= (source_sent + 1) * 432) begin
      source_late++;
    end

    // sink
    case (sink_mode)
      SINK_FULL: out_ready <= 1'b1;
      SINK_RATE: begin
        if ((cycle - sink_start) * 100 >= sink_taken * 432)
          sink_credit = 1'b1;
        out_ready <= sink_credit;
      end
      default: begin
        if (hold_left > 0) begin
          hold_left--;
          out_ready <= 1'b0;
        end else if ($urandom_range(299) == 0) begin
          hold_left = $urandom_range(2500, 200);
          out_ready <= 1'b0;
        end else begin
          out_ready <= $urandom_range(9) < 7;
        end
      end
    endcase
  end

  // monitors
  logic        hold_valid = 1'b0;
  logic [31:0] hold_data;
  window_t     regs_at_edge;
  logic [15:0] window_seen = '0;
  logic        measure_ready = 1'b0;
  int          ready_low = 0;
  int          ready_low_max = 0;
  int          stall_cycles = 0;
  int          stall_starts = 0;
  int          stall_starts_reading = 0;
  int          recent_reads = 0;
  logic        enable_seen = 1'b1;
  logic        run_seen = 1'b0;
  logic        reset_seen = 1'b0;
  int          last_bank0_pass = 0;
  int          windows_weighting [2] = '{0, 0};
  int          bank0_free_at = -1;

  always @(posedge clk_core) begin
    in_taken <= in_valid && in_ready;
    if (rst_n && in_valid && in_ready) begin
      in_log.push_back(in_data);
      source_sent <= source_sent + 1;
    end

    // every output sample in order, equal to the reference
    if (rst_n && out_valid && out_ready) begin
      if (out_count / 128 >= window_log.size())
        fail($sformatf("output %0d before its window started", out_count));
      else if (128 * (out_count / 128) + 128 > in_log.size())
        fail($sformatf("output %0d has no input yet", out_count));
      else if (out_data !== expected(out_count))
        fail($sformatf("output %0d is %08h, expected %08h", out_count, out_data, expected(out_count)));
      out_count <= out_count + 1;
      out_time.push_back(cycle);
      if (sink_mode == SINK_RATE) begin
        sink_credit = 1'b0;
        sink_taken <= sink_taken + 1;
      end
    end

    // out_* hold while not taken
    if (rst_n && hold_valid && (!out_valid || out_data !== hold_data))
      fail("out_valid or out_data changed while out_ready was low");
    hold_valid <= rst_n && out_valid && !out_ready;
    hold_data <= out_data;

    // ports in reset and with RUN = 0
    // registered ports follow the reset one edge later
    run_seen <= run;
    reset_seen <= rst_n;
    if (!rst_n && !reset_seen && cycle > 2 && in_ready !== 1'b0)
      fail("in_ready high in reset");
    if (!rst_n && !reset_seen && cycle > 2 && out_valid !== 1'b0)
      fail("out_valid high in reset");
    if (rst_n && !run && !run_seen && in_ready)
      fail("in_ready high with RUN = 0");

    // parameters each window was started with
    if (rst_n && window_count != window_seen) begin
      if (window_count != window_seen + 16'd1)
        fail("window counter skipped");
      window_log.push_back(regs_at_edge);
    end
    regs_at_edge <= '{level1: clip_level1, level2: clip_level2, bank: bank_sel};
    window_seen <= window_count;

    // a bank stays in use from a window's start until its iteration 2 has read the last bin
    if (rst_n && window_count != window_seen)
      windows_weighting[regs_at_edge.bank]++;
    if (rst_n && weight_active && weight_iteration && weight_pos == 8'd255)
      windows_weighting[weight_bank]--;
    if (!rst_n)
      windows_weighting = '{0, 0};
    for (int b = 0; b < 2; b++)
      if (rst_n && windows_weighting[b] > 0 && !bank_in_use[b])
        fail($sformatf("bank %0d reported free while a window tagged with it is in flight", b));

    // a bank read by the weighting is reported in use
    if (rst_n && weight_active && !bank_in_use[weight_bank])
      fail($sformatf("bank %0d read by the weighting but reported free", weight_bank));
    if (rst_n && weight_active && !weight_bank)
      last_bank0_pass <= cycle;
    if (rst_n && !bank_in_use[0] && bank0_free_at < 0)
      bank0_free_at <= cycle;

    // in_ready dips
    if (measure_ready && !in_ready) begin
      ready_low <= ready_low + 1;
      if (ready_low + 1 > ready_low_max)
        ready_low_max <= ready_low + 1;
    end else begin
      ready_low <= 0;
    end

    // stalls, and stalls that cut into the clipper or subtractor streams
    if (u_iteration.clip_read_req || u_iteration.signal_read_req)
      recent_reads <= 4;
    else if (recent_reads > 0)
      recent_reads <= recent_reads - 1;
    if (rst_n && !engine_enable)
      stall_cycles <= stall_cycles + 1;
    if (rst_n && enable_seen && !engine_enable) begin
      stall_starts <= stall_starts + 1;
      if (recent_reads > 0)
        stall_starts_reading <= stall_starts_reading + 1;
    end
    enable_seen <= engine_enable;
  end

  // scenario steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_outputs(int count, int limit);
    int start;
    start = cycle;
    while (out_count < count && cycle - start < limit)
      @(negedge clk_core);
    if (out_count < count)
      fail($sformatf("only %0d of %0d outputs after %0d cycles", out_count, count, limit));
  endtask

  task automatic reset_cluster();
    @(negedge clk_core);
    rst_n = 1'b0;
    source_mode = SOURCE_IDLE;
    in_valid <= 1'b0;
    wait_cycles(8);
    in_log.delete();
    window_log.delete();
    out_time.delete();
    out_count = 0;
    window_done = -1;
    source_sent = 0;
    source_limit = -1;
    source_late = 0;
    stall_cycles = 0;
    stall_starts = 0;
    stall_starts_reading = 0;
    measure_ready = 1'b0;
    ready_low_max = 0;
    rst_n = 1'b1;
    @(negedge clk_core);
  endtask

  task automatic test_full();
    int span;
    $display("full rate");
    reset_cluster();
    run = 1'b1;
    source_mode = SOURCE_FULL;
    sink_mode = SINK_FULL;
    wait_outputs(128 * 20, 20000);
    span = out_time[128 * 18] - out_time[128 * 6];
    $display("  outputs 768 to 2304 took %0d cycles, %0d stalled cycles", span, stall_cycles);
    if (span != 12 * 512)
      fail($sformatf("full rate: 1536 outputs took %0d cycles, expected %0d", span, 12 * 512));
    if (stall_cycles != 0)
      fail("engine stalled at full rate");
  endtask

  // the sink stops for a while and then goes on at the same rate, so the delay stays
  task automatic pause_sink(int length);
    sink_mode = SINK_FULL;
    force out_ready = 1'b0;
    wait_cycles(length);
    release out_ready;
    sink_start = cycle;
    sink_taken = 0;
    sink_credit = 1'b0;
    sink_mode = SINK_RATE;
  endtask

  task automatic test_composite();
    int stalled;
    $display("composite rate");
    reset_cluster();
    run = 1'b1;
    source_start = cycle;
    sink_start = cycle;
    sink_taken = 0;
    sink_credit = 1'b0;
    source_mode = SOURCE_RATE;
    sink_mode = SINK_RATE;
    wait (source_sent > 0);
    measure_ready = 1'b1;

    // a delay within the slack causes no stall
    wait (window_count == 8);
    pause_sink(200);
    wait (window_count == 16);
    stalled = stall_cycles;
    if (stalled != 0)
      fail($sformatf("composite rate: %0d stalled cycles with the sink 200 cycles behind", stalled));

    // beyond it the engine stalls, and the input still keeps up
    pause_sink(500);
    wait_outputs(128 * 30, 20000);
    $display("  %0d windows, %0d stalled cycles with the sink 200 and then 700 cycles behind",
             window_count, stall_cycles);
    $display("  longest in_ready low %0d cycles, source behind its schedule for %0d cycles",
             ready_low_max, source_late);
    if (stall_cycles == 0)
      fail("composite rate: no stall with the sink 700 cycles behind");
    if (ready_low_max > 16)
      fail($sformatf("composite rate: in_ready low for %0d cycles in a row", ready_low_max));
  endtask

  task automatic test_stalls();
    $display("random backpressure with long holds");
    reset_cluster();
    run = 1'b1;
    source_mode = SOURCE_RANDOM;
    sink_mode = SINK_HOLDS;
    wait_outputs(128 * 24, 60000);
    source_mode = SOURCE_IDLE;
    sink_mode = SINK_FULL;
    wait_cycles(3000);
    $display("  %0d outputs, %0d stalls (%0d during engine reads), %0d stalled cycles",
             out_count, stall_starts, stall_starts_reading, stall_cycles);
    if (stall_starts_reading == 0)
      fail("no stall hit the engine read streams");
    if (out_count != 128 * window_count)
      fail("output not drained after the holds");
  endtask

  task automatic test_flush();
    int total;
    int pad;
    $display("flush at the end of a burst");
    reset_cluster();
    run = 1'b1;
    source_mode = SOURCE_RANDOM;
    sink_mode = SINK_FULL;
    source_limit = 1000;
    wait (source_sent == source_limit);
    wait_cycles(40);
    repeat (2) begin
      total = in_log.size();
      pad = (total % 128 == 0) ? 128 : 256 - total % 128;
      flush_req = 1'b1;
      @(negedge clk_core);
      flush_req = 1'b0;
      for (int i = 0; i < pad; i++)
        in_log.push_back(32'd0);
      total += pad;
      while (flush_busy) begin
        if (in_ready)
          fail("in_ready high during a flush");
        @(negedge clk_core);
      end
      wait_cycles(3000);
      $display("  flushed with %0d zeros: %0d samples in, %0d out", pad, total, out_count);
      if (out_count != total)
        fail($sformatf("after the flush %0d samples left, expected %0d", out_count, total));
    end
  endtask

  task automatic test_run_toggle();
    int windows;
    $display("RUN cleared and set again");
    reset_cluster();
    run = 1'b1;
    source_mode = SOURCE_FULL;
    sink_mode = SINK_FULL;
    wait (window_count == 5);
    wait_cycles(200);
    clip_level1 = 16'd101;
    clip_level2 = 16'd7;
    wait_cycles(100);
    run = 1'b0;
    wait_cycles(2);
    windows = window_count;
    wait_cycles(3000);
    if (window_count != windows)
      fail("a window started with RUN = 0");
    if (out_count != 128 * windows || active)
      fail($sformatf("with RUN = 0 the output did not drain: %0d of %0d, active %0d", out_count, 128 * windows, active));
    run = 1'b1;
    wait_outputs(128 * (windows + 6), 8000);
    $display("  stopped after %0d windows, %0d outputs in all", windows, out_count);
  endtask

  task automatic test_bank_swap();
    int swap_at;
    $display("bank swap");
    reset_cluster();
    run = 1'b1;
    bank_sel = 1'b0;
    sink_mode = SINK_FULL;

    // a lone window: nothing but its own tag keeps its bank in use
    source_limit = 128;
    source_mode = SOURCE_FULL;
    wait (window_count == 1);
    bank_sel = 1'b1;
    wait_cycles(1500);
    if (bank_in_use !== 2'b10)
      fail("bank of a finished lone window still in use");
    bank_sel = 1'b0;
    source_limit = -1;
    wait (window_count == 5);
    wait_cycles(300);
    bank_sel = 1'b1;
    swap_at = cycle;
    bank0_free_at = -1;
    @(negedge clk_core);
    if (bank_in_use !== 2'b11)
      fail("newly selected bank not in use at once");
    wait_cycles(2500);
    $display("  bank 0 read last %0d cycles and freed %0d cycles after the swap", last_bank0_pass - swap_at,
             bank0_free_at - swap_at);
    if (bank0_free_at <= last_bank0_pass || bank0_free_at - swap_at > 1400)
      fail("old bank freed at the wrong time");
    if (bank_in_use !== 2'b10)
      fail("old bank still in use");
    run = 1'b0;
    wait_cycles(1500);
    if (bank_in_use !== 2'b00)
      fail("banks in use after RUN cleared and the windows finished");
    bank_sel = 1'b0;
    run = 1'b1;
    @(negedge clk_core);
    if (bank_in_use !== 2'b01)
      fail("bank 0 not in use after it was selected");
    wait_outputs(out_count + 128 * 4, 6000);
  endtask

  // sequence
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "all";
    if (test == "all" || test == "full")
      test_full();
    if (test == "all" || test == "composite")
      test_composite();
    if (test == "all" || test == "stalls")
      test_stalls();
    if (test == "all" || test == "flush")
      test_flush();
    if (test == "all" || test == "run")
      test_run_toggle();
    if (test == "all" || test == "bank")
      test_bank_swap();
    errors += engine_errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(941 * 400000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
