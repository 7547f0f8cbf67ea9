// Constant rotator inside a radix-16 block: turns each sample by 2 pi m / 16
// (clockwise in the forward FFT). The cosine and sine of every such angle are
// 0, 1, cos(pi/8), sin(pi/8) or cos(pi/4), so each component is multiplied by
// all three constants with shifts and adds (canonical signed digits), and the
// angle picks the products, which are registered. The next stage sums them
// with the quadrant's signs, rounds half up and saturates.
module cfr_fft_w16 #(
  parameter int IN_WIDTH = 18,
  parameter int OUT_WIDTH = 19,
  parameter bit INVERSE = 1'b0
) (
  input  logic                        clk,
  input  logic [3:0]                  angle,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int PRODUCT_WIDTH = IN_WIDTH + 15;
  localparam int SUM_WIDTH = IN_WIDTH + 17;
  localparam int ROUNDED_WIDTH = IN_WIDTH + 2;
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(2 ** 14);

  // coefficient codes; 30274, 12540 and 23170 are the twiddle table's entries
  localparam logic [2:0] COEF_ZERO = 3'd0;
  localparam logic [2:0] COEF_ONE = 3'd1;
  localparam logic [2:0] COEF_COS8 = 3'd2;
  localparam logic [2:0] COEF_SIN8 = 3'd3;
  localparam logic [2:0] COEF_ROOT_HALF = 3'd4;

  typedef struct packed {
    logic signed [PRODUCT_WIDTH-1:0] one;
    logic signed [PRODUCT_WIDTH-1:0] cos8;
    logic signed [PRODUCT_WIDTH-1:0] sin8;
    logic signed [PRODUCT_WIDTH-1:0] root_half;
  } products_t;

  function automatic products_t multiply(input logic signed [IN_WIDTH-1:0] value);
    logic signed [PRODUCT_WIDTH-1:0] x;
    products_t result;
    x = PRODUCT_WIDTH'(value);
    result.one = x <<< 15;
    result.cos8 = (x <<< 15) - (x <<< 11) - (x <<< 9) + (x <<< 6) + (x <<< 1);
    result.sin8 = (x <<< 14) - (x <<< 12) + (x <<< 8) - (x <<< 2);
    result.root_half = (x <<< 15) - (x <<< 13) - (x <<< 11) + (x <<< 9) + (x <<< 7) + (x <<< 1);
    return result;
  endfunction

  function automatic logic signed [PRODUCT_WIDTH-1:0] pick(input products_t products, input logic [2:0] code);
    case (code)
      COEF_ONE: return products.one;
      COEF_COS8: return products.cos8;
      COEF_SIN8: return products.sin8;
      COEF_ROOT_HALF: return products.root_half;
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [SUM_WIDTH-1:0] signed_sum(
    input logic signed [PRODUCT_WIDTH-1:0] first,
    input logic                            first_negative,
    input logic signed [PRODUCT_WIDTH-1:0] second,
    input logic                            second_negative
  );
    logic signed [SUM_WIDTH-1:0] first_term;
    logic signed [SUM_WIDTH-1:0] second_term;
    first_term = SUM_WIDTH'(first) ^ {SUM_WIDTH{first_negative}};
    second_term = SUM_WIDTH'(second) ^ {SUM_WIDTH{second_negative}};
    return first_term + second_term + SUM_WIDTH'(first_negative) + SUM_WIDTH'(second_negative) + HALF;
  endfunction

  // angle decode: first octant pair of pi/8 steps, then the quadrant
  logic [2:0] step_cos;
  logic [2:0] step_sin;
  logic [2:0] cos_code;
  logic [2:0] sin_code;
  logic       cos_negative;
  logic       sin_negative;

  always_comb begin
    case (angle[1:0])
      2'd0: step_cos = COEF_ONE;
      2'd1: step_cos = COEF_COS8;
      2'd2: step_cos = COEF_ROOT_HALF;
      default: step_cos = COEF_SIN8;
    endcase
    case (angle[1:0])
      2'd0: step_sin = COEF_ZERO;
      2'd1: step_sin = COEF_SIN8;
      2'd2: step_sin = COEF_ROOT_HALF;
      default: step_sin = COEF_COS8;
    endcase
  end

  assign cos_code = angle[2] ? step_sin : step_cos;
  assign sin_code = angle[2] ? step_cos : step_sin;
  assign cos_negative = angle[3] ^ angle[2];
  assign sin_negative = angle[3] ^ INVERSE;

  // constant products
  products_t                       re_products;
  products_t                       im_products;
  logic signed [PRODUCT_WIDTH-1:0] re_cos;
  logic signed [PRODUCT_WIDTH-1:0] im_sin;
  logic signed [PRODUCT_WIDTH-1:0] im_cos;
  logic signed [PRODUCT_WIDTH-1:0] re_sin;
  logic                            cos_negative_1;
  logic                            sin_negative_1;

  assign re_products = multiply(in_re);
  assign im_products = multiply(in_im);

  always_ff @(posedge clk) begin
    re_cos <= pick(re_products, cos_code);
    im_sin <= pick(im_products, sin_code);
    im_cos <= pick(im_products, cos_code);
    re_sin <= pick(re_products, sin_code);
    cos_negative_1 <= cos_negative;
    sin_negative_1 <= sin_negative;
  end

  // signed sums, rounding and saturation
  logic signed [SUM_WIDTH-1:0]     sum_re;
  logic signed [SUM_WIDTH-1:0]     sum_im;
  logic signed [ROUNDED_WIDTH-1:0] rounded_re;
  logic signed [ROUNDED_WIDTH-1:0] rounded_im;

  assign sum_re = signed_sum(re_cos, cos_negative_1, im_sin, sin_negative_1);
  assign sum_im = signed_sum(im_cos, cos_negative_1, re_sin, ~sin_negative_1);
  assign rounded_re = ROUNDED_WIDTH'(sum_re >>> 15);
  assign rounded_im = ROUNDED_WIDTH'(sum_im >>> 15);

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
