// Control cluster bench: input, iteration control and output around two
// behavioural signal macros and a datapath stand-in with the engine's latencies
module cfr_control_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import cfr_pkg::*;

  // clock and reset
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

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
    .scan_en(scan_en),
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
    .scan_en(scan_en),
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
    .scan_en(scan_en),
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

  // gated register groups of the iteration control, checked against the enables
  // they replaced
  localparam int GROUPS = 15;

  typedef logic [41:0] slot_bits_t;

  string       group_name [GROUPS] = '{"slot entry 0", "slot entry 1", "slot entry 2", "slot entry 3",
                                       "write plan", "write", "result_low", "result_pair", "write data",
                                       "shared slot", "out_word_data", "clip_hold0", "clip_hold1",
                                       "signal_hold0", "signal_hold1"};
  int          group_errors [GROUPS];
  int          group_loads [GROUPS];
  int          group_holds [GROUPS];
  int          group_clears [GROUPS];
  int          group_scan_loads [GROUPS];
  int          group_deferred [GROUPS];
  logic        check_on = 1'b0;
  logic        engine_frozen;
  logic        engine_was_stalled = 1'b0;
  logic        stall_seen = 1'b0;

  initial #(941 * 5) check_on = 1'b1;

  // a stalled core cycle, and the first engine edge after one
  assign engine_frozen = rst_n && !engine_enable;

  always @(posedge clk_core) begin
    engine_was_stalled <= engine_frozen;
    if (engine_frozen)
      stall_seen <= 1'b1;
  end

  function automatic logic [7:0] result_word_address(slot_bits_t slot, logic [6:0] k);
    if (k[6] ^ k[5])
      return {3'd4 + {1'b0, slot[33:32]}, ~k[5], k[4:1]};
    return {3'd7, k[5:1]};
  endfunction

  // slot table: even entries start a window, odd ones copy the entry after them
  slot_bits_t slot_bits [4];
  slot_bits_t slot_start;

  assign slot_start = {u_iteration.start_window, 1'b0, !u_iteration.started, bank_sel,
                       window_count[3:0], u_iteration.window_central, clip_level1, clip_level2};

  for (genvar i = 0; i < 4; i++) begin : g_slot_check
    slot_bits_t partner;

    assign slot_bits[i] = u_iteration.slot_table[i];
    assign partner = u_iteration.slot_table[(i + 1) % 4];

    // The gates of engine registers run ahead of the engine gate with the
    // engine enable in their own, so a stall is checked at the gated clock,
    // not at the gate's clock pin.
    cfr_control_gate_check #(.NAME($sformatf("slot entry %0d", i)), .WIDTH(42)) u_check (
      .clk(clk_engine),
      .check_clk(clk_core),
      .check_on(check_on),
      .clear(!rst_n),
      .load(u_iteration.decision_due && u_iteration.next_slot == 2'(i)),
      .scan_en(scan_en),
      .next(i % 2 == 0 ? slot_start : {partner[41], 1'b1, partner[39:0]}),
      .value(slot_bits[i]),
      .gate_clk(1'b0),
      .gated_clk(u_iteration.g_slot[i].slot_clk),
      .frozen(engine_frozen),
      .resumed(engine_was_stalled),
      .errors(group_errors[i]),
      .loads(group_loads[i]),
      .holds(group_holds[i]),
      .clears(group_clears[i]),
      .scan_loads(group_scan_loads[i]),
      .deferred(group_deferred[i])
    );
  end

  // write plan and write registers
  slot_bits_t  plan_slot;
  logic [6:0]  plan_word;

  assign plan_slot = u_iteration.write_plan_slot;
  assign plan_word = u_iteration.write_plan_word;

  cfr_control_gate_check #(.NAME("write plan"), .WIDTH(19)) u_plan_check (
    .clk(clk_engine),
    .check_clk(clk_core),
    .check_on(check_on),
    .clear(1'b0),
    .load(u_iteration.tick[1:0] == 2'd2),
    .scan_en(scan_en),
    .next({plan_slot[40], plan_slot[37:34], ~plan_word[5], plan_word[4:1], 1'b1,
           result_word_address(plan_slot, plan_word)}),
    .value({u_iteration.write_plan_second, u_iteration.write_plan_index, u_iteration.write_plan_addr}),
    .gate_clk(1'b0),
    .gated_clk(u_iteration.plan_clk),
    .frozen(engine_frozen),
    .resumed(engine_was_stalled),
    .errors(group_errors[4]),
    .loads(group_loads[4]),
    .holds(group_holds[4]),
    .clears(group_clears[4]),
    .scan_loads(group_scan_loads[4]),
    .deferred(group_deferred[4])
  );

  cfr_control_gate_check #(.NAME("write"), .WIDTH(9)) u_write_check (
    .clk(clk_engine),
    .check_clk(clk_core),
    .check_on(check_on),
    .clear(1'b0),
    .load(u_iteration.tick[1:0] == 2'd0),
    .scan_en(scan_en),
    .next({u_iteration.write_plan_second, u_iteration.write_plan_addr}),
    .value({u_iteration.write_second, u_iteration.write_addr}),
    .gate_clk(1'b0),
    .gated_clk(u_iteration.write_clk),
    .frozen(engine_frozen),
    .resumed(engine_was_stalled),
    .errors(group_errors[5]),
    .loads(group_loads[5]),
    .holds(group_holds[5]),
    .clears(group_clears[5]),
    .scan_loads(group_scan_loads[5]),
    .deferred(group_deferred[5])
  );

  // result packing and write data
  logic [1:0]  result_phase;
  logic [31:0] result_sample;

  assign result_phase = u_iteration.result_time[1:0];
  assign result_sample = {sub_out_q, sub_out_i};

  cfr_control_gate_check #(.NAME("result_low"), .WIDTH(32)) u_result_low_check (
    .clk(clk_engine),
    .check_clk(clk_core),
    .check_on(check_on),
    .clear(1'b0),
    .load(result_phase == 2'd0 || result_phase == 2'd2),
    .scan_en(scan_en),
    .next(result_sample),
    .value(u_iteration.result_low),
    .gate_clk(1'b0),
    .gated_clk(u_iteration.result_low_clk),
    .frozen(engine_frozen),
    .resumed(engine_was_stalled),
    .errors(group_errors[6]),
    .loads(group_loads[6]),
    .holds(group_holds[6]),
    .clears(group_clears[6]),
    .scan_loads(group_scan_loads[6]),
    .deferred(group_deferred[6])
  );

  cfr_control_gate_check #(.NAME("result_pair"), .WIDTH(64)) u_result_pair_check (
    .clk(clk_engine),
    .check_clk(clk_core),
    .check_on(check_on),
    .clear(1'b0),
    .load(result_phase == 2'd1),
    .scan_en(scan_en),
    .next({result_sample, u_iteration.result_low}),
    .value(u_iteration.result_pair),
    .gate_clk(1'b0),
    .gated_clk(u_iteration.g_result_half[0].pair_clk),
    .frozen(engine_frozen),
    .resumed(engine_was_stalled),
    .errors(group_errors[7]),
    .loads(group_loads[7]),
    .holds(group_holds[7]),
    .clears(group_clears[7]),
    .scan_loads(group_scan_loads[7]),
    .deferred(group_deferred[7])
  );

  cfr_control_gate_check #(.NAME("write data"), .WIDTH(128)) u_write_data_check (
    .clk(clk_engine),
    .check_clk(clk_core),
    .check_on(check_on),
    .clear(1'b0),
    .load(result_phase == 2'd3),
    .scan_en(scan_en),
    .next({u_iteration.result_pair, result_sample, u_iteration.result_low}),
    .value({u_iteration.write_data0, u_iteration.write_data1}),
    .gate_clk(1'b0),
    .gated_clk(u_iteration.g_result_half[0].data0_clk),
    .frozen(engine_frozen),
    .resumed(engine_was_stalled),
    .errors(group_errors[8]),
    .loads(group_loads[8]),
    .holds(group_holds[8]),
    .clears(group_clears[8]),
    .scan_loads(group_scan_loads[8]),
    .deferred(group_deferred[8])
  );

  // shared slot: the input writer takes macro frame_parity, the output reader the other
  logic        shared_parity;
  logic [7:0]  shared_in_address;
  logic [7:0]  shared_out_address;

  assign shared_parity = u_iteration.frame_parity;
  assign shared_in_address = {1'b0, u_iteration.in_count[7:6], u_iteration.in_count[5:1]};
  assign shared_out_address = {3'd4 + {1'b0, u_iteration.out_central}, u_iteration.out_count[5:1]};

  cfr_control_gate_check #(.NAME("shared slot"), .WIDTH(83)) u_shared_check (
    .clk(clk_core),
    .check_clk(clk_core),
    .check_on(check_on),
    .clear(1'b0),
    .load(u_iteration.frame_phase == 2'd2),
    .scan_en(scan_en),
    .next({shared_parity ? 2'b10 : 2'b01,
           shared_parity ? shared_in_address : shared_out_address,
           shared_parity ? shared_out_address : shared_in_address,
           in_word_data, u_iteration.out_count[0]}),
    .value({u_iteration.shared_we, u_iteration.shared_addr[1], u_iteration.shared_addr[0],
            u_iteration.shared_wdata, u_iteration.out_capture_macro}),
    .gate_clk(1'b0),
    .gated_clk(1'b0),
    .frozen(1'b0),
    .resumed(1'b0),
    .errors(group_errors[9]),
    .loads(group_loads[9]),
    .holds(group_holds[9]),
    .clears(group_clears[9]),
    .scan_loads(group_scan_loads[9]),
    .deferred(group_deferred[9])
  );

  cfr_control_gate_check #(.NAME("out_word_data"), .WIDTH(64)) u_out_word_check (
    .clk(clk_core),
    .check_clk(clk_core),
    .check_on(check_on),
    .clear(1'b0),
    .load(u_iteration.out_capture),
    .scan_en(scan_en),
    .next(u_iteration.out_capture_macro ? sig1_rdata : sig0_rdata),
    .value(out_word_data),
    .gate_clk(1'b0),
    .gated_clk(1'b0),
    .frozen(1'b0),
    .resumed(1'b0),
    .errors(group_errors[10]),
    .loads(group_loads[10]),
    .holds(group_holds[10]),
    .clears(group_clears[10]),
    .scan_loads(group_scan_loads[10]),
    .deferred(group_deferred[10])
  );

  // holding registers, loaded in the cycle after their own read
  logic [3:0]  hold_capture;
  logic [63:0] hold_value [4];

  assign hold_capture = {u_iteration.signal_capture1, u_iteration.signal_capture0,
                         u_iteration.clip_capture1, u_iteration.clip_capture0};
  assign hold_value[0] = u_iteration.clip_hold0;
  assign hold_value[1] = u_iteration.clip_hold1;
  assign hold_value[2] = u_iteration.signal_hold0;
  assign hold_value[3] = u_iteration.signal_hold1;

  for (genvar i = 0; i < 4; i++) begin : g_hold_check
    cfr_control_gate_check #(.NAME(i < 2 ? $sformatf("clip_hold%0d", i) : $sformatf("signal_hold%0d", i - 2)),
                             .WIDTH(64)) u_check (
      .clk(clk_core),
      .check_clk(clk_core),
      .check_on(check_on),
      .clear(1'b0),
      .load(hold_capture[i]),
      .scan_en(scan_en),
      .next(i % 2 == 0 ? sig0_rdata : sig1_rdata),
      .value(hold_value[i]),
      .gate_clk(1'b0),
      .gated_clk(1'b0),
      .frozen(1'b0),
      .resumed(1'b0),
      .errors(group_errors[11 + i]),
      .loads(group_loads[11 + i]),
      .holds(group_holds[11 + i]),
      .clears(group_clears[11 + i]),
      .scan_loads(group_scan_loads[11 + i]),
      .deferred(group_deferred[11 + i])
    );
  end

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
    if (rst_n && reset_seen && window_count != window_seen) begin
      if (window_count != window_seen + 16'd1)
        fail("window counter skipped");
      window_log.push_back(regs_at_edge);
    end
    regs_at_edge <= '{level1: clip_level1, level2: clip_level2, bank: bank_sel};
    window_seen <= window_count;

    // a bank stays in use from a window's start until its iteration 2 has read the last bin
    if (rst_n && reset_seen && window_count != window_seen)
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

  task automatic wait_window(int count, int limit);
    int start;
    start = cycle;
    while (window_count != count && cycle - start < limit)
      @(negedge clk_core);
    if (window_count != count)
      fail($sformatf("window %0d not started after %0d cycles", count, limit));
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

  // Reset alone, with RUN, source and sink left running. The slot entries sit
  // behind gates that must open in reset, or a window of the old traffic would
  // run on after it.
  task automatic reset_in_traffic(int length, logic in_stall);
    int active_entries;
    int start;
    @(negedge clk_core);
    start = cycle;
    if (in_stall)
      while (engine_enable && cycle - start < 20000)
        @(negedge clk_core);
    if (in_stall && engine_enable)
      fail("no engine stall to reset in");
    active_entries = 0;
    for (int i = 0; i < 4; i++)
      active_entries += slot_bits[i][41];
    if (active_entries == 0)
      fail("no active slot entry when the reset came");
    rst_n = 1'b0;
    in_log.delete();
    window_log.delete();
    out_time.delete();
    out_count = 0;
    window_done = -1;
    source_sent = 0;
    wait_cycles(length);
    for (int i = 0; i < 4; i++)
      if (slot_bits[i] !== '0)
        fail($sformatf("slot entry %0d is %h at the end of a %0d-cycle reset", i, slot_bits[i], length));
    rst_n = 1'b1;

    // in_ready rises on the first edge, and the waiting sample goes in on the next
    @(negedge clk_core);
    if (!(in_ready && in_valid))
      fail("no push in the first cycle after the reset");
    $display("  reset for %0d cycles%s with %0d active slot entries", length, in_stall ? " in a stall" : "",
             active_entries);
  endtask

  task automatic test_reset();
    $display("reset alone in mid-traffic");
    reset_cluster();
    run = 1'b1;
    source_mode = SOURCE_FULL;
    sink_mode = SINK_HOLDS;
    wait_window(6, 20000);
    reset_in_traffic(5, 1'b0);
    wait_window(5, 20000);
    reset_in_traffic(1, 1'b1);
    wait_window(5, 20000);
    reset_in_traffic(1, 1'b0);
    wait_outputs(128 * 8, 30000);
    reset_in_traffic(3, 1'b1);
    sink_mode = SINK_FULL;
    wait_outputs(128 * 8, 10000);
    source_mode = SOURCE_IDLE;
    wait_cycles(3000);
    if (out_count != 128 * window_count)
      fail("output not drained after the resets");
  endtask

  string test;

  // every group must have loaded and held a new value; the write and result_low
  // registers load in the first engine cycle after a stall
  task automatic gate_summary();
    for (int g = 0; g < GROUPS; g++) begin
      $display("  %s: %0d loads, %0d holds, %0d clears, %0d deferred", group_name[g], group_loads[g],
               group_holds[g], group_clears[g], group_deferred[g]);
      errors += group_errors[g];
      if (group_loads[g] == 0 || group_holds[g] == 0)
        fail($sformatf("%s never loaded or never held a new value", group_name[g]));
    end
    if ((test == "all" || test == "stalls") && !stall_seen)
      fail("the engine never stalled");
    if (stall_seen && (group_deferred[5] == 0 || group_deferred[6] == 0))
      fail("no load of the write or result_low registers was held over a stall");
  endtask

  // sequence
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
    if (test == "all" || test == "reset")
      test_reset();
    gate_summary();
    errors += engine_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "cfr_control_tb failed");
    end
    $finish;
  end

  initial begin
    #(941 * 400000);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "cfr_control_tb timed out");
  end

endmodule
