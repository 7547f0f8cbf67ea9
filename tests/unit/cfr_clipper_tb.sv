// Clipper bench: model vectors, one sample a cycle, compared bit-exactly
module cfr_clipper_tb;
  import cfr_pkg::*;

  logic        clk = 1'b0;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [15:0] level;
  logic [15:0] noise_i;
  logic [15:0] noise_q;

  always #1 clk = ~clk;

  cfr_clipper dut (
    .clk(clk),
    .in_i(in_i),
    .in_q(in_q),
    .level(level),
    .noise_i(noise_i),
    .noise_q(noise_q)
  );

  // vectors: in_i in_q level noise_i noise_q
  logic [15:0] vector_i [$];
  logic [15:0] vector_q [$];
  logic [15:0] vector_level [$];
  logic [15:0] expected_i [$];
  logic [15:0] expected_q [$];

  task automatic load(input string path);
    int file;
    logic [15:0] fields [5];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "BENCH FAIL cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4]) == 5) begin
      vector_i.push_back(fields[0]);
      vector_q.push_back(fields[1]);
      vector_level.push_back(fields[2]);
      expected_i.push_back(fields[3]);
      expected_q.push_back(fields[4]);
    end
    $fclose(file);
    if (vector_i.size() == 0) begin
      $fatal(1, "BENCH FAIL no vectors in %s", path);
    end
  endtask

  initial begin
    string path;
    int count;
    int errors;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/datapath/clipper.hex";
    end
    load(path);
    count = vector_i.size();
    errors = 0;

    // Inputs change at the falling edge, so the output seen in cycle c
    // belongs to the input of cycle c - CLIP_LATENCY.
    for (int cycle = 0; cycle < count + CLIP_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= CLIP_LATENCY) begin
        automatic int index = cycle - CLIP_LATENCY;
        if (noise_i !== expected_i[index] || noise_q !== expected_q[index]) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch %0d: x = (%0d, %0d) level %0d, noise (%0d, %0d), expected (%0d, %0d)",
                     index, $signed(vector_i[index]), $signed(vector_q[index]), vector_level[index],
                     $signed(noise_i), $signed(noise_q), $signed(expected_i[index]), $signed(expected_q[index]));
          end
        end
      end
      if (cycle < count) begin
        in_i = vector_i[cycle];
        in_q = vector_q[cycle];
        level = vector_level[cycle];
      end else begin
        in_i = 16'h8000;
        in_q = 16'h8000;
        level = '0;
      end
    end

    if (errors != 0) begin
      $display("BENCH FAIL cfr_clipper: %0d of %0d vectors wrong", errors, count);
      $fatal(1, "cfr_clipper mismatches");
    end
    $display("cfr_clipper: %0d vectors match", count);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
