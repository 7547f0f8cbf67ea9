// General twiddle multiplier between the two radix-16 halves.
// It forms x W with three real products, k1 = C (re + im), k2 = re (S - C) and
// k3 = im (C + S), so that the result is (k1 - k3, k1 + k2). The exponent
// arrives two cycles ahead of its sample: it is folded onto the first octant,
// looked up, and turned into the three coefficient magnitudes and signs while
// the sample forms re + im. The products are taken in 8-bit slices, then
// summed with their signs, rounded half up and saturated.
module cfr_fft_twiddle #(
  parameter int IN_WIDTH = 21,
  parameter int OUT_WIDTH = 21,
  parameter bit INVERSE = 1'b0
) (
  input  logic                        clk,
  input  logic [7:0]                  exponent,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int PAIR_WIDTH = IN_WIDTH + 1;
  localparam int SLICE_WIDTH = IN_WIDTH + 9;
  localparam int PAIR_SLICE_WIDTH = PAIR_WIDTH + 9;
  localparam int FULL_WIDTH = IN_WIDTH + 20;
  localparam int ROUNDED_WIDTH = IN_WIDTH + 4;
  localparam logic signed [FULL_WIDTH-1:0] HALF = FULL_WIDTH'(2 ** 14);

  // one sliced product with its sign, (~x + 1) for a negative one
  function automatic logic signed [FULL_WIDTH-1:0] signed_product(
    input logic signed [PAIR_SLICE_WIDTH-1:0] high,
    input logic signed [PAIR_SLICE_WIDTH-1:0] low,
    input logic                               negative
  );
    logic signed [FULL_WIDTH-1:0] high_term;
    logic signed [FULL_WIDTH-1:0] low_term;
    high_term = FULL_WIDTH'(high) ^ {FULL_WIDTH{negative}};
    low_term = FULL_WIDTH'(low) ^ {FULL_WIDTH{negative}};
    return (high_term <<< 8) + low_term + (FULL_WIDTH'(negative) <<< 8) + FULL_WIDTH'(negative);
  endfunction

  // octant fold, two cycles ahead
  logic [5:0] offset;
  logic       mirrored;
  logic [5:0] rom_index;
  logic       exchange;
  logic [1:0] quadrant;

  assign offset = exponent[5:0];
  assign mirrored = offset > 6'd32;

  always_ff @(posedge clk) begin
    rom_index <= mirrored ? 6'd0 - offset : offset;
    exchange <= mirrored ^ exponent[6];
    quadrant <= exponent[7:6];
  end

  // table and signs, one cycle ahead
  logic [15:0] cos_magnitude;
  logic [15:0] sin_magnitude;
  logic        cos_negative;
  logic        sin_negative;
  logic        exchanged;

  cfr_fft_twiddle_rom u_rom (
    .clk(clk),
    .index(rom_index),
    .exchange(exchange),
    .cos_magnitude(cos_magnitude),
    .sin_magnitude(sin_magnitude)
  );

  // S is the sine of the turn: negative sine of the angle in the forward FFT
  always_ff @(posedge clk) begin
    cos_negative <= quadrant == 2'd1 || quadrant == 2'd2;
    sin_negative <= quadrant[1] ^ ~INVERSE;
    exchanged <= exchange;
  end

  // Coefficients of the three products, beside the pre-add. C and S have the
  // magnitudes c and s of the table entry, exchanged or not, so S - C and C + S
  // have the magnitudes c + s and c - s, and the exchange tells the sign of a
  // difference.
  logic [15:0] entry_sum;
  logic [15:0] entry_difference;
  logic        same_sign;
  logic [15:0] first_magnitude;
  logic [15:0] second_magnitude;
  logic [15:0] third_magnitude;
  logic        first_negative;
  logic        second_negative;
  logic        third_negative;

  assign entry_sum = cos_magnitude + sin_magnitude;
  assign entry_difference = exchanged ? sin_magnitude - cos_magnitude : cos_magnitude - sin_magnitude;
  assign same_sign = cos_negative == sin_negative;

  always_ff @(posedge clk) begin
    first_magnitude <= cos_magnitude;
    second_magnitude <= same_sign ? entry_difference : entry_sum;
    third_magnitude <= same_sign ? entry_sum : entry_difference;
    first_negative <= cos_negative;
    second_negative <= sin_negative ^ (same_sign & ~exchanged);
    third_negative <= cos_negative ^ (~same_sign & exchanged);
  end

  // pre-add
  logic signed [PAIR_WIDTH-1:0] pair;
  logic signed [IN_WIDTH-1:0]   re_1;
  logic signed [IN_WIDTH-1:0]   im_1;

  always_ff @(posedge clk) begin
    pair <= PAIR_WIDTH'(in_re) + PAIR_WIDTH'(in_im);
    re_1 <= in_re;
    im_1 <= in_im;
  end

  // slice products
  logic signed [PAIR_SLICE_WIDTH-1:0] first_low;
  logic signed [PAIR_SLICE_WIDTH-1:0] first_high;
  logic signed [SLICE_WIDTH-1:0]      second_low;
  logic signed [SLICE_WIDTH-1:0]      second_high;
  logic signed [SLICE_WIDTH-1:0]      third_low;
  logic signed [SLICE_WIDTH-1:0]      third_high;
  logic                               first_negative_1;
  logic                               second_negative_1;
  logic                               third_positive_1;

  always_ff @(posedge clk) begin
    first_low <= pair * $signed({1'b0, first_magnitude[7:0]});
    first_high <= pair * $signed({1'b0, first_magnitude[15:8]});
    second_low <= re_1 * $signed({1'b0, second_magnitude[7:0]});
    second_high <= re_1 * $signed({1'b0, second_magnitude[15:8]});
    third_low <= im_1 * $signed({1'b0, third_magnitude[7:0]});
    third_high <= im_1 * $signed({1'b0, third_magnitude[15:8]});
    first_negative_1 <= first_negative;
    second_negative_1 <= second_negative;
    third_positive_1 <= ~third_negative;
  end

  // signed sums, rounding and saturation
  logic signed [FULL_WIDTH-1:0]    first_term;
  logic signed [FULL_WIDTH-1:0]    second_term;
  logic signed [FULL_WIDTH-1:0]    third_term;
  logic signed [ROUNDED_WIDTH-1:0] rounded_re;
  logic signed [ROUNDED_WIDTH-1:0] rounded_im;

  assign first_term = signed_product(first_high, first_low, first_negative_1);
  assign second_term = signed_product(PAIR_SLICE_WIDTH'(second_high), PAIR_SLICE_WIDTH'(second_low), second_negative_1);
  assign third_term = signed_product(PAIR_SLICE_WIDTH'(third_high), PAIR_SLICE_WIDTH'(third_low), third_positive_1);
  assign rounded_re = ROUNDED_WIDTH'((first_term + third_term + HALF) >>> 15);
  assign rounded_im = ROUNDED_WIDTH'((first_term + second_term + HALF) >>> 15);

  cfr_fft_clamp #(
    .IN_WIDTH(ROUNDED_WIDTH),
    .OUT_WIDTH(OUT_WIDTH)
  ) u_clamp (
    .clk(clk),
    .in_re(rounded_re),
    .in_im(rounded_im),
    .out_re(out_re),
    .out_im(out_im)
  );

endmodule
