`timescale 1ns / 1ps

// brodick_cfr at the 307.2 MS/s composite rate against a 1.25 GHz clk_core
module brodick_cfr_rate_tb #(
  // Arrivals are 4 or 5 cycles apart and the source holds one sample, so a
  // sample that waits through 4 low cycles is lost to an arrival 4 cycles
  // after its own, which leaves 3 cycles.
  parameter int IN_READY_LOW_LIMIT = 3,

  // A sink with a single credit falls behind for good at the first bubble,
  // and the engine then stalls in place of every later bubble. The run
  // needs bubbles, so the sink may bank a burst of up to 64 samples.
  parameter int SINK_CREDITS = 64,

  // At the worst bubble placement 12 samples wait for the first released
  // word of the hop region, and the packer holds 3 of them, so the FIFO
  // itself peaks at 9. A lower peak means the run missed that placement.
  parameter int FIFO_PEAK_MIN = 9
);

  localparam int HOP = 128;
  localparam int MASK_WORDS = 256;
  localparam int PLAN_WORDS = 8;
  localparam int PERIOD_HOPS_MAX = 64;
  localparam int INPUT_WORDS = PERIOD_HOPS_MAX * HOP;
  localparam int EXPECT_WORDS = (PERIOD_HOPS_MAX + 1) * HOP;
  localparam logic [31:0] PLAN_MAGIC = 32'h5241_5445;

  // 307.2 MS/s against 1250 MHz
  localparam int RATE_STEP = 3072;
  localparam int RATE_PERIOD = 12500;

  localparam int BUBBLE_GAP = 768;
  localparam int BUBBLES_MIN = 2;
  localparam int WINDOWS_AFTER_BUBBLE_MIN = 8;
  localparam int PRINT_LIMIT = 20;
  localparam longint DRAIN_CYCLES = 8000;
  localparam longint QUIET_CYCLES = 3000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CLIP = 12'h00C;
  localparam logic [11:0] ADDR_WINDOWS = 12'h014;
  localparam logic [11:0] ADDR_MASK0 = 12'h800;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [31:0] ID_VALUE = 32'h4346_5231;
  localparam logic [31:0] STATUS_CORE_READY = 32'h01;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_axi = 1'b0;
  logic         tck = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_axi_n = 1'b0;
  logic         trst_n = 1'b1;
  logic [31:0]  in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [31:0]  out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [191:0] cap_in = '0;
  logic [191:0] cap_out;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  brodick_cfr dut (.*);

  // Inputs change this long after the launching edge. Verilator may apply a
  // non-blocking assignment from a bench process before the design samples it
  // at the same edge.
  localparam realtime SKEW = 0.05;

  // run settings
  int      seed = 1;
  real     period_ns = 0.8;
  string   folder = "tests/cases/rate/";
  int      hops = 0;
  realtime core_high;
  realtime core_low;
  bit      clocks_on = 1'b0;
  bit      tck_on = 1'b0;
  longint  watchdog_cycles = 0;
  int      errors = 0;

  // vectors
  logic [31:0] plan [0:PLAN_WORDS-1];
  logic [31:0] mask_words [0:MASK_WORDS-1];
  logic [31:0] input_words [0:INPUT_WORDS-1];
  logic [31:0] expect_words [0:EXPECT_WORDS-1];
  int period_hops;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("[%0t] ERROR %s", $time, message);
    else if (errors == PRINT_LIMIT + 1)
      $display("[%0t] ERROR further errors not printed", $time);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  function automatic logic [31:0] input_sample(int index);
    return input_words[index % (period_hops * HOP)];
  endfunction

  // window 0 sees hop -1 as zero, later windows repeat with the input period
  function automatic logic [31:0] expected_sample(int index);
    int window = index / HOP;
    int block = window == 0 ? 0 : 1 + (window - 1) % period_hops;
    return expect_words[block * HOP + index % HOP];
  endfunction

  // $fatal gives the failing run a non-zero exit status
  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1);
    end
  endtask

  // clocks
  // clk_axi toggles with every clk_core rising edge in the same time step, so
  // both clocks rise together before any flop is evaluated.
  initial begin : core_clock
    wait (clocks_on);
    forever begin
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  initial begin : tap_clock
    wait (tck_on);
    forever begin
      #10.0 tck = 1'b1;
      #10.0 tck = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_core) begin : watchdog
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: still running after %0d core cycles", cycle));
      finish_bench();
    end
  end

  // source without a buffer: one sample held from its arrival until taken
  bit     source_on = 1'b0;
  int     source_phase = 0;
  int     source_total = 0;
  int     source_arrived = 0;
  int     source_taken = 0;
  bit     source_holding = 1'b0;
  int     source_index = 0;
  longint source_arrival = 0;
  int     source_overruns = 0;
  int     source_waits = 0;
  int     waiting_low = 0;
  int     waiting_low_max = 0;
  longint waiting_low_cycle = 0;
  bit     stream_on = 1'b0;
  int     low_run = 0;
  int     low_run_max = 0;

  always @(posedge clk_core) begin : source
    logic [31:0] data;

    // handshake at this edge
    if (in_valid && in_ready) begin
      source_holding = 1'b0;
      source_taken++;
      waiting_low = 0;
      stream_on = 1'b1;
    end else if (in_valid) begin
      if (waiting_low == 0)
        source_waits++;
      waiting_low++;
      if (waiting_low > waiting_low_max) begin
        waiting_low_max = waiting_low;
        waiting_low_cycle = cycle;
      end
    end

    // in_ready low, waiting or not
    if (stream_on && source_taken < source_total) begin
      if (!in_ready) begin
        low_run++;
        if (low_run > low_run_max)
          low_run_max = low_run;
      end else begin
        low_run = 0;
      end
    end

    // arrival
    if (source_on && source_arrived < source_total) begin
      source_phase += RATE_STEP;
      if (source_phase >= RATE_PERIOD) begin
        source_phase -= RATE_PERIOD;
        if (source_holding) begin
          source_overruns++;
          source_on = 1'b0;
          fail($sformatf("source overrun at cycle %0d: sample %0d arrived while sample %0d (arrived at cycle %0d) still waited with in_ready low for %0d cycles, so sample %0d is lost",
                         cycle, source_arrived, source_index, source_arrival, waiting_low, source_arrived));
        end else begin
          source_holding = 1'b1;
          source_index = source_arrived;
          source_arrival = cycle;
        end
        source_arrived++;
      end
    end

    data = source_holding ? input_sample(source_index) : $urandom;
    #(SKEW);
    in_valid = source_holding;
    in_data = data;
  end

  // sink at the same rate
  bit sink_on = 1'b0;
  int sink_phase = 0;
  int sink_credits = 0;
  int sink_credits_max = 0;

  always @(posedge clk_core) begin : sink
    if (out_valid && out_ready)
      sink_credits--;
    if (sink_on) begin
      sink_phase += RATE_STEP;
      if (sink_phase >= RATE_PERIOD) begin
        sink_phase -= RATE_PERIOD;
        if (sink_credits < SINK_CREDITS)
          sink_credits++;
      end
      if (out_count > 0 && sink_credits > sink_credits_max)
        sink_credits_max = sink_credits;
    end
    #(SKEW);
    out_ready = sink_credits > 0;
  end

  // output check
  bit          checks_on = 1'b0;
  int          out_count = 0;
  int          out_expected = 0;
  int          out_mismatches = 0;
  bit          out_hold = 1'b0;
  logic [31:0] out_held;

  always @(posedge clk_core) begin : output_check
    logic [31:0] expected;
    if (checks_on) begin
      if (out_hold && !(out_valid && out_data === out_held))
        fail($sformatf("out_valid or out_data changed while out_ready was low (held %h)", out_held));
      out_hold = out_valid && !out_ready;
      out_held = out_data;
      if (out_valid && out_ready) begin
        if (out_count >= out_expected) begin
          fail($sformatf("output sample %0d (%h) after the last expected one, %0d", out_count, out_data,
                         out_expected - 1));
        end else begin
          expected = expected_sample(out_count);
          if (out_data !== expected) begin
            out_mismatches++;
            fail($sformatf("output sample %0d (window %0d position %0d) is %h, expected %h",
                           out_count, out_count / HOP, out_count % HOP, out_data, expected));
          end
        end
        out_count++;
      end
    end
  end

  // AXI master
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(posedge clk_axi);
    #(SKEW);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi);
      if (axi_awready)
        address_done = 1'b1;
      if (axi_wready)
        data_done = 1'b1;
      #(SKEW);
      if (address_done)
        axi_awvalid = 1'b0;
      if (data_done)
        axi_wvalid = 1'b0;
    end
    do
      @(posedge clk_axi);
    while (!axi_bvalid);
    if (axi_bresp !== RESP_OKAY)
      fail($sformatf("write %h to %h: response %0d", data, address, axi_bresp));
    #(SKEW);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(posedge clk_axi);
    #(SKEW);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    do
      @(posedge clk_axi);
    while (!axi_arready);
    #(SKEW);
    axi_arvalid = 1'b0;
    do
      @(posedge clk_axi);
    while (!axi_rvalid);
    data = axi_rdata;
    if (axi_rresp !== RESP_OKAY)
      fail($sformatf("read %h: response %0d", address, axi_rresp));
    #(SKEW);
    axi_rready = 1'b0;
  endtask

  // window starts seen in WINDOWS, read back to back
  bit     polling = 1'b0;
  bit     poll_done = 1'b0;
  int     windows_started = 0;
  int     bubbles = 0;
  int     bubble_windows [$];
  longint start_gap_max = 0;

  // input FIFO fill, read inside the design, overall and after each bubble
  int     fifo_peak = 0;
  longint fifo_peak_cycle = 0;
  int     fifo_peak_window = 0;
  int     bubble_peak = 0;
  int     bubble_peaks [$];

  always @(posedge clk_core) begin : fifo_probe
    int fill;
    fill = int'(dut.u_input.fifo_count);
    if (source_on && fill > fifo_peak) begin
      fifo_peak = fill;
      fifo_peak_cycle = cycle;
      fifo_peak_window = windows_started;
    end
    if (source_on && fill > bubble_peak)
      bubble_peak = fill;
  end

  task automatic poll_windows();
    logic [31:0] value;
    int count;
    int skipped;
    longint last_start = -1;
    longint gap;
    while (polling) begin
      axi_read(ADDR_WINDOWS, value);
      count = int'(value[15:0]);
      if (count == windows_started % 65536)
        continue;
      if (count != (windows_started + 1) % 65536)
        fail($sformatf("WINDOWS went from %0d to %0d between two reads", windows_started % 65536, count));
      if (last_start >= 0) begin
        gap = cycle - last_start;
        if (gap > BUBBLE_GAP) begin
          skipped = int'((gap + 256) / 512) - 1;
          bubbles += skipped;
          if (bubble_windows.size() > 0)
            bubble_peaks.push_back(bubble_peak);
          bubble_peak = 0;
          bubble_windows.push_back(windows_started);
          note($sformatf("window %0d started %0d cycles after window %0d, %0d bubble(s)",
                         windows_started, gap, windows_started - 1, skipped));
        end else if (gap > start_gap_max) begin
          start_gap_max = gap;
        end
      end
      windows_started++;
      last_start = cycle;
    end
    poll_done = 1'b1;
  endtask

  function automatic int bubbles_followed();
    int count = 0;
    foreach (bubble_windows[i])
      if (windows_started - bubble_windows[i] >= WINDOWS_AFTER_BUBBLE_MIN)
        count++;
    return count;
  endfunction

  function automatic string peak_list();
    string text = "";
    foreach (bubble_peaks[i])
      text = {text, i == 0 ? "" : " ", $sformatf("%0d", bubble_peaks[i])};
    return text;
  endfunction

  // reset and set-up
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    tms = 1'b1;
    clocks_on = 1'b1;

    // The TAP flops see trst_n only on its falling edge, so it starts high.
    #1.0;
    trst_n = 1'b0;
    repeat (24)
      @(posedge clk_core);
    @(negedge clk_core);
    rst_axi_n = 1'b1;
    rst_core_n = 1'b1;

    // trst_n rises with TMS high, and tck starts later at an odd phase to clk_core
    #3.3;
    trst_n = 1'b1;
    #2.9;
    tck_on = 1'b1;
  endtask

  task automatic set_up();
    logic [31:0] value;
    longint start = cycle;
    do begin
      axi_read(ADDR_STATUS, value);
      if (cycle - start > 2000) begin
        fail($sformatf("STATUS %h, CORE_READY not set 2000 cycles after the resets", value));
        return;
      end
    end while ((value & STATUS_CORE_READY) == 0);
    axi_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    for (int bin = 0; bin < MASK_WORDS; bin++)
      axi_write(ADDR_MASK0 + 12'(4 * bin), mask_words[bin]);
    axi_write(ADDR_CLIP, plan[3]);
    axi_write(ADDR_CTRL, plan[4]);
  endtask

  function automatic bit read_vectors();
    string names [4] = '{"rate_plan.hex", "rate_masks.hex", "rate_input.hex", "rate_expect.hex"};
    int file;
    foreach (names[i]) begin
      file = $fopen({folder, names[i]}, "r");
      if (file == 0) begin
        fail($sformatf("no %s%s (make rate-vectors)", folder, names[i]));
        return 1'b0;
      end
      $fclose(file);
    end
    foreach (plan[i])
      plan[i] = '0;
    $readmemh({folder, names[0]}, plan);
    $readmemh({folder, names[1]}, mask_words);
    $readmemh({folder, names[2]}, input_words);
    $readmemh({folder, names[3]}, expect_words);
    period_hops = int'(plan[2]);
    if (plan[0] !== PLAN_MAGIC || plan[1] == 0 || period_hops < 1 || period_hops > PERIOD_HOPS_MAX) begin
      fail($sformatf("%s%s is not a rate plan (%h %h %h)", folder, names[0], plan[0], plan[1], plan[2]));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // main
  initial begin : main
    int unused;
    int delay;
    longint stream_start;
    longint stream_end;
    longint drain_start;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("vectors=%s", folder));
    void'($value$plusargs("hops=%d", hops));
    unused = $urandom(seed);
    core_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_low = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - core_high;
    note($sformatf("rate run, seed %0d, clk_core %0.6f ns, clk_axi %0.6f ns, tck 20 ns",
                   seed, period_ns, 2.0 * period_ns));
    if (!read_vectors())
      finish_bench();
    if (hops <= 0 || hops > int'(plan[1]))
      hops = int'(plan[1]);
    source_total = hops * HOP;
    out_expected = hops * HOP;
    watchdog_cycles = 20000 + 640 * longint'(hops);

    reset_all();
    checks_on = 1'b1;
    set_up();

    // The seed moves only the phases: the first arrival within its period,
    // the sink's credit and the start against the engine's slot grid.
    source_phase = $urandom_range(RATE_PERIOD - 1);
    sink_phase = $urandom_range(RATE_PERIOD - 1);
    delay = $urandom_range(511);
    repeat (delay)
      @(posedge clk_core);
    @(negedge clk_core);
    stream_start = cycle;
    note($sformatf("streaming %0d hops from cycle %0d (phases %0d and %0d of %0d)",
                   hops, stream_start, source_phase, sink_phase, RATE_PERIOD));
    sink_on = 1'b1;
    source_on = 1'b1;
    polling = 1'b1;
    fork
      poll_windows();
    join_none

    wait (source_taken >= source_total || source_overruns > 0);
    stream_end = cycle;
    if (source_overruns > 0) begin
      polling = 1'b0;
      wait (poll_done);
    end else begin
      // every sample out, then nothing more
      drain_start = cycle;
      while (out_count < out_expected && cycle - drain_start < DRAIN_CYCLES)
        @(posedge clk_core);
      if (out_count < out_expected)
        fail($sformatf("%0d of %0d output samples after %0d cycles of drain, %0d missing",
                       out_count, out_expected, DRAIN_CYCLES, out_expected - out_count));
      polling = 1'b0;
      wait (poll_done);
      repeat (QUIET_CYCLES)
        @(posedge clk_core);
    end

    $display("FIGURE in_ready_low_max %0d", low_run_max);
    $display("FIGURE in_ready_low_waiting_max %0d", waiting_low_max);
    $display("FIGURE source_waits %0d", source_waits);
    $display("FIGURE source_overruns %0d", source_overruns);
    $display("FIGURE bubbles %0d", bubbles);
    $display("FIGURE bubbles_followed %0d", bubbles_followed());
    $display("FIGURE window_start_gap_max %0d", start_gap_max);
    $display("FIGURE sink_credits_max %0d", sink_credits_max);
    $display("FIGURE stream_cycles %0d", stream_end - stream_start);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE fifo_peak %0d", fifo_peak);
    if (bubble_windows.size() > 0 && windows_started - bubble_windows[$] >= WINDOWS_AFTER_BUBBLE_MIN)
      bubble_peaks.push_back(bubble_peak);
    note($sformatf("input FIFO peak %0d at cycle %0d, %0d windows started; after each bubble: %s",
                   fifo_peak, fifo_peak_cycle, fifo_peak_window, peak_list()));
    note($sformatf("%0d samples in, %0d windows started, %0d output samples checked, %0d mismatches",
                   source_taken, windows_started, out_count, out_mismatches));
    if (waiting_low_max > IN_READY_LOW_LIMIT)
      fail($sformatf("in_ready low for %0d cycles in a row while a sample waited (up to cycle %0d), limit %0d",
                     waiting_low_max, waiting_low_cycle, IN_READY_LOW_LIMIT));
    if (source_overruns == 0 && bubbles_followed() < BUBBLES_MIN)
      fail($sformatf("%0d bubbles followed by %0d windows or more, the run needs %0d",
                     bubbles_followed(), WINDOWS_AFTER_BUBBLE_MIN, BUBBLES_MIN));
    if (source_overruns == 0 && fifo_peak < FIFO_PEAK_MIN)
      fail($sformatf("input FIFO peaked at %0d samples, below the %0d of the worst bubble placement",
                     fifo_peak, FIFO_PEAK_MIN));
    finish_bench();
  end

endmodule
