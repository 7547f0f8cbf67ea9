// Register that saturates (or sign-extends) a sample to OUT_WIDTH
module cfr_fft_clamp #(
  parameter int IN_WIDTH = 21,
  parameter int OUT_WIDTH = 20
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int WIDE = IN_WIDTH > OUT_WIDTH ? IN_WIDTH : OUT_WIDTH;
  localparam logic signed [WIDE-1:0] HIGHEST = WIDE'((2 ** (OUT_WIDTH - 1)) - 1);
  localparam logic signed [WIDE-1:0] LOWEST = -WIDE'(2 ** (OUT_WIDTH - 1));

  function automatic logic signed [OUT_WIDTH-1:0] clamp(input logic signed [IN_WIDTH-1:0] value);
    logic signed [WIDE-1:0] wide;
    wide = WIDE'(value);
    if (wide > HIGHEST)
      return HIGHEST[OUT_WIDTH-1:0];
    if (wide < LOWEST)
      return LOWEST[OUT_WIDTH-1:0];
    return wide[OUT_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= clamp(in_re);
    out_im <= clamp(in_im);
  end

endmodule
