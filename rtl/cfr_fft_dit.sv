// Inverse FFT, 256 points, radix-2^4 single-path delay feedback, decimation
// in time: bit-reversed order in, natural order out, x = 2^-h sum X W^-nk.
// It mirrors cfr_fft_dif with delays 1 up to 128, +j turns and conjugate
// rotations. The stages in DIT_HALVING halve their results (h of them:
// stages 5 to 8 from 20 bits up, stage 8 alone below), so that a round trip
// returns its input, and the last stage also saturates to FFT_WIDTH.
module cfr_fft_dit
  import cfr_pkg::*;
(
  input  logic                 clk,
  input  logic                 free_clk,
  input  logic                 clk_enable,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [FFT_WIDTH-1:0] in_re,
  input  logic [FFT_WIDTH-1:0] in_im,
  output logic [FFT_WIDTH-1:0] out_re,
  output logic [FFT_WIDTH-1:0] out_im,
  output logic [63:0]          d128_in,
  input  logic [63:0]          d128_out,
  output logic [63:0]          d64_in,
  input  logic [63:0]          d64_out,
  output logic [45:0]          d32_in,
  input  logic [45:0]          d32_out
);

  // Every step is FFT_WIDTH + 1 wide and saturates where it could grow.
  localparam int IN_WIDTH = FFT_WIDTH;
  localparam int BF1_WIDTH = FFT_WIDTH + 1;
  localparam int BF2_WIDTH = FFT_WIDTH + 1;
  localparam int W16A_WIDTH = FFT_WIDTH + 1;
  localparam int BF3_WIDTH = FFT_WIDTH + 1;
  localparam int BF4_WIDTH = FFT_WIDTH + 1;
  localparam int TWIDDLE_WIDTH = FFT_WIDTH + 1;
  localparam int BF5_WIDTH = FFT_WIDTH + 1;
  localparam int BF6_WIDTH = FFT_WIDTH + 1;
  localparam int W16B_WIDTH = FFT_WIDTH + 1;
  localparam int BF7_WIDTH = FFT_WIDTH + 1;
  localparam int BF8_WIDTH = FFT_WIDTH;

  // cycles from the input ports to each step's input
  localparam int BF1_AT = 0;
  localparam int BF2_AT = BF1_AT + 2;
  localparam int W16A_AT = BF2_AT + 3;
  localparam int BF3_AT = W16A_AT + 2;
  localparam int BF4_AT = BF3_AT + 5;
  localparam int TWIDDLE_AT = BF4_AT + 9;
  localparam int BF5_AT = TWIDDLE_AT + 3;
  localparam int BF6_AT = BF5_AT + 17;
  localparam int W16B_AT = BF6_AT + 33;
  localparam int BF7_AT = W16B_AT + 2;
  localparam int BF8_AT = BF7_AT + 65;

  // position of the sample at the input ports
  logic [7:0] count;
  logic [7:0] position;

  assign position = start ? 8'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= position + 8'd1;
  end

  // Step controls are registered, so each is computed from the position its
  // step will see in the next cycle. The twiddle multiplier wants its
  // exponent two cycles earlier still. The first stage sees position 0 in the
  // cycle of start itself, too early for any register, so start forces it to
  // keep that sample: position 0 is always the first of its pair.
  logic [7:0] bf1_next;
  logic [7:0] bf2_next;
  logic [7:0] w16a_next;
  logic [7:0] bf3_next;
  logic [7:0] bf4_next;
  logic [7:0] twiddle_next;
  logic [7:0] bf5_next;
  logic [7:0] bf6_next;
  logic [7:0] w16b_next;
  logic [7:0] bf7_next;
  logic [7:0] bf8_next;

  assign bf1_next = position - 8'(BF1_AT - 1);
  assign bf2_next = position - 8'(BF2_AT - 1);
  assign w16a_next = position - 8'(W16A_AT - 1);
  assign bf3_next = position - 8'(BF3_AT - 1);
  assign bf4_next = position - 8'(BF4_AT - 1);
  assign twiddle_next = position - 8'(TWIDDLE_AT - 3);
  assign bf5_next = position - 8'(BF5_AT - 1);
  assign bf6_next = position - 8'(BF6_AT - 1);
  assign w16b_next = position - 8'(W16B_AT - 1);
  assign bf7_next = position - 8'(BF7_AT - 1);
  assign bf8_next = position - 8'(BF8_AT - 1);

  logic [7:0] second;
  logic [3:0] rotate;
  logic [3:0] w16a_angle;
  logic [3:0] w16b_angle;
  logic [7:0] twiddle_exponent;

  always_ff @(posedge clk) begin
    second[0] <= bf1_next[0];
    second[1] <= bf2_next[1];
    second[2] <= bf3_next[2];
    second[3] <= bf4_next[3];
    second[4] <= bf5_next[4];
    second[5] <= bf6_next[5];
    second[6] <= bf7_next[6];
    second[7] <= bf8_next[7];
    rotate[0] <= bf2_next[0];
    rotate[1] <= bf4_next[2];
    rotate[2] <= bf6_next[4];
    rotate[3] <= bf8_next[6];
    w16a_angle <= {2'd0, w16a_next[2], w16a_next[3]} * {2'd0, w16a_next[1], w16a_next[0]};
    w16b_angle <= {2'd0, w16b_next[6], w16b_next[7]} * {2'd0, w16b_next[5], w16b_next[4]};
    twiddle_exponent <= {4'd0, twiddle_next[3:0]} * {4'd0, twiddle_next[4], twiddle_next[5], twiddle_next[6], twiddle_next[7]};
  end

  // first radix-16 block
  logic signed [BF1_WIDTH-1:0]   bf1_re;
  logic signed [BF1_WIDTH-1:0]   bf1_im;
  logic [2*BF1_WIDTH-1:0]        bf1_line_in;
  logic [2*BF1_WIDTH-1:0]        bf1_line_out;
  logic signed [BF2_WIDTH-1:0]   bf2_re;
  logic signed [BF2_WIDTH-1:0]   bf2_im;
  logic [2*BF2_WIDTH-1:0]        bf2_line_in;
  logic [2*BF2_WIDTH-1:0]        bf2_line_out;
  logic signed [W16A_WIDTH-1:0]  w16a_re;
  logic signed [W16A_WIDTH-1:0]  w16a_im;
  logic signed [BF3_WIDTH-1:0]   bf3_re;
  logic signed [BF3_WIDTH-1:0]   bf3_im;
  logic [2*BF3_WIDTH-1:0]        bf3_line_in;
  logic [2*BF3_WIDTH-1:0]        bf3_line_out;
  logic signed [BF4_WIDTH-1:0]   bf4_re;
  logic signed [BF4_WIDTH-1:0]   bf4_im;
  logic [2*BF4_WIDTH-1:0]        bf4_line_in;
  logic [2*BF4_WIDTH-1:0]        bf4_line_out;

  cfr_fft_butterfly #(
    .IN_WIDTH(IN_WIDTH),
    .OUT_WIDTH(BF1_WIDTH),
    .SCALE(DIT_HALVING[0]),
    .INVERSE(1'b1)
  ) u_bf1 (
    .clk(clk),
    .in_re(in_re),
    .in_im(in_im),
    .second(second[0] & ~start),
    .rotate(1'b0),
    .out_re(bf1_re),
    .out_im(bf1_im),
    .delay_in(bf1_line_in),
    .delay_out(bf1_line_out)
  );

  cfr_fft_delay #(
    .DEPTH(1),
    .WIDTH(2 * BF1_WIDTH)
  ) u_bf1_line (
    .clk(clk),
    .free_clk(free_clk),
    .clk_enable(clk_enable),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_data(bf1_line_in),
    .out_data(bf1_line_out)
  );

  cfr_fft_butterfly #(
    .IN_WIDTH(BF1_WIDTH),
    .OUT_WIDTH(BF2_WIDTH),
    .SCALE(DIT_HALVING[1]),
    .INVERSE(1'b1)
  ) u_bf2 (
    .clk(clk),
    .in_re(bf1_re),
    .in_im(bf1_im),
    .second(second[1]),
    .rotate(rotate[0]),
    .out_re(bf2_re),
    .out_im(bf2_im),
    .delay_in(bf2_line_in),
    .delay_out(bf2_line_out)
  );

  cfr_fft_delay #(
    .DEPTH(2),
    .WIDTH(2 * BF2_WIDTH)
  ) u_bf2_line (
    .clk(clk),
    .free_clk(free_clk),
    .clk_enable(clk_enable),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_data(bf2_line_in),
    .out_data(bf2_line_out)
  );

  cfr_fft_w16 #(
    .IN_WIDTH(BF2_WIDTH),
    .OUT_WIDTH(W16A_WIDTH),
    .INVERSE(1'b1)
  ) u_w16a (
    .clk(clk),
    .angle(w16a_angle),
    .in_re(bf2_re),
    .in_im(bf2_im),
    .out_re(w16a_re),
    .out_im(w16a_im)
  );

  cfr_fft_butterfly #(
    .IN_WIDTH(W16A_WIDTH),
    .OUT_WIDTH(BF3_WIDTH),
    .SCALE(DIT_HALVING[2]),
    .INVERSE(1'b1)
  ) u_bf3 (
    .clk(clk),
    .in_re(w16a_re),
    .in_im(w16a_im),
    .second(second[2]),
    .rotate(1'b0),
    .out_re(bf3_re),
    .out_im(bf3_im),
    .delay_in(bf3_line_in),
    .delay_out(bf3_line_out)
  );

  cfr_fft_delay #(
    .DEPTH(4),
    .WIDTH(2 * BF3_WIDTH)
  ) u_bf3_line (
    .clk(clk),
    .free_clk(free_clk),
    .clk_enable(clk_enable),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_data(bf3_line_in),
    .out_data(bf3_line_out)
  );

  cfr_fft_butterfly #(
    .IN_WIDTH(BF3_WIDTH),
    .OUT_WIDTH(BF4_WIDTH),
    .SCALE(DIT_HALVING[3]),
    .INVERSE(1'b1)
  ) u_bf4 (
    .clk(clk),
    .in_re(bf3_re),
    .in_im(bf3_im),
    .second(second[3]),
    .rotate(rotate[1]),
    .out_re(bf4_re),
    .out_im(bf4_im),
    .delay_in(bf4_line_in),
    .delay_out(bf4_line_out)
  );

  cfr_fft_delay #(
    .DEPTH(8),
    .WIDTH(2 * BF4_WIDTH)
  ) u_bf4_line (
    .clk(clk),
    .free_clk(free_clk),
    .clk_enable(clk_enable),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_data(bf4_line_in),
    .out_data(bf4_line_out)
  );

  // twiddle between the blocks
  logic signed [TWIDDLE_WIDTH-1:0] twiddle_re;
  logic signed [TWIDDLE_WIDTH-1:0] twiddle_im;

  cfr_fft_twiddle #(
    .IN_WIDTH(BF4_WIDTH),
    .OUT_WIDTH(TWIDDLE_WIDTH),
    .INVERSE(1'b1)
  ) u_twiddle (
    .clk(clk),
    .exponent(twiddle_exponent),
    .in_re(bf4_re),
    .in_im(bf4_im),
    .out_re(twiddle_re),
    .out_im(twiddle_im)
  );

  // second radix-16 block
  logic signed [BF5_WIDTH-1:0]   bf5_re;
  logic signed [BF5_WIDTH-1:0]   bf5_im;
  logic [2*BF5_WIDTH-1:0]        bf5_line_in;
  logic [2*BF5_WIDTH-1:0]        bf5_line_out;
  logic signed [BF6_WIDTH-1:0]   bf6_re;
  logic signed [BF6_WIDTH-1:0]   bf6_im;
  logic [2*BF6_WIDTH-1:0]        bf6_line_in;
  logic signed [W16B_WIDTH-1:0]  w16b_re;
  logic signed [W16B_WIDTH-1:0]  w16b_im;
  logic signed [BF7_WIDTH-1:0]   bf7_re;
  logic signed [BF7_WIDTH-1:0]   bf7_im;
  logic [2*BF7_WIDTH-1:0]        bf7_line_in;
  logic signed [BF8_WIDTH-1:0]   bf8_re;
  logic signed [BF8_WIDTH-1:0]   bf8_im;
  logic [2*BF7_WIDTH-1:0]        bf8_line_in;

  cfr_fft_butterfly #(
    .IN_WIDTH(TWIDDLE_WIDTH),
    .OUT_WIDTH(BF5_WIDTH),
    .SCALE(DIT_HALVING[4]),
    .INVERSE(1'b1)
  ) u_bf5 (
    .clk(clk),
    .in_re(twiddle_re),
    .in_im(twiddle_im),
    .second(second[4]),
    .rotate(1'b0),
    .out_re(bf5_re),
    .out_im(bf5_im),
    .delay_in(bf5_line_in),
    .delay_out(bf5_line_out)
  );

  cfr_fft_delay #(
    .DEPTH(16),
    .WIDTH(2 * BF5_WIDTH)
  ) u_bf5_line (
    .clk(clk),
    .free_clk(free_clk),
    .clk_enable(clk_enable),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_data(bf5_line_in),
    .out_data(bf5_line_out)
  );

  cfr_fft_butterfly #(
    .IN_WIDTH(BF5_WIDTH),
    .OUT_WIDTH(BF6_WIDTH),
    .SCALE(DIT_HALVING[5]),
    .INVERSE(1'b1)
  ) u_bf6 (
    .clk(clk),
    .in_re(bf5_re),
    .in_im(bf5_im),
    .second(second[5]),
    .rotate(rotate[2]),
    .out_re(bf6_re),
    .out_im(bf6_im),
    .delay_in(bf6_line_in),
    .delay_out(d32_out[2*BF6_WIDTH-1:0])
  );

  assign d32_in = 46'(bf6_line_in);

  cfr_fft_w16 #(
    .IN_WIDTH(BF6_WIDTH),
    .OUT_WIDTH(W16B_WIDTH),
    .INVERSE(1'b1)
  ) u_w16b (
    .clk(clk),
    .angle(w16b_angle),
    .in_re(bf6_re),
    .in_im(bf6_im),
    .out_re(w16b_re),
    .out_im(w16b_im)
  );

  cfr_fft_butterfly #(
    .IN_WIDTH(W16B_WIDTH),
    .OUT_WIDTH(BF7_WIDTH),
    .SCALE(DIT_HALVING[6]),
    .INVERSE(1'b1)
  ) u_bf7 (
    .clk(clk),
    .in_re(w16b_re),
    .in_im(w16b_im),
    .second(second[6]),
    .rotate(1'b0),
    .out_re(bf7_re),
    .out_im(bf7_im),
    .delay_in(bf7_line_in),
    .delay_out(d64_out[2*BF7_WIDTH-1:0])
  );

  assign d64_in = 64'(bf7_line_in);

  cfr_fft_butterfly #(
    .IN_WIDTH(BF7_WIDTH),
    .OUT_WIDTH(BF8_WIDTH),
    .SCALE(DIT_HALVING[7]),
    .INVERSE(1'b1)
  ) u_bf8 (
    .clk(clk),
    .in_re(bf7_re),
    .in_im(bf7_im),
    .second(second[7]),
    .rotate(rotate[3]),
    .out_re(bf8_re),
    .out_im(bf8_im),
    .delay_in(bf8_line_in),
    .delay_out(d128_out[2*BF7_WIDTH-1:0])
  );

  assign d128_in = 64'(bf8_line_in);

  assign out_re = FFT_WIDTH'(bf8_re);
  assign out_im = FFT_WIDTH'(bf8_im);

endmodule
