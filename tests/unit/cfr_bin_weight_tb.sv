// Bin weighting bench: model vectors over real and bubble passes, with a
// model of the two mask wrappers behind mask_read and mask_rdata
module cfr_bin_weight_tb;
  import cfr_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic [FFT_WIDTH-1:0] in_re;
  logic [FFT_WIDTH-1:0] in_im;
  logic [7:0]           pos;
  logic                 bank;
  logic                 iteration;
  logic                 active;
  logic [1:0]           mask_read;
  logic [7:0]           mask_addr;
  logic [31:0]          mask_rdata0;
  logic [31:0]          mask_rdata1;
  logic [FFT_WIDTH-1:0] out_re;
  logic [FFT_WIDTH-1:0] out_im;

  always #1 clk = ~clk;

  cfr_bin_weight dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(in_re),
    .in_im(in_im),
    .pos(pos),
    .bank(bank),
    .iteration(iteration),
    .active(active),
    .mask_read(mask_read),
    .mask_addr(mask_addr),
    .mask_rdata0(mask_rdata0),
    .mask_rdata1(mask_rdata1),
    .out_re(out_re),
    .out_im(out_im)
  );

  // Mask wrappers: the macro answers a read after the clock edge that takes
  // it, and the read register passes that on at the next edge. Without a read
  // the macro output is unknown, so the unit must not use it.
  logic [31:0] mask0 [256];
  logic [31:0] mask1 [256];
  logic [31:0] macro_q0;
  logic [31:0] macro_q1;

  always_ff @(posedge clk) begin
    macro_q0 <= mask_read[0] ? mask0[mask_addr] : 'x;
    macro_q1 <= mask_read[1] ? mask1[mask_addr] : 'x;
    mask_rdata0 <= macro_q0;
    mask_rdata1 <= macro_q1;
  end

  // vectors: active iteration bank pos in_re in_im read addr out_re out_im
  typedef struct {
    logic                 active;
    logic                 iteration;
    logic                 bank;
    logic [7:0]           pos;
    logic [FFT_WIDTH-1:0] re;
    logic [FFT_WIDTH-1:0] im;
    logic [1:0]           read;
    logic [7:0]           addr;
    logic [FFT_WIDTH-1:0] out_re;
    logic [FFT_WIDTH-1:0] out_im;
  } vector_t;

  vector_t vectors [$];

  task automatic load(input string path);
    int file;
    vector_t vector;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "BENCH FAIL cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h", vector.active, vector.iteration, vector.bank,
                   vector.pos, vector.re, vector.im, vector.read, vector.addr, vector.out_re,
                   vector.out_im) == 10) begin
      vectors.push_back(vector);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $fatal(1, "BENCH FAIL no vectors in %s", path);
    end
  endtask

  task automatic load_mask(input string path, output logic [31:0] words [256]);
    int file;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "BENCH FAIL cannot open %s", path);
    end
    count = 0;
    while (count < 256 && $fscanf(file, "%h", words[count]) == 1) begin
      count++;
    end
    $fclose(file);
    if (count != 256) begin
      $fatal(1, "BENCH FAIL %s holds %0d mask words", path, count);
    end
  endtask

  task automatic drive_idle();
    in_re = '0;
    in_im = '0;
    pos = '0;
    bank = 1'b0;
    iteration = 1'b0;
    active = 1'b0;
  endtask

  initial begin
    string folder;
    int count;
    int errors;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/datapath";
    end
    load({folder, "/weight.hex"});
    load_mask({folder, "/weight_mask0.hex"}, mask0);
    load_mask({folder, "/weight_mask1.hex"}, mask1);
    count = vectors.size();
    errors = 0;

    // reset, with a pass offered that must not read
    rst_n = 1'b0;
    drive_idle();
    active = 1'b1;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge clk);
      if (cycle > 0 && mask_read !== 2'b00) begin
        errors++;
        $display("mask read %b in reset", mask_read);
      end
    end
    drive_idle();
    @(negedge clk);
    rst_n = 1'b1;

    // Inputs change at the falling edge: the read request of cycle c
    // belongs to the input of cycle c - 1, the output to c - WEIGHT_LATENCY.
    for (int cycle = 0; cycle < count + WEIGHT_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= 1 && cycle <= count) begin
        automatic vector_t vector = vectors[cycle-1];
        if (mask_read !== vector.read || (vector.read != 2'b00 && mask_addr !== vector.addr)) begin
          errors++;
          if (errors <= 10) begin
            $display("read mismatch %0d: mask_read %b addr %02x, expected %b %02x",
                     cycle - 1, mask_read, mask_addr, vector.read, vector.addr);
          end
        end
      end
      if (cycle >= WEIGHT_LATENCY) begin
        automatic vector_t vector = vectors[cycle-WEIGHT_LATENCY];
        if (out_re !== vector.out_re || out_im !== vector.out_im) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch %0d: pos %0d bank %0d iteration %0d active %0d: out (%h, %h), expected (%h, %h)",
                     cycle - WEIGHT_LATENCY, vector.pos, vector.bank, vector.iteration, vector.active,
                     out_re, out_im, vector.out_re, vector.out_im);
          end
        end
      end
      if (cycle < count) begin
        in_re = vectors[cycle].re;
        in_im = vectors[cycle].im;
        pos = vectors[cycle].pos;
        bank = vectors[cycle].bank;
        iteration = vectors[cycle].iteration;
        active = vectors[cycle].active;
      end else begin
        drive_idle();
      end
    end

    // A reset in mid-pass leaves no stage active: with idle input after it,
    // the output stays zero although the bins still carry data.
    @(negedge clk);
    in_re = FFT_WIDTH'(12345);
    in_im = FFT_WIDTH'(-54321);
    active = 1'b1;
    repeat (WEIGHT_LATENCY)
      @(negedge clk);
    rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    active = 1'b0;
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 2 * WEIGHT_LATENCY; cycle++) begin
      @(negedge clk);
      if (out_re !== '0 || out_im !== '0) begin
        errors++;
        $display("output (%h, %h) %0d cycles after a reset in mid-pass", out_re, out_im, cycle);
      end
    end

    if (errors != 0) begin
      $display("BENCH FAIL cfr_bin_weight: %0d errors over %0d vectors", errors, count);
      $fatal(1, "cfr_bin_weight mismatches");
    end
    $display("cfr_bin_weight: %0d vectors match", count);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
