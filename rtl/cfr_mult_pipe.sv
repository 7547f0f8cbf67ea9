// Two-stage multiplier, product = a * b + ROUND
// The unsigned operand b is split at bit 8. The first stage forms the two
// partial products (one 8-bit slice each) and registers them, the second adds
// them, so each stage holds one partial-product array or one carry-propagate
// add. ROUND is folded into the low partial product and must stay below
// 2^(A_WIDTH + 8).
module cfr_mult_pipe #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter int ROUND = 0
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int HIGH_WIDTH = B_WIDTH - 8;
  localparam int LOW_PRODUCT_WIDTH = A_WIDTH + 10;
  localparam int HIGH_PRODUCT_WIDTH = A_WIDTH + HIGH_WIDTH + 1;

  logic signed [A_WIDTH:0]              a_extended;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  low_product;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_product;
  logic signed [PRODUCT_WIDTH-1:0]      low_extended;
  logic signed [PRODUCT_WIDTH-1:0]      high_shifted;

  assign a_extended = {A_SIGNED & a[A_WIDTH-1], a};

  // partial products
  always_ff @(posedge clk) begin
    low_product <= a_extended * $signed({1'b0, b[7:0]}) + LOW_PRODUCT_WIDTH'(ROUND);
    high_product <= a_extended * $signed({1'b0, b[B_WIDTH-1:8]});
  end

  // sum
  assign low_extended = PRODUCT_WIDTH'(low_product);
  assign high_shifted = PRODUCT_WIDTH'(high_product) <<< 8;

  always_ff @(posedge clk) begin
    product <= low_extended + high_shifted;
  end

endmodule
