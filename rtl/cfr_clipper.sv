// Clipper: noise = x - clip(x) for samples whose magnitude exceeds the level.
// We compare |x|^2 with level^2, normalize |x|^2 by an even shift, look up a
// reciprocal square root seed from the top six mantissa bits and refine it
// with one Newton step. The scale level / |x| then multiplies the sample, and
// the difference to the input is the noise. Every sample has its own level.
module cfr_clipper
  import cfr_pkg::*;
(
  input  logic        clk,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [15:0] level,
  output logic [15:0] noise_i,
  output logic [15:0] noise_q,
  output logic        decision
);

  localparam int NOISE_STAGE = 20;
  localparam logic [15:0] THREE_HALVES = 16'd49152;

  // sample and level, delayed to the stages that use them
  logic signed [15:0] sample_i [1:19];
  logic signed [15:0] sample_q [1:19];
  logic [15:0]        level_pipe [1:13];

  always_ff @(posedge clk) begin
    sample_i[1] <= in_i;
    sample_q[1] <= in_q;
    level_pipe[1] <= level;
    for (int stage = 2; stage <= 19; stage++) begin
      sample_i[stage] <= sample_i[stage-1];
      sample_q[stage] <= sample_q[stage-1];
    end
    for (int stage = 2; stage <= 13; stage++) begin
      level_pipe[stage] <= level_pipe[stage-1];
    end
  end

  // magnitudes of the components
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;

  always_ff @(posedge clk) begin
    magnitude_i <= sample_i[1][15] ? 16'(-sample_i[1]) : sample_i[1];
    magnitude_q <= sample_q[1][15] ? 16'(-sample_q[1]) : sample_q[1];
  end

  // squares, stages 3 and 4
  logic [31:0] square_i;
  logic [31:0] square_q;
  logic [31:0] level_square;

  cfr_mult_pipe #(.A_WIDTH(16), .B_WIDTH(16)) u_square_i (
    .clk(clk),
    .a(magnitude_i),
    .b(magnitude_i),
    .product(square_i)
  );

  cfr_mult_pipe #(.A_WIDTH(16), .B_WIDTH(16)) u_square_q (
    .clk(clk),
    .a(magnitude_q),
    .b(magnitude_q),
    .product(square_q)
  );

  cfr_mult_pipe #(.A_WIDTH(16), .B_WIDTH(16)) u_level_square (
    .clk(clk),
    .a(level_pipe[2]),
    .b(level_pipe[2]),
    .product(level_square)
  );

  // power
  logic [31:0] power;
  logic [31:0] level_square_s5;

  always_ff @(posedge clk) begin
    power <= square_i + square_q;
    level_square_s5 <= level_square;
  end

  // clip decision and leading zero pairs
  logic [3:0]  zero_pairs;
  logic [31:0] power_s6;
  logic        clipping [6:19];
  logic [3:0]  shift_pairs [6:15];

  always_comb begin
    zero_pairs = 4'd15;
    for (int pair = 0; pair < 16; pair++) begin
      if (power[2*pair +: 2] != 2'b00) begin
        zero_pairs = 4'(15 - pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    clipping[6] <= power > level_square_s5;
    shift_pairs[6] <= zero_pairs;
    power_s6 <= power;
    for (int stage = 7; stage <= 19; stage++) begin
      clipping[stage] <= clipping[stage-1];
    end
    for (int stage = 7; stage <= 15; stage++) begin
      shift_pairs[stage] <= shift_pairs[stage-1];
    end
  end

  assign decision = clipping[6];

  // normalized mantissa
  logic [31:0] normalized;
  logic [15:0] mantissa;

  assign normalized = power_s6 << {shift_pairs[6], 1'b0};

  always_ff @(posedge clk) begin
    mantissa <= normalized[31:16];
  end

  // seed
  logic [14:0] seed_lookup;
  logic [15:0] seed_square_lookup;
  logic [14:0] seed [8:11];
  logic [15:0] seed_square;
  logic [15:0] mantissa_s8;

  cfr_rsqrt_table u_rsqrt_table (
    .index(mantissa[15:10]),
    .seed(seed_lookup),
    .seed_square(seed_square_lookup)
  );

  always_ff @(posedge clk) begin
    seed[8] <= seed_lookup;
    seed_square <= seed_square_lookup;
    mantissa_s8 <= mantissa;
    for (int stage = 9; stage <= 11; stage++) begin
      seed[stage] <= seed[stage-1];
    end
  end

  // Newton step, t = m * y0^2 and y1 = y0 * (3 - t) / 2
  logic [31:0] newton_product;
  logic [15:0] newton_factor;
  logic [30:0] refined_product;
  logic [15:0] refined;

  cfr_mult_pipe #(.A_WIDTH(16), .B_WIDTH(16)) u_newton (
    .clk(clk),
    .a(mantissa_s8),
    .b(seed_square),
    .product(newton_product)
  );

  // No clamp at zero: t = m * s >> 16 stays below 16,900 for every table
  // entry and mantissa (checked exhaustively in the model), far from 3 * 2^14.
  always_ff @(posedge clk) begin
    newton_factor <= THREE_HALVES - newton_product[31:16];
  end

  cfr_mult_pipe #(.A_WIDTH(15), .B_WIDTH(16)) u_refine (
    .clk(clk),
    .a(seed[11]),
    .b(newton_factor),
    .product(refined_product)
  );

  assign refined = refined_product[30:15];

  // scale g = level * y1 * 2^k / 2^14, saturated to 16 bits
  logic [31:0] level_product;
  logic [46:0] denormalized;
  logic [32:0] gain_wide;
  logic [15:0] gain;

  cfr_mult_pipe #(.A_WIDTH(16), .B_WIDTH(16)) u_level_scale (
    .clk(clk),
    .a(level_pipe[13]),
    .b(refined),
    .product(level_product)
  );

  assign denormalized = 47'(level_product) << shift_pairs[15];

  always_ff @(posedge clk) begin
    gain_wide <= denormalized[46:14];
  end

  always_ff @(posedge clk) begin
    if (gain_wide[32:16] != '0) begin
      gain <= 16'hFFFF;
    end else begin
      gain <= gain_wide[15:0];
    end
  end

  // clipped sample, rounded
  logic [31:0] clipped_i;
  logic [31:0] clipped_q;

  cfr_mult_pipe #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b1), .ROUND(1 << 15)) u_clip_i (
    .clk(clk),
    .a(sample_i[17]),
    .b(gain),
    .product(clipped_i)
  );

  cfr_mult_pipe #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b1), .ROUND(1 << 15)) u_clip_q (
    .clk(clk),
    .a(sample_q[17]),
    .b(gain),
    .product(clipped_q)
  );

  // noise; the arithmetic needs 20 stages, so the rest only pad the output to CLIP_LATENCY
  logic [15:0] noise_pipe_i [NOISE_STAGE:CLIP_LATENCY];
  logic [15:0] noise_pipe_q [NOISE_STAGE:CLIP_LATENCY];

  always_ff @(posedge clk) begin
    if (clipping[19]) begin
      noise_pipe_i[NOISE_STAGE] <= sample_i[19] - clipped_i[31:16];
      noise_pipe_q[NOISE_STAGE] <= sample_q[19] - clipped_q[31:16];
    end else begin
      noise_pipe_i[NOISE_STAGE] <= '0;
      noise_pipe_q[NOISE_STAGE] <= '0;
    end
    for (int stage = NOISE_STAGE + 1; stage <= CLIP_LATENCY; stage++) begin
      noise_pipe_i[stage] <= noise_pipe_i[stage-1];
      noise_pipe_q[stage] <= noise_pipe_q[stage-1];
    end
  end

  assign noise_i = noise_pipe_i[CLIP_LATENCY];
  assign noise_q = noise_pipe_q[CLIP_LATENCY];

endmodule
