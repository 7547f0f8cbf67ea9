// Output samples: a four-word FIFO fed by the output read stream, unpacked
// to one sample a cycle into the registered out_* handshake.
module cfr_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_ready,
  output logic        busy,

  output logic [31:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam int DEPTH = 4;

  logic [63:0] fifo [DEPTH];
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  fifo_count;
  logic        half;
  logic        load;
  logic        pop;
  logic [63:0] head;

  // at most one word is in flight when the iteration control looks at word_ready
  assign word_ready = fifo_count < 3'(DEPTH);
  assign busy = out_valid || (fifo_count != 3'd0);
  assign head = fifo[read_ptr];
  assign load = (!out_valid || out_ready) && (fifo_count != 3'd0);
  assign pop = load && half;

  // Two clock gates per word, one per sample, so that each gate drives its 32
  // registers without a clock tree of its own
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_clk;
    logic high_clk;

    cfr_clock_gate u_gate (
      .clk(clk),
      .enable(word_valid && write_ptr == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    cfr_clock_gate u_high_gate (
      .clk(clk),
      .enable(word_valid && write_ptr == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    logic [31:0] low;
    logic [31:0] high;

    always_ff @(posedge word_clk) begin
      low <= word_data[31:0];
    end

    always_ff @(posedge high_clk) begin
      high <= word_data[63:32];
    end

    assign fifo[i] = {high, low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fifo_count <= '0;
      half <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (word_valid)
        write_ptr <= write_ptr + 2'd1;
      if (pop)
        read_ptr <= read_ptr + 2'd1;
      fifo_count <= fifo_count + {2'd0, word_valid} - {2'd0, pop};
      if (load)
        half <= !half;
      if (load)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end
  end

  // output register
  logic out_clk;

  cfr_clock_gate u_out_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= half ? head[63:32] : head[31:0];
  end

endmodule
