// Output FIFO and unpacker bench
module cfr_output_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic        word_ready;
  logic        busy;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b0;

  cfr_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .busy(busy),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(logic condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", message);
    end
  endtask

  // stimulus, half a cycle from the sampling edge
  typedef enum {SOURCE_IDLE, SOURCE_FULL, SOURCE_RANDOM} source_t;
  typedef enum {SINK_FULL, SINK_RANDOM, SINK_HOLDS} sink_t;

  source_t source_mode = SOURCE_IDLE;
  sink_t   sink_mode = SINK_FULL;
  int      hold_left = 0;

  always @(negedge clk) begin
    word_valid <= 1'b0;
    word_data <= {$urandom(), $urandom()};
    case (source_mode)
      SOURCE_FULL: word_valid <= word_ready;
      SOURCE_RANDOM: word_valid <= word_ready && $urandom_range(3) == 0;
      default: word_valid <= 1'b0;
    endcase
    case (sink_mode)
      SINK_FULL: out_ready <= 1'b1;
      SINK_RANDOM: out_ready <= $urandom_range(1) == 1;
      default: begin
        if (hold_left > 0) begin
          hold_left--;
          out_ready <= 1'b0;
        end else if ($urandom_range(40) == 0) begin
          hold_left = $urandom_range(30, 5);
          out_ready <= 1'b0;
        end else begin
          out_ready <= 1'b1;
        end
      end
    endcase
  end

  // samples in order, low half first
  logic [31:0] sample_log [$];
  int          samples = 0;
  int          held = 0;
  logic        hold_valid = 1'b0;
  logic [31:0] hold_data;
  logic [1:0]  write_ptr = '0;
  logic        reset_seen = 1'b0;
  logic        check_on = 1'b0;

  always @(posedge clk) begin
    reset_seen <= rst_n;
    if (rst_n && word_valid) begin
      sample_log.push_back(word_data[31:0]);
      sample_log.push_back(word_data[63:32]);
      write_ptr <= write_ptr + 2'd1;
    end
    if (!rst_n)
      write_ptr <= '0;
    if (rst_n && out_valid && out_ready) begin
      if (sample_log.size() == 0) begin
        check(1'b0, $sformatf("output %0d with no word behind it", samples));
      end else begin
        check(out_data === sample_log[0],
              $sformatf("output %0d is %h, expected %h", samples, out_data, sample_log[0]));
        void'(sample_log.pop_front());
      end
      samples <= samples + 1;
    end

    // out_* hold while not taken
    if (rst_n && hold_valid) begin
      check(out_valid && out_data === hold_data, "out_valid or out_data changed while out_ready was low");
      held <= held + 1;
    end
    hold_valid <= rst_n && out_valid && !out_ready;
    hold_data <= out_data;
    if (check_on && !rst_n && !reset_seen)
      check(out_valid === 1'b0, "out_valid high in reset");
  end

  // Gated registers change only at a rising edge of clk. A gate whose clock
  // pin runs inverted loads at the falling edge with the same data, which
  // the next-state checks cannot see.
  logic [63:0] words_after_edge [4];
  logic [31:0] out_after_edge;
  logic        edge_seen = 1'b0;
  int          edge_checks = 0;

  always @(posedge clk) begin
    if (edge_seen) begin
      for (int i = 0; i < 4; i++)
        check(u_output.fifo[i] === words_after_edge[i],
              $sformatf("FIFO word %0d changed between rising edges", i));
      check(out_data === out_after_edge, "out_data changed between rising edges");
      edge_checks++;
    end
    #100;
    for (int i = 0; i < 4; i++)
      words_after_edge[i] = u_output.fifo[i];
    out_after_edge = out_data;
    edge_seen = 1'b1;
  end

  // FIFO words and out_data behind their gates
  localparam int GROUPS = 5;

  int          group_errors [GROUPS];
  int          group_loads [GROUPS];
  int          group_holds [GROUPS];
  int          group_clears [GROUPS];
  int          group_scan_loads [GROUPS];
  int          group_deferred [GROUPS];

  for (genvar i = 0; i < 4; i++) begin : g_word_check
    cfr_control_gate_check #(.NAME($sformatf("FIFO word %0d", i)), .WIDTH(64)) u_check (
      .clk(clk),
      .check_clk(clk),
      .check_on(check_on),
      .clear(1'b0),
      .load(word_valid && write_ptr == 2'(i)),
      .scan_en(scan_en),
      .next(word_data),
      .value(u_output.fifo[i]),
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

  cfr_control_gate_check #(.NAME("out_data"), .WIDTH(32)) u_out_check (
    .clk(clk),
    .check_clk(clk),
    .check_on(check_on),
    .clear(1'b0),
    .load(u_output.load),
    .scan_en(scan_en),
    .next(u_output.half ? u_output.head[63:32] : u_output.head[31:0]),
    .value(out_data),
    .gate_clk(1'b0),
    .gated_clk(1'b0),
    .frozen(1'b0),
    .resumed(1'b0),
    .errors(group_errors[4]),
    .loads(group_loads[4]),
    .holds(group_holds[4]),
    .clears(group_clears[4]),
    .scan_loads(group_scan_loads[4]),
    .deferred(group_deferred[4])
  );

  // scenario steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(string name);
    source_mode = SOURCE_IDLE;
    sink_mode = SINK_FULL;
    wait_cycles(20);
    check(sample_log.size() == 0 && !busy, $sformatf("%s: %0d samples left", name, sample_log.size()));
  endtask

  // Reset alone with words queued and out_valid high; a word offered in the
  // first cycle after it must be the next thing out.
  task automatic reset_in_traffic(int length);
    logic [31:0] first_sample;
    @(negedge clk);
    check(out_valid && u_output.fifo_count > 3'd1, "output nearly empty when the reset came");
    source_mode = SOURCE_IDLE;
    rst_n = 1'b0;
    word_valid <= 1'b0;
    wait_cycles(length);
    sample_log.delete();
    rst_n = 1'b1;
    check(word_ready === 1'b1, "word_ready low in the first cycle after the reset");

    // Drive a moment after the edge's own drivers, which would clear word_valid.
    #1;
    word_valid = 1'b1;
    word_data = {$urandom(), $urandom()};
    @(negedge clk);
    source_mode = SOURCE_RANDOM;
    first_sample = sample_log[0];
    @(negedge clk);
    check(out_valid && out_data === first_sample,
          $sformatf("after a %0d-cycle reset out_data is %h, expected %h", length, out_data, first_sample));
  endtask

  initial begin
    int          start_samples;
    logic [31:0] last_sample;

    wait_cycles(4);
    check_on = 1'b1;
    rst_n = 1'b1;
    wait_cycles(2);

    // one sample a cycle
    $display("full rate");
    source_mode = SOURCE_FULL;
    sink_mode = SINK_FULL;
    wait_cycles(20);
    start_samples = samples;
    wait_cycles(400);
    check(samples - start_samples == 400, $sformatf("full rate: %0d samples in 400 cycles", samples - start_samples));
    drain("full rate");

    // out_ready low for single cycles and for long holds
    $display("backpressure");
    source_mode = SOURCE_RANDOM;
    sink_mode = SINK_RANDOM;
    wait_cycles(1000);
    source_mode = SOURCE_FULL;
    sink_mode = SINK_HOLDS;
    wait_cycles(1000);
    check(held > 500, $sformatf("out_data held for only %0d cycles", held));
    drain("backpressure");

    // reset alone in traffic
    $display("reset in traffic");
    source_mode = SOURCE_FULL;
    sink_mode = SINK_HOLDS;
    wait_cycles(100);
    wait (hold_left > 0);
    reset_in_traffic(1);
    sink_mode = SINK_RANDOM;
    wait_cycles(200);
    source_mode = SOURCE_FULL;
    wait_cycles(100);
    reset_in_traffic(3);
    wait_cycles(300);
    drain("reset");

    // scan shift opens every gate, so out_data takes the head word and the FIFO words take word_data
    $display("scan_en");
    last_sample = out_data;
    scan_en = 1'b1;
    wait_cycles(2);
    check(out_data !== last_sample, "out_data closed with scan_en set");
    for (int i = 0; i < 4; i++)
      check(u_output.fifo[i] === word_data, $sformatf("FIFO word %0d closed with scan_en set", i));
    scan_en = 1'b0;
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(4);

    $display("%0d samples checked, out_data held %0d cycles", samples, held);
    for (int g = 0; g < GROUPS; g++) begin
      failed += group_errors[g];
      check(group_loads[g] > 0 && group_holds[g] > 0 && group_scan_loads[g] > 0,
            $sformatf("gated group %0d: %0d loads, %0d holds, %0d loads in scan", g, group_loads[g],
                      group_holds[g], group_scan_loads[g]));
    end
    $display("cfr_output_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "cfr_output_tb failed");
    $finish;
  end

  initial begin
    #(941 * 20000);
    $fatal(1, "cfr_output_tb: watchdog");
  end

endmodule
