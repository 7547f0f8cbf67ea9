// General twiddle multiplier between the two radix-16 halves.
// The exponent arrives two cycles ahead of its sample: it is folded onto the
// first octant and looked up while the sample is still on its way. The sample
// is then multiplied by the cosine and sine magnitudes in 8-bit slices, the
// slices are summed with the signs of the quadrant, and the result is rounded
// half up and saturated, one register stage each.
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

  localparam int SLICE_WIDTH = IN_WIDTH + 9;
  localparam int PART_WIDTH = IN_WIDTH + 11;
  localparam int FULL_WIDTH = IN_WIDTH + 19;
  localparam int ROUNDED_WIDTH = IN_WIDTH + 4;
  localparam logic signed [FULL_WIDTH-1:0] HALF = FULL_WIDTH'(2 ** 14);
  localparam logic signed [ROUNDED_WIDTH-1:0] HIGHEST = ROUNDED_WIDTH'((2 ** (OUT_WIDTH - 1)) - 1);
  localparam logic signed [ROUNDED_WIDTH-1:0] LOWEST = -ROUNDED_WIDTH'(2 ** (OUT_WIDTH - 1));

  function automatic logic signed [PART_WIDTH-1:0] signed_sum(
    input logic signed [SLICE_WIDTH-1:0] first,
    input logic                          first_negative,
    input logic signed [SLICE_WIDTH-1:0] second,
    input logic                          second_negative
  );
    logic signed [PART_WIDTH-1:0] first_term;
    logic signed [PART_WIDTH-1:0] second_term;
    first_term = PART_WIDTH'(first) ^ {PART_WIDTH{first_negative}};
    second_term = PART_WIDTH'(second) ^ {PART_WIDTH{second_negative}};
    return first_term + second_term + PART_WIDTH'(first_negative) + PART_WIDTH'(second_negative);
  endfunction

  function automatic logic signed [OUT_WIDTH-1:0] round_clamp(
    input logic signed [PART_WIDTH-1:0] high,
    input logic signed [PART_WIDTH-1:0] low
  );
    logic signed [FULL_WIDTH-1:0] full;
    logic signed [ROUNDED_WIDTH-1:0] rounded;
    full = (FULL_WIDTH'(high) <<< 8) + FULL_WIDTH'(low) + HALF;
    rounded = ROUNDED_WIDTH'(full >>> 15);
    if (rounded > HIGHEST)
      return HIGHEST[OUT_WIDTH-1:0];
    if (rounded < LOWEST)
      return LOWEST[OUT_WIDTH-1:0];
    return rounded[OUT_WIDTH-1:0];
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

  cfr_fft_twiddle_rom u_rom (
    .clk(clk),
    .index(rom_index),
    .exchange(exchange),
    .cos_magnitude(cos_magnitude),
    .sin_magnitude(sin_magnitude)
  );

  always_ff @(posedge clk) begin
    cos_negative <= quadrant == 2'd1 || quadrant == 2'd2;
    sin_negative <= quadrant[1] ^ INVERSE;
  end

  // slice products: re = cos * re + sin * im, im = cos * im - sin * re
  // (forward), with the sine's sign flipped in the inverse
  logic signed [SLICE_WIDTH-1:0] re_cos_low;
  logic signed [SLICE_WIDTH-1:0] re_cos_high;
  logic signed [SLICE_WIDTH-1:0] im_sin_low;
  logic signed [SLICE_WIDTH-1:0] im_sin_high;
  logic signed [SLICE_WIDTH-1:0] im_cos_low;
  logic signed [SLICE_WIDTH-1:0] im_cos_high;
  logic signed [SLICE_WIDTH-1:0] re_sin_low;
  logic signed [SLICE_WIDTH-1:0] re_sin_high;
  logic                          cos_negative_1;
  logic                          sin_negative_1;

  always_ff @(posedge clk) begin
    re_cos_low <= in_re * $signed({1'b0, cos_magnitude[7:0]});
    re_cos_high <= in_re * $signed({1'b0, cos_magnitude[15:8]});
    im_sin_low <= in_im * $signed({1'b0, sin_magnitude[7:0]});
    im_sin_high <= in_im * $signed({1'b0, sin_magnitude[15:8]});
    im_cos_low <= in_im * $signed({1'b0, cos_magnitude[7:0]});
    im_cos_high <= in_im * $signed({1'b0, cos_magnitude[15:8]});
    re_sin_low <= in_re * $signed({1'b0, sin_magnitude[7:0]});
    re_sin_high <= in_re * $signed({1'b0, sin_magnitude[15:8]});
    cos_negative_1 <= cos_negative;
    sin_negative_1 <= sin_negative;
  end

  // signed sums of the slices
  logic signed [PART_WIDTH-1:0] out_re_high;
  logic signed [PART_WIDTH-1:0] out_re_low;
  logic signed [PART_WIDTH-1:0] out_im_high;
  logic signed [PART_WIDTH-1:0] out_im_low;

  always_ff @(posedge clk) begin
    out_re_high <= signed_sum(re_cos_high, cos_negative_1, im_sin_high, sin_negative_1);
    out_re_low <= signed_sum(re_cos_low, cos_negative_1, im_sin_low, sin_negative_1);
    out_im_high <= signed_sum(im_cos_high, cos_negative_1, re_sin_high, ~sin_negative_1);
    out_im_low <= signed_sum(im_cos_low, cos_negative_1, re_sin_low, ~sin_negative_1);
  end

  // round and saturate
  always_ff @(posedge clk) begin
    out_re <= round_clamp(out_re_high, out_re_low);
    out_im <= round_clamp(out_im_high, out_im_low);
  end

endmodule
