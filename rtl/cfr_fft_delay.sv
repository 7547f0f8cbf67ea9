// Delay line of an FFT stage, DEPTH cycles. Lines of eight words and more
// are addressed: DEPTH - 1 words are written in turn, each behind its own
// clock gate on a one-hot write pointer, and the word about to be written is
// read into the output register in the same cycle. Only one word and the
// output register load in a cycle, for the flop count and delay of a shifting
// line.
module cfr_fft_delay #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             free_clk,
  input  logic             clk_enable,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH >= 8) begin : g_addressed
    localparam int WORDS = DEPTH - 1;

    logic [WORDS-1:0] pointer;
    logic [WIDTH-1:0] words [WORDS];
    logic [WIDTH-1:0] selected;

    // write pointer
    always_ff @(posedge clk) begin
      if (!rst_n)
        pointer <= WORDS'(1);
      else
        pointer <= {pointer[WORDS-2:0], pointer[WORDS-1]};
    end

    // Words. Each gate takes the engine clock's enable into its own and is fed
    // ahead of the engine gate, so that a word's clock passes one gate, not
    // two in a row, and its branch of the tree is no longer than the rest.
    for (genvar i = 0; i < WORDS; i++) begin : g_word
      logic word_clk;

      cfr_clock_gate u_gate (
        .clk(free_clk),
        .enable(pointer[i] && clk_enable),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      logic [WIDTH-1:0] word;

      always_ff @(posedge word_clk) begin
        word <= in_data;
      end

      assign words[i] = word;
    end

    // read before write
    always_comb begin
      selected = '0;
      for (int i = 0; i < WORDS; i++)
        selected = selected | (words[i] & {WIDTH{pointer[i]}});
    end

    always_ff @(posedge clk) begin
      out_data <= selected;
    end

    // checks
    always_ff @(posedge clk) begin
      if (rst_n)
        assert ($onehot(pointer))
          else $error("delay line write pointer is not one-hot");
    end
  end else begin : g_shift
    logic [WIDTH-1:0] line [DEPTH];

    always_ff @(posedge clk) begin
      line[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) begin
        line[i] <= line[i-1];
      end
    end

    assign out_data = line[DEPTH-1];
  end

endmodule
