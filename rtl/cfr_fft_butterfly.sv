// Radix-2 stage of a single-path delay feedback FFT.
// The first sample of each pair waits in the delay line. When its partner
// arrives, the sum leaves at once and the difference goes back into the line,
// so the stage delays the stream by the line's length plus one register.
// ROTATE merges the trivial turn of the partner by -j (or +j in the inverse)
// into the adders, which avoids negating the most negative value. A stage
// narrower than its input saturates to OUT_WIDTH, and its line is then as wide
// as the input, because the first sample of a pair waits in it unchanged.
module cfr_fft_butterfly #(
  parameter int IN_WIDTH = 16,
  parameter int OUT_WIDTH = 17,
  parameter bit SCALE = 1'b0,
  parameter bit INVERSE = 1'b0
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  input  logic                        second,
  input  logic                        rotate,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im,
  output logic [2*(IN_WIDTH > OUT_WIDTH ? IN_WIDTH : OUT_WIDTH)-1:0] delay_in,
  input  logic [2*(IN_WIDTH > OUT_WIDTH ? IN_WIDTH : OUT_WIDTH)-1:0] delay_out
);

  localparam int LINE_WIDTH = IN_WIDTH > OUT_WIDTH ? IN_WIDTH : OUT_WIDTH;
  localparam int SUM_WIDTH = LINE_WIDTH + 1;

  // The adders only see raw inputs, so a stage that grows by one bit can't
  // overflow. A halving stage can only round its largest difference up past
  // the top, and only a capped stage reaches the bottom.
  localparam bit CAPPED = OUT_WIDTH < IN_WIDTH + 1 - int'(SCALE);
  localparam bit CLAMP_HIGH = CAPPED || SCALE;
  localparam bit CLAMP_LOW = CAPPED;
  localparam logic signed [SUM_WIDTH-1:0] HIGHEST = SUM_WIDTH'((2 ** (OUT_WIDTH - 1)) - 1);
  localparam logic signed [SUM_WIDTH-1:0] LOWEST = -SUM_WIDTH'(2 ** (OUT_WIDTH - 1));

  function automatic logic signed [OUT_WIDTH-1:0] finish(input logic signed [SUM_WIDTH-1:0] value);
    logic signed [SUM_WIDTH-1:0] halved;
    logic signed [SUM_WIDTH-1:0] round_up;
    round_up = SUM_WIDTH'(value[0] & value[1]);
    halved = value;
    if (SCALE)
      halved = (value >>> 1) + round_up;
    if (CLAMP_HIGH && halved > HIGHEST)
      return HIGHEST[OUT_WIDTH-1:0];
    if (CLAMP_LOW && halved < LOWEST)
      return LOWEST[OUT_WIDTH-1:0];
    return halved[OUT_WIDTH-1:0];
  endfunction

  logic signed [LINE_WIDTH-1:0] held_re;
  logic signed [LINE_WIDTH-1:0] held_im;
  logic signed [SUM_WIDTH-1:0] first_re;
  logic signed [SUM_WIDTH-1:0] first_im;
  logic signed [SUM_WIDTH-1:0] partner_re;
  logic signed [SUM_WIDTH-1:0] partner_im;
  logic signed [SUM_WIDTH-1:0] plus_re;
  logic signed [SUM_WIDTH-1:0] plus_im;
  logic signed [SUM_WIDTH-1:0] minus_re;
  logic signed [SUM_WIDTH-1:0] minus_im;
  logic                        swap_re;
  logic                        swap_im;
  logic signed [OUT_WIDTH-1:0] sum_re;
  logic signed [OUT_WIDTH-1:0] sum_im;
  logic signed [OUT_WIDTH-1:0] diff_re;
  logic signed [OUT_WIDTH-1:0] diff_im;

  assign held_re = delay_out[LINE_WIDTH-1:0];
  assign held_im = delay_out[2*LINE_WIDTH-1:LINE_WIDTH];
  assign first_re = SUM_WIDTH'(held_re);
  assign first_im = SUM_WIDTH'(held_im);

  // partner turned by -j: (im, -re); by +j: (-im, re)
  assign partner_re = rotate ? SUM_WIDTH'(in_im) : SUM_WIDTH'(in_re);
  assign partner_im = rotate ? SUM_WIDTH'(in_re) : SUM_WIDTH'(in_im);
  assign swap_re = rotate & INVERSE;
  assign swap_im = rotate & ~INVERSE;

  assign plus_re = first_re + partner_re;
  assign plus_im = first_im + partner_im;
  assign minus_re = first_re - partner_re;
  assign minus_im = first_im - partner_im;

  assign sum_re = finish(swap_re ? minus_re : plus_re);
  assign sum_im = finish(swap_im ? minus_im : plus_im);
  assign diff_re = finish(swap_re ? plus_re : minus_re);
  assign diff_im = finish(swap_im ? plus_im : minus_im);

  // line input: raw first sample, or the difference
  always_comb begin
    if (second)
      delay_in = {LINE_WIDTH'(diff_im), LINE_WIDTH'(diff_re)};
    else
      delay_in = {LINE_WIDTH'(in_im), LINE_WIDTH'(in_re)};
  end

  always_ff @(posedge clk) begin
    out_re <= second ? sum_re : held_re[OUT_WIDTH-1:0];
    out_im <= second ? sum_im : held_im[OUT_WIDTH-1:0];
  end

endmodule
