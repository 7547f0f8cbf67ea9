// Forward FFT bench: back-to-back passes against the model's vectors
module cfr_fft_dif_tb;
  import cfr_pkg::*;

  localparam int PASSES = 7;
  localparam int WORDS = 2 * 256 * PASSES;
  localparam string IN_FILE = "tests/cases/fft/dif_in.hex";
  localparam string OUT_FILE = "tests/cases/fft/dif_out.hex";

  logic                 clk;
  logic                 rst_n;
  logic                 start;
  logic [15:0]          in_re;
  logic [15:0]          in_im;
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

  cfr_fft_dif u_dut (
    .clk(clk),
    .rst_n(rst_n),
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

  logic [31:0] stimulus [WORDS];
  logic [31:0] expected [WORDS];

  // Cycle numbers count negative edges. Inputs set in cycle c are taken at
  // the next rising edge; pass k starts in cycle first + 256 k and its index
  // j must show in cycle first + 256 k + FFT_LATENCY + j.
  int cycle;
  int first;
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

  initial begin
    passed = 0;
    failed = 0;
    rst_n = 1'b0;
    start = 1'b0;
    in_re = '0;
    in_im = '0;
    first = 4 + 37 + 201;
    cycle = 0;
    while (cycle < first + 256 * (PASSES + 2) + FFT_LATENCY) begin
      @(negedge clk);
      rst_n = cycle >= 4;

      // a free-running stretch, a pass cut short at an odd position past 128
      // (the first stage must not trust its count at the next start), then
      // the passes
      start = cycle == 4 + 37 || (cycle >= first && (cycle - first) % 256 == 0);
      if (cycle >= first && cycle < first + 256 * PASSES) begin
        in_re = stimulus[2 * (cycle - first)][15:0];
        in_im = stimulus[2 * (cycle - first) + 1][15:0];
      end else begin
        in_re = 16'($urandom);
        in_im = 16'($urandom);
      end

      if (cycle >= first + FFT_LATENCY && cycle < first + FFT_LATENCY + 256 * PASSES) begin
        int index;
        logic [31:0] got_re;
        logic [31:0] got_im;
        index = cycle - first - FFT_LATENCY;
        got_re = 32'($signed(out_re));
        got_im = 32'($signed(out_im));
        if (got_re === expected[2 * index] && got_im === expected[2 * index + 1]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10)
            $display("pass %0d index %0d: got %h %h, expected %h %h", index / 256, index % 256,
                     got_re, got_im, expected[2 * index], expected[2 * index + 1]);
        end
      end
      cycle++;
    end
    $display("cfr_fft_dif: %0d words compared", passed + failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != 256 * PASSES)
      $fatal(1, "cfr_fft_dif bench failed");
    $finish;
  end

endmodule
