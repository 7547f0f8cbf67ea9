// Inverse FFT bench: back-to-back passes against the model's vectors, before
// and after a reset in mid-stream, and the delay of every flop delay line
module cfr_fft_dit_tb;
  import cfr_pkg::*;

  localparam int PASSES = 7;
  localparam int WORDS = 2 * 256 * PASSES;
  localparam string IN_FILE = "tests/cases/fft/dit_in.hex";
  localparam string OUT_FILE = "tests/cases/fft/dit_out.hex";
  localparam int LINES = 5;

  logic                 clk;
  logic                 rst_n;
  logic                 scan_en;
  logic                 start;
  logic [FFT_WIDTH-1:0] in_re;
  logic [FFT_WIDTH-1:0] in_im;
  logic [FFT_WIDTH-1:0] out_re;
  logic [FFT_WIDTH-1:0] out_im;
  logic [63:0]          d128_in;
  logic [63:0]          d128_out;
  logic [63:0]          d64_in;
  logic [63:0]          d64_out;
  logic [45:0]          d32_in;
  logic [45:0]          d32_out;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  cfr_fft_dit u_dut (
    .clk(clk),
    .free_clk(clk),
    .clk_enable(1'b1),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .in_re(in_re),
    .in_im(in_im),
    .out_re(out_re),
    .out_im(out_im),
    .d128_in(d128_in),
    .d128_out(d128_out),
    .d64_in(d64_in),
    .d64_out(d64_out),
    .d32_in(d32_in),
    .d32_out(d32_out)
  );

  cfr_fft_sram_delay_model #(.DEPTH(128), .WIDTH(64)) u_delay128 (.clk(clk), .in_data(d128_in), .out_data(d128_out));
  cfr_fft_sram_delay_model #(.DEPTH(64), .WIDTH(64)) u_delay64 (.clk(clk), .in_data(d64_in), .out_data(d64_out));
  cfr_fft_sram_delay_model #(.DEPTH(32), .WIDTH(46)) u_delay32 (.clk(clk), .in_data(d32_in), .out_data(d32_out));

  // flop delay lines of stages 1 to 5
  cfr_fft_delay_check #(.DEPTH(1), .NAME("u_bf1_line")) u_check1 (
    .clk(clk), .rst_n(rst_n),
    .in_data(64'(u_dut.u_bf1_line.in_data)), .out_data(64'(u_dut.u_bf1_line.out_data))
  );
  cfr_fft_delay_check #(.DEPTH(2), .NAME("u_bf2_line")) u_check2 (
    .clk(clk), .rst_n(rst_n),
    .in_data(64'(u_dut.u_bf2_line.in_data)), .out_data(64'(u_dut.u_bf2_line.out_data))
  );
  cfr_fft_delay_check #(.DEPTH(4), .NAME("u_bf3_line")) u_check3 (
    .clk(clk), .rst_n(rst_n),
    .in_data(64'(u_dut.u_bf3_line.in_data)), .out_data(64'(u_dut.u_bf3_line.out_data))
  );
  cfr_fft_delay_check #(.DEPTH(8), .NAME("u_bf4_line")) u_check4 (
    .clk(clk), .rst_n(rst_n),
    .in_data(64'(u_dut.u_bf4_line.in_data)), .out_data(64'(u_dut.u_bf4_line.out_data))
  );
  cfr_fft_delay_check #(.DEPTH(16), .NAME("u_bf5_line")) u_check5 (
    .clk(clk), .rst_n(rst_n),
    .in_data(64'(u_dut.u_bf5_line.in_data)), .out_data(64'(u_dut.u_bf5_line.out_data))
  );

  logic [31:0] stimulus [WORDS];
  logic [31:0] expected [WORDS];

  // Cycle numbers count negative edges. Inputs set in cycle c are taken at
  // the next rising edge; pass k starts in cycle first + 256 k and its index
  // j must show in cycle first + 256 k + FFT_LATENCY + j. The second round
  // runs the same passes from second, after a reset in mid-stream.
  int cycle;
  int first;
  int reset_at;
  int second;
  int passed;
  int failed;

  initial begin
    int file;
    file = $fopen(IN_FILE, "r");
    if (file == 0)
      $fatal(1, "missing %s", IN_FILE);
    $fclose(file);
    file = $fopen(OUT_FILE, "r");
    if (file == 0)
      $fatal(1, "missing %s", OUT_FILE);
    $fclose(file);
    $readmemh(IN_FILE, stimulus);
    $readmemh(OUT_FILE, expected);
    if ($isunknown(expected[WORDS-1]) || $isunknown(stimulus[WORDS-1]))
      $fatal(1, "short vector files");
  end

  function automatic void line_result(input string name, input int depth, input int checked,
                                      input int checked_after_reset, input int changes, input int errors);
    $display("%s: DEPTH %0d, %0d edges checked (%0d after the mid-stream reset), %0d failed",
             name, depth, checked, checked_after_reset, errors);
    if (errors == 0 && checked > 4000 && checked_after_reset > 2000 && changes > 1000)
      passed++;
    else
      failed++;
  endfunction

  initial begin
    int round_start;
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    start = 1'b0;
    in_re = '0;
    in_im = '0;
    first = 4 + 37 + 201;
    reset_at = first + 256 * (PASSES + 1) + FFT_LATENCY + 91;
    second = reset_at + 3 + 37 + 201;
    cycle = 0;
    while (cycle < second + 256 * PASSES + FFT_LATENCY) begin
      @(negedge clk);
      rst_n = cycle >= 4 && !(cycle >= reset_at && cycle < reset_at + 3);

      // a free-running stretch, a pass cut short at an odd position past 128
      // (the first stage must not trust its count at the next start), then
      // the passes, in both rounds
      round_start = cycle < reset_at ? first : second;
      start = cycle == round_start - 201 || (cycle >= round_start && (cycle - round_start) % 256 == 0);
      if (cycle >= round_start && cycle < round_start + 256 * PASSES) begin
        in_re = stimulus[2 * (cycle - round_start)][FFT_WIDTH-1:0];
        in_im = stimulus[2 * (cycle - round_start) + 1][FFT_WIDTH-1:0];
      end else begin
        in_re = FFT_WIDTH'($urandom);
        in_im = FFT_WIDTH'($urandom);
      end

      if (cycle >= round_start + FFT_LATENCY && cycle < round_start + FFT_LATENCY + 256 * PASSES) begin
        int index;
        logic [31:0] got_re;
        logic [31:0] got_im;
        index = cycle - round_start - FFT_LATENCY;
        got_re = 32'($signed(out_re));
        got_im = 32'($signed(out_im));
        if (got_re === expected[2 * index] && got_im === expected[2 * index + 1]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10)
            $display("round %0d pass %0d index %0d: got %h %h, expected %h %h", cycle < reset_at ? 1 : 2,
                     index / 256, index % 256, got_re, got_im, expected[2 * index], expected[2 * index + 1]);
        end
      end
      cycle++;
    end
    $display("cfr_fft_dit: %0d words compared", passed + failed);

    line_result("u_bf1_line", 1, u_check1.checked, u_check1.checked_after_reset, u_check1.changes, u_check1.failed);
    line_result("u_bf2_line", 2, u_check2.checked, u_check2.checked_after_reset, u_check2.changes, u_check2.failed);
    line_result("u_bf3_line", 4, u_check3.checked, u_check3.checked_after_reset, u_check3.changes, u_check3.failed);
    line_result("u_bf4_line", 8, u_check4.checked, u_check4.checked_after_reset, u_check4.changes, u_check4.failed);
    line_result("u_bf5_line", 16, u_check5.checked, u_check5.checked_after_reset, u_check5.changes, u_check5.failed);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != 2 * 256 * PASSES + LINES)
      $fatal(1, "cfr_fft_dit bench failed");
    $finish;
  end

endmodule
