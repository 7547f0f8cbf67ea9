// Input FIFO and packer bench
module cfr_input_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        run = 1'b1;
  logic        flush_req = 1'b0;
  logic        flush_busy;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_ready = 1'b0;

  cfr_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .run(run),
    .flush_req(flush_req),
    .flush_busy(flush_busy),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready)
  );

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  task automatic check(logic condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endtask

  // stimulus, half a cycle from the sampling edge
  typedef enum {SOURCE_IDLE, SOURCE_FULL, SOURCE_TOGGLE, SOURCE_RANDOM} source_t;
  typedef enum {TAKE_ALL, TAKE_RANDOM, TAKE_SLOW} take_t;

  source_t     source_mode = SOURCE_IDLE;
  take_t       take_mode = TAKE_ALL;
  logic        in_taken = 1'b0;
  logic [31:0] next_sample = 32'h1000_0000;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (!in_valid || in_taken) begin
      case (source_mode)
        SOURCE_FULL: in_valid <= 1'b1;
        SOURCE_TOGGLE: in_valid <= !in_valid;
        SOURCE_RANDOM: in_valid <= $urandom_range(1) == 1;
        default: in_valid <= 1'b0;
      endcase
      in_data <= $urandom();
    end
    case (take_mode)
      TAKE_ALL: word_ready <= 1'b1;
      TAKE_RANDOM: word_ready <= $urandom_range(3) == 0;
      default: word_ready <= $urandom_range(15) == 0;
    endcase
  end

  // samples in order, and the words they make
  logic [31:0] sample_log [$];
  int          words = 0;
  int          pushes = 0;
  int          full_cycles = 0;
  int          ready_low = 0;
  logic [3:0]  write_ptr = '0;

  always @(posedge clk) begin
    in_taken <= in_valid && in_ready;
    if (rst_n && in_valid && in_ready) begin
      sample_log.push_back(in_data);
      pushes <= pushes + 1;
      write_ptr <= write_ptr + 4'd1;
    end
    if (!rst_n)
      write_ptr <= '0;
    if (rst_n && u_input.fifo_count == 5'd16)
      full_cycles <= full_cycles + 1;
    if (rst_n && run && !in_ready)
      ready_low <= ready_low + 1;
    if (rst_n && word_valid && word_ready) begin
      if (sample_log.size() < 2) begin
        check(1'b0, $sformatf("word %0d has no samples behind it", words));
      end else begin
        check(word_data === {sample_log[1], sample_log[0]},
              $sformatf("word %0d is %h, expected %h", words, word_data, {sample_log[1], sample_log[0]}));
        void'(sample_log.pop_front());
        void'(sample_log.pop_front());
      end
      words <= words + 1;
    end
  end

  // FIFO words and packer registers behind their gates
  localparam int GROUPS = 18;

  logic        check_on = 1'b0;
  int          group_errors [GROUPS];
  int          group_loads [GROUPS];
  int          group_holds [GROUPS];
  int          group_clears [GROUPS];
  int          group_scan_loads [GROUPS];
  int          group_deferred [GROUPS];

  for (genvar i = 0; i < 16; i++) begin : g_word_check
    cfr_control_gate_check #(.NAME($sformatf("FIFO word %0d", i)), .WIDTH(32)) u_check (
      .clk(clk),
      .check_clk(clk),
      .check_on(check_on),
      .clear(1'b0),
      .load(in_valid && in_ready && write_ptr == 4'(i)),
      .scan_en(scan_en),
      .next(in_data),
      .value(u_input.fifo[i]),
      .gate_clk(1'b0),
      .gated_clk(1'b0),
      .frozen(1'b0),
      .resumed(1'b0),
      .errors(group_errors[i]),
      .loads(group_loads[i]),
      .holds(group_holds[i]),
      .clears(group_clears[i]),
      .scan_loads(group_scan_loads[i]),
      .deferred(group_deferred[i])
    );
  end

  cfr_control_gate_check #(.NAME("low_sample"), .WIDTH(32)) u_low_check (
    .clk(clk),
    .check_clk(clk),
    .check_on(check_on),
    .clear(1'b0),
    .load(u_input.accept && !u_input.low_valid),
    .scan_en(scan_en),
    .next(u_input.sample),
    .value(u_input.low_sample),
    .gate_clk(1'b0),
    .gated_clk(1'b0),
    .frozen(1'b0),
    .resumed(1'b0),
    .errors(group_errors[16]),
    .loads(group_loads[16]),
    .holds(group_holds[16]),
    .clears(group_clears[16]),
    .scan_loads(group_scan_loads[16]),
    .deferred(group_deferred[16])
  );

  cfr_control_gate_check #(.NAME("word_data"), .WIDTH(64)) u_word_check (
    .clk(clk),
    .check_clk(clk),
    .check_on(check_on),
    .clear(1'b0),
    .load(u_input.accept && u_input.low_valid),
    .scan_en(scan_en),
    .next({u_input.sample, u_input.low_sample}),
    .value(word_data),
    .gate_clk(1'b0),
    .gated_clk(1'b0),
    .frozen(1'b0),
    .resumed(1'b0),
    .errors(group_errors[17]),
    .loads(group_loads[17]),
    .holds(group_holds[17]),
    .clears(group_clears[17]),
    .scan_loads(group_scan_loads[17]),
    .deferred(group_deferred[17])
  );

  // scenario steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(string name);
    source_mode = SOURCE_IDLE;
    take_mode = TAKE_ALL;
    wait_cycles(40);
    check(sample_log.size() <= 1, $sformatf("%s: %0d samples left in the FIFO", name, sample_log.size()));
  endtask

  // Reset alone with a full FIFO and in_valid held high. in_ready rises on the
  // first edge after it, so the waiting sample must go in on the second.
  task automatic reset_in_traffic(int length);
    int pushes_before;
    @(negedge clk);
    check(u_input.fifo_count > 5'd4, "FIFO nearly empty when the reset came");
    rst_n = 1'b0;
    wait_cycles(length);
    sample_log.delete();
    rst_n = 1'b1;
    @(negedge clk);
    check(in_ready && in_valid, $sformatf("no push in the first cycle after a %0d-cycle reset", length));
    pushes_before = pushes;
    @(negedge clk);
    check(pushes == pushes_before + 1 && u_input.fifo[0] === sample_log[0],
          "sample of the first cycle after the reset not in FIFO word 0");
  endtask

  initial begin
    int pushes_before;

    wait_cycles(4);
    check_on = 1'b1;
    rst_n = 1'b1;
    wait_cycles(2);

    // one sample a cycle, every word taken at once
    $display("full rate");
    source_mode = SOURCE_FULL;
    take_mode = TAKE_ALL;
    pushes_before = pushes;
    ready_low = 0;
    wait_cycles(500);
    check(pushes - pushes_before >= 499, $sformatf("full rate: %0d samples in 500 cycles", pushes - pushes_before));
    check(ready_low == 0, $sformatf("full rate: in_ready low for %0d cycles", ready_low));
    drain("full rate");

    // in_valid on every other cycle, then random, against a slow taker that fills the FIFO
    $display("in_valid toggling");
    source_mode = SOURCE_TOGGLE;
    take_mode = TAKE_RANDOM;
    wait_cycles(1000);
    source_mode = SOURCE_RANDOM;
    wait_cycles(1000);
    source_mode = SOURCE_FULL;
    take_mode = TAKE_SLOW;
    wait_cycles(1000);
    check(full_cycles > 100, $sformatf("FIFO full for only %0d cycles", full_cycles));
    drain("toggling");

    // reset alone with the FIFO full and the source waiting
    $display("reset in traffic");
    source_mode = SOURCE_FULL;
    take_mode = TAKE_SLOW;
    wait_cycles(200);
    reset_in_traffic(1);
    take_mode = TAKE_RANDOM;
    wait_cycles(300);
    take_mode = TAKE_SLOW;
    wait_cycles(200);
    reset_in_traffic(4);
    wait_cycles(300);
    drain("reset");

    // scan shift opens every gate, so each word loads in_data on every edge
    $display("scan_en");
    wait_cycles(4);
    scan_en = 1'b1;
    wait_cycles(3);
    for (int i = 0; i < 16; i++)
      check(u_input.fifo[i] === u_input.in_data, $sformatf("FIFO word %0d closed with scan_en set", i));
    scan_en = 1'b0;
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(4);

    $display("%0d words checked", words);
    check(words > 800, $sformatf("only %0d words checked", words));
    for (int g = 0; g < GROUPS; g++) begin
      failed += group_errors[g];
      check(group_loads[g] > 0 && group_holds[g] > 0 && group_scan_loads[g] > 0,
            $sformatf("gated group %0d: %0d loads, %0d holds, %0d loads in scan", g, group_loads[g],
                      group_holds[g], group_scan_loads[g]));
    end
    $display("cfr_input_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "cfr_input_tb failed");
    $finish;
  end

  initial begin
    #(941 * 20000);
    $fatal(1, "cfr_input_tb: watchdog");
  end

endmodule
