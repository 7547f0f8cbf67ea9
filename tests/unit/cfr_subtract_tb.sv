// Subtractor bench: model vectors, one pair a cycle, compared bit-exactly
module cfr_subtract_tb;
  import cfr_pkg::*;

  logic                 clk = 1'b0;
  logic [15:0]          sig_i;
  logic [15:0]          sig_q;
  logic [FFT_WIDTH-1:0] noise_re;
  logic [FFT_WIDTH-1:0] noise_im;
  logic [15:0]          out_i;
  logic [15:0]          out_q;

  always #1 clk = ~clk;

  cfr_subtract dut (
    .clk(clk),
    .sig_i(sig_i),
    .sig_q(sig_q),
    .noise_re(noise_re),
    .noise_im(noise_im),
    .out_i(out_i),
    .out_q(out_q)
  );

  // vectors: sig_i sig_q noise_re noise_im out_i out_q
  logic [15:0]          vector_sig_i [$];
  logic [15:0]          vector_sig_q [$];
  logic [FFT_WIDTH-1:0] vector_noise_re [$];
  logic [FFT_WIDTH-1:0] vector_noise_im [$];
  logic [15:0]          expected_i [$];
  logic [15:0]          expected_q [$];

  task automatic load(input string path);
    int file;
    logic [15:0]          signal [2];
    logic [FFT_WIDTH-1:0] noise [2];
    logic [15:0]          result [2];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "BENCH FAIL cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h", signal[0], signal[1], noise[0], noise[1], result[0], result[1]) == 6) begin
      vector_sig_i.push_back(signal[0]);
      vector_sig_q.push_back(signal[1]);
      vector_noise_re.push_back(noise[0]);
      vector_noise_im.push_back(noise[1]);
      expected_i.push_back(result[0]);
      expected_q.push_back(result[1]);
    end
    $fclose(file);
    if (vector_sig_i.size() == 0) begin
      $fatal(1, "BENCH FAIL no vectors in %s", path);
    end
  endtask

  initial begin
    string path;
    int count;
    int errors;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/datapath/subtract.hex";
    end
    load(path);
    count = vector_sig_i.size();
    errors = 0;

    for (int cycle = 0; cycle < count + SUBTRACT_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= SUBTRACT_LATENCY) begin
        automatic int index = cycle - SUBTRACT_LATENCY;
        if (out_i !== expected_i[index] || out_q !== expected_q[index]) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch %0d: sig (%h, %h) noise (%h, %h): out (%h, %h), expected (%h, %h)",
                     index, vector_sig_i[index], vector_sig_q[index], vector_noise_re[index],
                     vector_noise_im[index], out_i, out_q, expected_i[index], expected_q[index]);
          end
        end
      end
      if (cycle < count) begin
        sig_i = vector_sig_i[cycle];
        sig_q = vector_sig_q[cycle];
        noise_re = vector_noise_re[cycle];
        noise_im = vector_noise_im[cycle];
      end else begin
        sig_i = '0;
        sig_q = '0;
        noise_re = '0;
        noise_im = '0;
      end
    end

    if (errors != 0) begin
      $display("BENCH FAIL cfr_subtract: %0d of %0d vectors wrong", errors, count);
      $fatal(1, "cfr_subtract mismatches");
    end
    $display("cfr_subtract: %0d vectors match", count);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
