// Input samples: handshake, 16-entry FIFO and packing into signal-memory words.
// Two samples make a word (even position in bits 31:0), and the word stream goes
// to the iteration control's input writer. A flush waits for the FIFO to drain,
// pads the open hop and one more hop with zeros, and holds in_ready low until the
// last padding word has been written.
module cfr_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  input  logic        run,
  input  logic        flush_req,
  output logic        flush_busy,

  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_ready
);

  import cfr_pkg::*;

  localparam int DEPTH = 16;

  // FIFO
  logic [31:0] fifo [DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  fifo_count;
  logic [4:0]  fifo_count_next;
  logic        push;
  logic        pop;

  assign push = in_valid && in_ready;
  assign fifo_count_next = fifo_count + {4'd0, push} - {4'd0, pop};

  // one clock gate per word
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_clk;

    cfr_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_ptr == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    logic [31:0] word;

    always_ff @(posedge word_clk) begin
      word <= in_data;
    end

    assign fifo[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fifo_count <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 4'd1;
      if (pop)
        read_ptr <= read_ptr + 4'd1;
      fifo_count <= fifo_count_next;
    end
  end

  // flush: drain, then pad
  logic       flush_wait;
  logic       pad_active;
  logic [8:0] pad_left;
  logic [6:0] hop_fill;
  logic       pad_last_word;
  logic       flush_written;
  logic       flush_start;

  assign flush_start = flush_req && !flush_busy;

  // packer: a sample enters when the low half is free or the word register can take a pair
  logic        low_valid;
  logic [31:0] low_sample;
  logic        pack_ready;
  logic        sample_valid;
  logic [31:0] sample;
  logic        accept;

  assign pack_ready = !low_valid || !word_valid || word_ready;
  assign sample_valid = pad_active || (fifo_count != 5'd0);
  assign sample = pad_active ? 32'd0 : fifo[read_ptr];
  assign accept = pack_ready && sample_valid;
  assign pop = accept && !pad_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      word_valid <= 1'b0;
      hop_fill <= '0;
      pad_last_word <= 1'b0;
    end else begin
      if (word_valid && word_ready)
        word_valid <= 1'b0;
      if (accept) begin
        hop_fill <= hop_fill + 7'd1;
        if (low_valid) begin
          word_valid <= 1'b1;
          low_valid <= 1'b0;
          pad_last_word <= pad_active && (pad_left == 9'd1);
        end else begin
          low_valid <= 1'b1;
        end
      end
    end
  end

  // packer words, a gate per sample
  logic word_clk;
  logic word_high_clk;
  logic low_clk;

  cfr_clock_gate u_word_gate (
    .clk(clk),
    .enable(accept && low_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  cfr_clock_gate u_word_high_gate (
    .clk(clk),
    .enable(accept && low_valid),
    .test_enable(scan_en),
    .gated_clk(word_high_clk)
  );

  cfr_clock_gate u_low_gate (
    .clk(clk),
    .enable(accept && !low_valid),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  logic [31:0] word_low;
  logic [31:0] word_high;

  always_ff @(posedge word_clk) begin
    word_low <= low_sample;
  end

  always_ff @(posedge word_high_clk) begin
    word_high <= sample;
  end

  assign word_data = {word_high, word_low};

  always_ff @(posedge low_clk) begin
    low_sample <= sample;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_wait <= 1'b0;
      pad_active <= 1'b0;
      pad_left <= '0;
      flush_written <= 1'b0;
      flush_busy <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_wait <= 1'b1;
        flush_busy <= 1'b1;
      end

      // every accepted sample is in the packer: pad to the end of the next hop
      if (flush_wait && fifo_count == 5'd0) begin
        flush_wait <= 1'b0;
        pad_active <= 1'b1;
        pad_left <= (hop_fill == 7'd0) ? 9'(HOP) : 9'(2 * HOP) - {2'd0, hop_fill};
      end

      if (pad_active && accept) begin
        pad_left <= pad_left - 9'd1;
        if (pad_left == 9'd1)
          pad_active <= 1'b0;
      end

      // the iteration control writes a word in the cycle after it takes it
      flush_written <= word_valid && word_ready && pad_last_word;
      if (flush_written)
        flush_busy <= 1'b0;
    end
  end

  // in_ready: registered, low in reset, while RUN = 0 and during a flush
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= run && !flush_busy && !flush_start && (fifo_count_next < 5'(DEPTH));
  end

endmodule
