// Slot scheduler, signal-memory frame and engine stall of the CFR engine.
// Even slots start iteration 1 of the next window when its hop is in memory and
// RUN is set, odd slots carry iteration 2 of the window started three slots
// before. Every stream owns fixed cycles of a four-cycle frame on the two signal
// macros, and the engine clock stops for whole frames only when the result
// writer would overwrite central results the output has not read yet.
module cfr_iteration (
  input  logic        clk_core,
  input  logic        clk_engine,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        engine_enable,

  // control registers
  input  logic        run,
  input  logic        bank_sel,
  input  logic [15:0] clip_level1,
  input  logic [15:0] clip_level2,

  // input words
  input  logic        in_word_valid,
  input  logic [63:0] in_word_data,
  output logic        in_word_ready,

  // output words
  output logic        out_word_valid,
  output logic [63:0] out_word_data,
  input  logic        out_word_ready,
  input  logic        out_busy,

  // clipper stream
  output logic [15:0] clip_i,
  output logic [15:0] clip_q,
  output logic [15:0] clip_level,

  // FFT and weighting tags
  output logic        fwd_start,
  output logic [7:0]  weight_pos,
  output logic        weight_bank,
  output logic        weight_iteration,
  output logic        weight_active,
  output logic        inv_start,

  // subtractor
  output logic [15:0] sub_sig_i,
  output logic [15:0] sub_sig_q,
  input  logic [15:0] sub_out_i,
  input  logic [15:0] sub_out_q,

  // signal memory
  output logic        sig0_req,
  output logic        sig0_we,
  output logic [7:0]  sig0_addr,
  output logic [63:0] sig0_wdata,
  input  logic [63:0] sig0_rdata,
  output logic        sig1_req,
  output logic        sig1_we,
  output logic [7:0]  sig1_addr,
  output logic [63:0] sig1_wdata,
  input  logic [63:0] sig1_rdata,

  // status
  output logic [1:0]  bank_in_use,
  output logic        active,
  output logic [15:0] window_count
);

  import cfr_pkg::*;

  // engine schedule, in engine cycles from the start t0 of a pass
  localparam int FORWARD_OFFSET = CLIP_LATENCY;
  localparam int WEIGHT_OFFSET = FORWARD_OFFSET + FFT_LATENCY;
  localparam int INVERSE_OFFSET = WEIGHT_OFFSET + WEIGHT_LATENCY;
  localparam int SIGNAL_OFFSET = INVERSE_OFFSET + FFT_LATENCY;
  localparam int RESULT_OFFSET = SIGNAL_OFFSET + SUBTRACT_LATENCY;
  localparam int WRITE_OFFSET = RESULT_OFFSET + 5;
  localparam int READ_LEAD = 4;
  localparam int DECISION_LEAD = 9;
  localparam int BANK_RELEASE_DELAY = 8;
  // The specification allows 640 cycles, but at 307.2 MS/s the input FIFO
  // holds the stream only up to about 608, so the check stops at 600.
  localparam int NOISE_PATH_LIMIT = 600;

  // signal-memory regions: H0..H3 hops, C0..C2 central results, E edge results
  localparam logic [2:0] REGION_CENTRAL = 3'd4;
  localparam logic [2:0] REGION_EDGE = 3'd7;

  // three central regions of 64 words: window n overwrites window n-3
  localparam logic [9:0] CENTRAL_SPAN = 10'd192;

  typedef struct packed {
    logic        active;
    logic        second;
    logic        first;
    logic        bank;
    logic [3:0]  window;
    logic [1:0]  central;
    logic [15:0] level1;
    logic [15:0] level2;
  } slot_t;

  // result word k of a pass (k = position / 2): central words in C, edge words in E
  function automatic logic [7:0] result_address(slot_t slot, logic [6:0] k);
    if (k[6] ^ k[5])
      return {REGION_CENTRAL + {1'b0, slot.central}, ~k[5], k[4:1]};
    else
      return {REGION_EDGE, k[5:1]};
  endfunction

  // word k read by a pass: the two hops in iteration 1, the results in iteration 2
  function automatic logic [7:0] read_address(slot_t slot, logic [6:0] k);
    if (slot.second)
      return result_address(slot, k);
    else
      return {1'b0, slot.window[1:0] - {1'b0, ~k[6]}, k[5:1]};
  endfunction

  // word k of a pass is zero: hop -1 of the first window
  function automatic logic hop_zero(slot_t slot, logic [6:0] k);
    return !slot.second && slot.first && !k[6];
  endfunction

  // the engine gate's enable, for the gates of engine registers
  logic engine_running;

  assign engine_running = engine_enable || !rst_n;

  // frame counter: phase in bits 1:0, owner of the shared slot in bit 2
  logic [2:0] frame_count;
  logic [1:0] frame_phase;
  logic       frame_parity;

  assign frame_phase = frame_count[1:0];
  assign frame_parity = frame_count[2];

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      frame_count <= '0;
    else
      frame_count <= frame_count + 3'd1;
  end

  // engine time base and the view of each stream
  logic [9:0] tick;
  logic [9:0] decision_time;
  logic       decision_due;
  logic [9:0] clip_read_time;
  logic [9:0] clip_time;
  logic [9:0] clip_ahead_time;
  logic [9:0] weight_time;
  logic [9:0] signal_read_time;
  logic [9:0] signal_time;
  logic [9:0] signal_ahead_time;
  logic [9:0] result_time;
  logic [9:0] write_plan_time;

  // each stream has its own counter, so no adder sits in front of the slot
  // table; all but result_time hold the stream's time for the next engine cycle
  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      tick <= '0;
      decision_time <= 10'(DECISION_LEAD);
      decision_due <= 1'b0;
      clip_read_time <= 10'(1 + READ_LEAD);
      clip_time <= 10'd1;
      clip_ahead_time <= 10'd2;
      weight_time <= 10'd0 - 10'(WEIGHT_OFFSET - 1);
      signal_read_time <= 10'd0 - 10'(SIGNAL_OFFSET - READ_LEAD - 1);
      signal_time <= 10'd0 - 10'(SIGNAL_OFFSET - 1);
      signal_ahead_time <= 10'd0 - 10'(SIGNAL_OFFSET - 2);
      result_time <= 10'd0 - 10'(RESULT_OFFSET);
      write_plan_time <= 10'd0 - 10'(WRITE_OFFSET - 3);
    end else begin
      tick <= tick + 10'd1;
      decision_time <= decision_time + 10'd1;
      decision_due <= decision_time[7:0] == 8'd255;
      clip_read_time <= clip_read_time + 10'd1;
      clip_time <= clip_time + 10'd1;
      clip_ahead_time <= clip_ahead_time + 10'd1;
      weight_time <= weight_time + 10'd1;
      signal_read_time <= signal_read_time + 10'd1;
      signal_time <= signal_time + 10'd1;
      signal_ahead_time <= signal_ahead_time + 10'd1;
      result_time <= result_time + 10'd1;
      write_plan_time <= write_plan_time + 10'd1;
    end
  end

  // slot table, one entry per slot modulo four
  slot_t      slot_table [4];
  logic [3:0] slot_pending;
  logic       started;
  logic [1:0] window_central;
  logic [9:0] in_count;
  logic       hop_ready;
  logic [1:0] next_slot;
  logic [1:0] partner_slot;
  logic [1:0] released_slot;
  logic       start_window;

  assign next_slot = decision_time[9:8];
  assign partner_slot = decision_time[9:8] + 2'd1;
  assign released_slot = weight_time[9:8] - 2'd1;
  assign hop_ready = in_count[9:6] != window_count[3:0];
  assign start_window = run && hop_ready;

  // Each entry has its own gate, open in reset so that the synchronous clear
  // still reaches it. Gates of engine registers are fed ahead of the engine
  // gate and take its enable into their own, so that a stall freezes them
  // while their clock passes one gate, not two in a row.
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic slot_clk;

    cfr_clock_gate u_gate (
      .clk(clk_core),
      .enable(!rst_n || (engine_enable && decision_due && next_slot == 2'(i))),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    slot_t entry;

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (i % 2 == 0) begin
        entry.active <= start_window;
        entry.second <= 1'b0;
        entry.first <= !started;
        entry.bank <= bank_sel;
        entry.window <= window_count[3:0];
        entry.central <= window_central;
        entry.level1 <= clip_level1;
        entry.level2 <= clip_level2;
      end else begin
        // iteration 2 of the window three slots back
        entry <= slot_table[(i + 1) % 4];
        entry.second <= 1'b1;
      end
    end

    assign slot_table[i] = entry;
  end

  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      slot_pending <= '0;
      started <= 1'b0;
      window_central <= '0;
      window_count <= '0;
    end else begin
      if (decision_due) begin
        if (!next_slot[0]) begin
          slot_pending[next_slot] <= start_window;
          if (start_window) begin
            started <= 1'b1;
            window_count <= window_count + 16'd1;
            window_central <= (window_central == 2'd2) ? 2'd0 : window_central + 2'd1;
          end
        end else begin
          slot_pending[next_slot] <= slot_table[partner_slot].active;
        end
      end

      // iteration 2 has read its last bin a few cycles ago
      if (weight_time[7:0] == 8'(BANK_RELEASE_DELAY) && slot_table[released_slot].second)
        slot_pending[released_slot] <= 1'b0;
    end
  end

  // bank in use: selected while running, or a window tagged with it still weighting
  always_comb begin
    bank_in_use[0] = run && !bank_sel;
    bank_in_use[1] = run && bank_sel;
    for (int i = 0; i < 4; i++) begin
      if (slot_pending[i] && !slot_table[i].bank)
        bank_in_use[0] = 1'b1;
      if (slot_pending[i] && slot_table[i].bank)
        bank_in_use[1] = 1'b1;
    end
  end

  // clipper read stream: word k of the pass at t0 + 2k - 4
  slot_t      clip_read_slot;
  logic [6:0] clip_read_word;
  logic       clip_read_req;
  logic       clip_read_macro;
  logic [7:0] clip_read_addr;

  assign clip_read_slot = slot_table[clip_read_time[9:8]];
  assign clip_read_word = clip_read_time[7:1];

  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      clip_read_req <= 1'b0;
    end else begin
      clip_read_req <= !clip_read_time[0] && clip_read_slot.active && !hop_zero(clip_read_slot, clip_read_word);
    end
    clip_read_macro <= clip_read_word[0];
    clip_read_addr <= read_address(clip_read_slot, clip_read_word);
  end

  // subtractor read stream: word k at t0 + 566 + 2k; iteration 2 reads the central part only
  slot_t      signal_read_slot;
  logic [6:0] signal_read_word;
  logic       signal_read_req;
  logic       signal_read_macro;
  logic       signal_read_release;
  logic [7:0] signal_read_addr;
  logic [9:0] release_count;

  assign signal_read_slot = slot_table[signal_read_time[9:8]];
  assign signal_read_word = signal_read_time[7:1];

  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      signal_read_req <= 1'b0;
      signal_read_release <= 1'b0;
      release_count <= '0;
    end else begin
      signal_read_req <= !signal_read_time[0] && signal_read_slot.active && !hop_zero(signal_read_slot, signal_read_word)
                         && (!signal_read_slot.second || (signal_read_word[6] ^ signal_read_word[5]));
      signal_read_release <= !signal_read_slot.second && !signal_read_word[6];
      // hop word read for the last time: the input writer may reuse it
      if (signal_read_req && signal_read_release)
        release_count <= release_count + 10'd1;
    end
    signal_read_macro <= signal_read_word[0];
    signal_read_addr <= read_address(signal_read_slot, signal_read_word);
  end

  // result writer: the pair of words holding positions 4j..4j+3, at t0 + 577 + 4j
  slot_t      write_plan_slot;
  logic [6:0] write_plan_word;
  logic       write_plan_central;
  logic       write_plan_valid;
  logic       write_plan_first;
  logic       write_plan_second;
  logic [9:0] write_plan_index;
  logic [7:0] write_plan_addr;
  logic       write_req;
  logic       write_second;
  logic [7:0] write_addr;
  logic [9:0] central_count;
  logic [31:0] result_sample;
  logic [31:0] result_low;
  wire [63:0] result_pair;
  wire [63:0] write_data0;
  wire [63:0] write_data1;

  assign write_plan_slot = slot_table[write_plan_time[9:8]];
  assign write_plan_word = {write_plan_time[7:2], 1'b0};
  assign write_plan_central = write_plan_word[6] ^ write_plan_word[5];

  // the plan is made in the last engine cycle but one of the frame before the
  // write, so it is stable for the stall decision at the frame's end
  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      write_plan_valid <= 1'b0;
      write_plan_first <= 1'b0;
      write_req <= 1'b0;
      central_count <= '0;
    end else begin
      if (tick[1:0] == 2'd2) begin
        write_plan_valid <= write_plan_slot.active && (!write_plan_slot.second || write_plan_central);
        write_plan_first <= write_plan_slot.active && !write_plan_slot.second && write_plan_central;
      end
      write_req <= (tick[1:0] == 2'd0) && write_plan_valid;
      if (write_req && write_second)
        central_count <= central_count + 10'd2;
    end
  end

  // plan and write registers, each loading once in a frame
  logic plan_clk;
  logic write_clk;

  cfr_clock_gate u_plan_gate (
    .clk(clk_core),
    .enable(engine_running && tick[1:0] == 2'd2),
    .test_enable(scan_en),
    .gated_clk(plan_clk)
  );

  cfr_clock_gate u_write_gate (
    .clk(clk_core),
    .enable(engine_running && tick[1:0] == 2'd0),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge plan_clk) begin
    write_plan_second <= write_plan_slot.second;
    write_plan_index <= {write_plan_slot.window, ~write_plan_word[5], write_plan_word[4:1], 1'b1};
    write_plan_addr <= result_address(write_plan_slot, write_plan_word);
  end

  always_ff @(posedge write_clk) begin
    write_second <= write_plan_second;
    write_addr <= write_plan_addr;
  end

  // result packing: even position low, odd position high
  assign result_sample = {sub_out_q, sub_out_i};

  logic result_low_clk;

  cfr_clock_gate u_result_low_gate (
    .clk(clk_core),
    .enable(engine_running && !result_time[0]),
    .test_enable(scan_en),
    .gated_clk(result_low_clk)
  );

  always_ff @(posedge result_low_clk) begin
    result_low <= result_sample;
  end

  // pair and write data in halves, a gate each
  logic [63:0] next_data1;

  assign next_data1 = {result_sample, result_low};

  for (genvar half = 0; half < 2; half++) begin : g_result_half
    logic pair_clk;
    logic data0_clk;
    logic data1_clk;

    cfr_clock_gate u_result_pair_gate (
      .clk(clk_core),
      .enable(engine_running && result_time[1:0] == 2'd1),
      .test_enable(scan_en),
      .gated_clk(pair_clk)
    );

    cfr_clock_gate u_write_data0_gate (
      .clk(clk_core),
      .enable(engine_running && result_time[1:0] == 2'd3),
      .test_enable(scan_en),
      .gated_clk(data0_clk)
    );

    cfr_clock_gate u_write_data1_gate (
      .clk(clk_core),
      .enable(engine_running && result_time[1:0] == 2'd3),
      .test_enable(scan_en),
      .gated_clk(data1_clk)
    );

    logic [31:0] pair;
    logic [31:0] data0;
    logic [31:0] data1;

    always_ff @(posedge pair_clk) begin
      pair <= half == 0 ? result_low : result_sample;
    end

    always_ff @(posedge data0_clk) begin
      data0 <= result_pair[32*half +: 32];
    end

    always_ff @(posedge data1_clk) begin
      data1 <= next_data1[32*half +: 32];
    end

    assign result_pair[32*half +: 32] = pair;
    assign write_data0[32*half +: 32] = data0;
    assign write_data1[32*half +: 32] = data1;
  end

  // shared slot: input writer on macro frame_parity, output reader on the other
  logic [9:0] out_count;
  logic [1:0] out_central;
  logic [9:0] in_free;
  logic       in_room;
  logic       in_take;
  logic       out_take;
  logic [1:0] shared_req;
  logic [1:0] shared_we;
  logic [7:0] shared_addr [2];
  wire [63:0] shared_wdata;
  wire [63:0] out_word_value;
  logic       out_read;
  logic       out_capture;
  logic       out_capture_macro;

  assign in_free = in_count - release_count;
  assign in_take = (frame_phase == 2'd2) && in_word_valid && (in_count[0] == frame_parity) && in_room;
  assign out_take = (frame_phase == 2'd2) && (out_count != central_count) && out_word_ready && (out_count[0] != frame_parity);
  assign in_word_ready = in_take;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_count <= '0;
      in_room <= 1'b0;
      out_count <= '0;
      out_central <= '0;
      shared_req <= '0;
      out_read <= 1'b0;
      out_capture <= 1'b0;
      out_word_valid <= 1'b0;
    end else begin
      // a cycle old, so a word released in that cycle waits a frame
      in_room <= in_free[9:8] == 2'd0;
      shared_req[0] <= (in_take && !in_count[0]) || (out_take && !out_count[0]);
      shared_req[1] <= (in_take && in_count[0]) || (out_take && out_count[0]);
      if (in_take)
        in_count <= in_count + 10'd1;
      if (out_take) begin
        out_count <= out_count + 10'd1;
        if (out_count[5:0] == 6'd63)
          out_central <= (out_central == 2'd2) ? 2'd0 : out_central + 2'd1;
      end
      out_read <= out_take;
      out_capture <= out_read;
      out_word_valid <= out_capture;
    end
  end

  // shared-slot request and output word registers
  logic shared_clk;

  cfr_clock_gate u_shared_gate (
    .clk(clk_core),
    .enable(frame_phase == 2'd2),
    .test_enable(scan_en),
    .gated_clk(shared_clk)
  );

  always_ff @(posedge shared_clk) begin
    shared_we[frame_parity] <= 1'b1;
    shared_we[!frame_parity] <= 1'b0;
    shared_addr[frame_parity] <= {1'b0, in_count[7:6], in_count[5:1]};
    shared_addr[!frame_parity] <= {REGION_CENTRAL + {1'b0, out_central}, out_count[5:1]};
    out_capture_macro <= out_count[0];
  end

  // 64-bit words in halves, a gate each, so that no gate drives more than 32
  // registers and none needs a clock tree below it
  for (genvar half = 0; half < 2; half++) begin : g_word_half
    logic shared_data_clk;
    logic out_word_clk;

    cfr_clock_gate u_shared_data_gate (
      .clk(clk_core),
      .enable(frame_phase == 2'd2),
      .test_enable(scan_en),
      .gated_clk(shared_data_clk)
    );

    cfr_clock_gate u_out_word_gate (
      .clk(clk_core),
      .enable(out_capture),
      .test_enable(scan_en),
      .gated_clk(out_word_clk)
    );

    logic [31:0] shared_data;
    logic [31:0] out_word;

    always_ff @(posedge shared_data_clk) begin
      shared_data <= in_word_data[32*half +: 32];
    end

    always_ff @(posedge out_word_clk) begin
      out_word <= out_capture_macro ? sig1_rdata[32*half +: 32] : sig0_rdata[32*half +: 32];
    end

    assign shared_wdata[32*half +: 32] = shared_data;
    assign out_word_value[32*half +: 32] = out_word;
  end

  assign out_word_data = out_word_value;

  // stall: the next engine frame writes a central word whose previous window
  // has not been read out yet
  logic stall;

  assign stall = write_plan_first && ((write_plan_index - out_count) >= CENTRAL_SPAN);

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      engine_enable <= 1'b1;
    else if (frame_phase == 2'd3)
      engine_enable <= !stall;
  end

  // macro ports
  logic clip_grant0;
  logic clip_grant1;
  logic signal_grant0;
  logic signal_grant1;
  logic write_grant;

  assign clip_grant0 = clip_read_req && engine_enable && !clip_read_macro;
  assign clip_grant1 = clip_read_req && engine_enable && clip_read_macro;
  assign signal_grant0 = signal_read_req && engine_enable && !signal_read_macro;
  assign signal_grant1 = signal_read_req && engine_enable && signal_read_macro;
  assign write_grant = write_req && engine_enable;

  assign sig0_req = clip_grant0 | signal_grant0 | write_grant | shared_req[0];
  assign sig0_we = write_grant | (shared_req[0] & shared_we[0]);
  assign sig0_addr = ({8{clip_grant0}} & clip_read_addr) | ({8{signal_grant0}} & signal_read_addr)
                   | ({8{write_grant}} & write_addr) | ({8{shared_req[0]}} & shared_addr[0]);
  assign sig0_wdata = write_grant ? write_data0 : shared_wdata;

  assign sig1_req = clip_grant1 | signal_grant1 | write_grant | shared_req[1];
  assign sig1_we = write_grant | (shared_req[1] & shared_we[1]);
  assign sig1_addr = ({8{clip_grant1}} & clip_read_addr) | ({8{signal_grant1}} & signal_read_addr)
                   | ({8{write_grant}} & write_addr) | ({8{shared_req[1]}} & shared_addr[1]);
  assign sig1_wdata = write_grant ? write_data1 : shared_wdata;

  // holding registers on clk_core, each loaded only in the cycle after its own
  // read; engine reads fall in phases 0 and 2, so no stall separates a read from
  // its load, and the word waits in the register over any stalled frames
  logic        clip_capture0;
  logic        clip_capture1;
  logic        signal_capture0;
  logic        signal_capture1;
  wire [63:0] clip_hold0;
  wire [63:0] clip_hold1;
  wire [63:0] signal_hold0;
  wire [63:0] signal_hold1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      clip_capture0 <= 1'b0;
      clip_capture1 <= 1'b0;
      signal_capture0 <= 1'b0;
      signal_capture1 <= 1'b0;
    end else begin
      clip_capture0 <= clip_grant0;
      clip_capture1 <= clip_grant1;
      signal_capture0 <= signal_grant0;
      signal_capture1 <= signal_grant1;
    end
  end

  // Holding registers, each loading once in a frame at most. Each half has
  // a gate of its own, so that no gate drives more than 32 registers and none
  // needs a clock tree below it.
  for (genvar half = 0; half < 2; half++) begin : g_hold
    logic clip0_clk;
    logic clip1_clk;
    logic signal0_clk;
    logic signal1_clk;

    cfr_clock_gate u_clip0_gate (
      .clk(clk_core),
      .enable(clip_capture0),
      .test_enable(scan_en),
      .gated_clk(clip0_clk)
    );

    cfr_clock_gate u_clip1_gate (
      .clk(clk_core),
      .enable(clip_capture1),
      .test_enable(scan_en),
      .gated_clk(clip1_clk)
    );

    cfr_clock_gate u_signal0_gate (
      .clk(clk_core),
      .enable(signal_capture0),
      .test_enable(scan_en),
      .gated_clk(signal0_clk)
    );

    cfr_clock_gate u_signal1_gate (
      .clk(clk_core),
      .enable(signal_capture1),
      .test_enable(scan_en),
      .gated_clk(signal1_clk)
    );

    logic [31:0] clip0;
    logic [31:0] clip1;
    logic [31:0] signal0;
    logic [31:0] signal1;

    always_ff @(posedge clip0_clk) clip0 <= sig0_rdata[32*half +: 32];
    always_ff @(posedge clip1_clk) clip1 <= sig1_rdata[32*half +: 32];
    always_ff @(posedge signal0_clk) signal0 <= sig0_rdata[32*half +: 32];
    always_ff @(posedge signal1_clk) signal1 <= sig1_rdata[32*half +: 32];

    assign clip_hold0[32*half +: 32] = clip0;
    assign clip_hold1[32*half +: 32] = clip1;
    assign signal_hold0[32*half +: 32] = signal0;
    assign signal_hold1[32*half +: 32] = signal1;
  end

  // clipper stream: position p in engine cycle t0 + p; the slot fields are
  // looked up a cycle early to keep the table mux off the sample path
  slot_t       clip_ahead_slot;
  logic [7:0]  clip_position;
  logic [63:0] clip_word;
  logic [31:0] clip_sample;
  logic        clip_zero;
  logic [15:0] clip_level_next;

  assign clip_ahead_slot = slot_table[clip_ahead_time[9:8]];
  assign clip_position = clip_time[7:0];
  assign clip_word = clip_position[1] ? clip_hold1 : clip_hold0;
  assign clip_sample = clip_position[0] ? clip_word[63:32] : clip_word[31:0];

  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      clip_zero <= 1'b1;
      clip_level_next <= '0;
    end else begin
      clip_zero <= !clip_ahead_slot.active || hop_zero(clip_ahead_slot, clip_ahead_time[7:1]);
      if (!clip_ahead_slot.active)
        clip_level_next <= 16'd0;
      else
        clip_level_next <= clip_ahead_slot.second ? clip_ahead_slot.level2 : clip_ahead_slot.level1;
    end
  end

  always_ff @(posedge clk_engine) begin
    clip_i <= clip_zero ? 16'd0 : clip_sample[15:0];
    clip_q <= clip_zero ? 16'd0 : clip_sample[31:16];
    clip_level <= clip_level_next;
  end

  // start pulses and weighting tags, in every slot
  slot_t weight_slot;

  assign weight_slot = slot_table[weight_time[9:8]];

  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      fwd_start <= 1'b0;
      inv_start <= 1'b0;
      weight_active <= 1'b0;
    end else begin
      fwd_start <= clip_time[7:0] == 8'(FORWARD_OFFSET);
      inv_start <= clip_time[7:0] == 8'(INVERSE_OFFSET - 256);
      weight_active <= weight_slot.active;
    end
    weight_pos <= weight_time[7:0];
    weight_bank <= weight_slot.bank;
    weight_iteration <= weight_slot.second;
  end

  // subtractor signal stream: position p in engine cycle t0 + 570 + p
  slot_t       signal_ahead_slot;
  logic [7:0]  signal_ahead_position;
  logic [7:0]  signal_position;
  logic [63:0] signal_word;
  logic [31:0] signal_sample;
  logic        signal_zero;

  assign signal_ahead_slot = slot_table[signal_ahead_time[9:8]];
  assign signal_ahead_position = signal_ahead_time[7:0];
  assign signal_position = signal_time[7:0];
  assign signal_word = signal_position[1] ? signal_hold1 : signal_hold0;
  assign signal_sample = signal_position[0] ? signal_word[63:32] : signal_word[31:0];

  always_ff @(posedge clk_engine) begin
    if (!rst_n)
      signal_zero <= 1'b1;
    else
      signal_zero <= !signal_ahead_slot.active || hop_zero(signal_ahead_slot, signal_ahead_position[7:1])
                     || (signal_ahead_slot.second && !(signal_ahead_position[7] ^ signal_ahead_position[6]));
  end

  always_ff @(posedge clk_engine) begin
    sub_sig_i <= signal_zero ? 16'd0 : signal_sample[15:0];
    sub_sig_q <= signal_zero ? 16'd0 : signal_sample[31:16];
  end

  // status
  assign active = (out_count != {window_count[3:0], 6'd0}) || out_busy;

  // checks
  always_ff @(posedge clk_core) begin
    if (rst_n) begin
      assert ($onehot0({clip_grant0, signal_grant0, write_grant, shared_req[0]}))
        else $error("two requests to u_sig0 in one cycle");
      assert ($onehot0({clip_grant1, signal_grant1, write_grant, shared_req[1]}))
        else $error("two requests to u_sig1 in one cycle");
      if (engine_enable)
        assert (tick[1:0] == frame_phase)
          else $error("engine time out of step with the frame");
    end
  end

  // noise path and iteration order; only check_window and check_written are
  // registers, and they feed nothing but the assertions
  logic [9:0]  check_write_time;
  logic [9:0]  check_clip_read_time;
  logic [9:0]  check_signal_read_time;
  logic [9:0]  check_noise_path;
  slot_t       check_write_slot;
  slot_t       check_clip_slot;
  slot_t       check_signal_slot;
  logic [5:0]  check_write_pair;
  logic [6:0]  check_clip_word;
  logic [6:0]  check_signal_word;
  logic [3:0]  check_window [4];
  logic [6:0]  check_written [4];

  // the time each request register was made for
  assign check_write_time = write_plan_time - 10'd3;
  assign check_clip_read_time = clip_read_time - 10'd1;
  assign check_signal_read_time = signal_read_time - 10'd1;
  assign check_noise_path = clip_time - 10'd1 - check_write_time;
  assign check_write_slot = slot_table[check_write_time[9:8]];
  assign check_clip_slot = slot_table[check_clip_read_time[9:8]];
  assign check_signal_slot = slot_table[check_signal_read_time[9:8]];
  assign check_write_pair = check_write_time[7:2];
  assign check_clip_word = check_clip_read_time[7:1];
  assign check_signal_word = check_signal_read_time[7:1];

  always_ff @(posedge clk_engine) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        check_window[i] <= '0;
        check_written[i] <= '0;
      end
    end else begin
      if (write_req) begin
        assert (check_noise_path <= 10'(NOISE_PATH_LIMIT))
          else $error("noise path of %0d cycles, limit %0d", check_noise_path, NOISE_PATH_LIMIT);

        // iteration 1 writes every pair of its window in order, so a count tells which are in memory
        if (!write_second) begin
          if (check_write_pair != 6'd0)
            assert (check_window[check_write_slot.window[1:0]] == check_write_slot.window
                    && check_written[check_write_slot.window[1:0]] == {1'b0, check_write_pair})
              else $error("iteration 1 of window %0d skipped a result pair", check_write_slot.window);
          check_window[check_write_slot.window[1:0]] <= check_write_slot.window;
          check_written[check_write_slot.window[1:0]] <= {1'b0, check_write_pair} + 7'd1;
        end
      end

      // iteration 2 reads only words its iteration 1 has written, and no later window has overwritten
      if (clip_read_req && check_clip_slot.second) begin
        assert (check_window[check_clip_slot.window[1:0]] == check_clip_slot.window
                && check_written[check_clip_slot.window[1:0]] > {1'b0, check_clip_word[6:1]})
          else $error("iteration 2 read of window %0d word %0d before its iteration 1 write",
                      check_clip_slot.window, check_clip_word);
        if (check_window[check_clip_slot.window[1:0] + 2'd1] == check_clip_slot.window + 4'd1)
          assert (check_written[check_clip_slot.window[1:0] + 2'd1] <= {1'b0, check_clip_word[6:1]}
                  || (check_clip_word[6] ^ check_clip_word[5]))
            else $error("edge word of window %0d overwritten before iteration 2 read it", check_clip_slot.window);
      end
      if (signal_read_req && check_signal_slot.second)
        assert (check_window[check_signal_slot.window[1:0]] == check_signal_slot.window
                && check_written[check_signal_slot.window[1:0]] > {1'b0, check_signal_word[6:1]})
          else $error("iteration 2 subtractor read of window %0d word %0d before its iteration 1 write",
                      check_signal_slot.window, check_signal_word);
    end
  end

  // the frame assignment relies on these offsets modulo four
  always_ff @(posedge clk_core) begin
    assert (SIGNAL_OFFSET % 4 == 2 && RESULT_OFFSET % 4 == 0 && WRITE_OFFSET <= NOISE_PATH_LIMIT)
      else $error("engine latencies do not fit the memory frame");
  end

endmodule
