// Datapath stand-in for the control bench. It has the engine's latencies and
// a noise the bench can predict: noise = x / 4 + level on each position, plus on
// I the pass's sum of all clipper samples (6 bits) and 5 for bank 1. The sum makes
// every position of a pass, edge words included, reach the central output. It
// also checks that the start pulses and weighting tags line up with the clipper.
module cfr_control_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] clip_i,
  input  logic [15:0] clip_q,
  input  logic [15:0] clip_level,
  input  logic        fwd_start,
  input  logic [7:0]  weight_pos,
  input  logic        weight_bank,
  input  logic        weight_iteration,
  input  logic        weight_active,
  input  logic        inv_start,
  input  logic [15:0] sub_sig_i,
  input  logic [15:0] sub_sig_q,
  output logic [15:0] sub_out_i,
  output logic [15:0] sub_out_q,
  output int          errors
);

  import cfr_pkg::*;

  localparam int SIGNAL_OFFSET = CLIP_LATENCY + 2 * FFT_LATENCY + WEIGHT_LATENCY;
  localparam int WEIGHT_OFFSET = CLIP_LATENCY + FFT_LATENCY;
  localparam int TAG_DELAY = SIGNAL_OFFSET - WEIGHT_OFFSET;

  logic [47:0] clip_line [SIGNAL_OFFSET];
  logic [7:0]  tag_line [TAG_DELAY];
  logic        start_line [FFT_LATENCY];
  logic        first_bin_line [WEIGHT_LATENCY];
  int          clip_ptr = 0;
  int          tag_ptr = 0;
  int          start_ptr = 0;
  int          bin_ptr = 0;
  logic        clip_started = 1'b0;
  logic [31:0] forward_line [CLIP_LATENCY];
  int          forward_ptr = 0;
  logic [5:0]  running_sum = '0;
  logic [5:0]  pass_sum = '0;
  logic [5:0]  weight_sum = '0;
  logic [31:0] forward_sample;

  initial begin
    errors = 0;
    foreach (clip_line[i]) clip_line[i] = '0;
    foreach (tag_line[i]) tag_line[i] = '0;
    foreach (start_line[i]) start_line[i] = 1'b0;
    foreach (first_bin_line[i]) first_bin_line[i] = 1'b0;
  end

  logic signed [15:0] old_i;
  logic signed [15:0] old_q;
  logic        [15:0] old_level;
  logic               tag_active;
  logic               tag_bank;
  logic        [5:0]  tag_sum;
  logic signed [20:0] noise_i;
  logic signed [20:0] noise_q;
  logic signed [20:0] diff_i;
  logic signed [20:0] diff_q;
  logic        [15:0] stage_i;
  logic        [15:0] stage_q;

  function automatic logic [15:0] sat16(logic signed [20:0] value);
    if (value > 21'sd32767)
      return 16'h7FFF;
    if (value < -21'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  assign {old_i, old_q, old_level} = clip_line[clip_ptr];
  assign {tag_active, tag_bank, tag_sum} = tag_line[tag_ptr];
  assign noise_i = tag_active ? 21'(old_i >>> 2) + 21'(old_level) + (tag_bank ? 21'sd5 : 21'sd0) + 21'(tag_sum) : 21'sd0;
  assign noise_q = tag_active ? 21'(old_q >>> 2) - 21'(old_level) : 21'sd0;
  assign diff_i = 21'($signed(sub_sig_i)) - noise_i;
  assign diff_q = 21'($signed(sub_sig_q)) - noise_q;

  always @(posedge clk) begin
    clip_line[clip_ptr] <= {clip_i, clip_q, clip_level};
    clip_ptr <= (clip_ptr + 1) % SIGNAL_OFFSET;
    tag_line[tag_ptr] <= {weight_active, weight_bank, weight_pos == 8'd0 ? pass_sum : weight_sum};
    tag_ptr <= (tag_ptr + 1) % TAG_DELAY;
    start_line[start_ptr] <= fwd_start;
    start_ptr <= (start_ptr + 1) % FFT_LATENCY;
    first_bin_line[bin_ptr] <= weight_pos == 8'd0;
    bin_ptr <= (bin_ptr + 1) % WEIGHT_LATENCY;
    stage_i <= sat16(diff_i);
    stage_q <= sat16(diff_q);
    sub_out_i <= stage_i;
    sub_out_q <= stage_q;

    // tags against the clipper stream: a real pass has a nonzero level
    if (clip_started) begin
      if (start_line[start_ptr] != (weight_pos == 8'd0)) begin
        $error("weighting position 0 is not %0d cycles after fwd_start", FFT_LATENCY);
        errors++;
      end
      if (first_bin_line[bin_ptr] != inv_start) begin
        $error("inv_start is not %0d cycles after weighting position 0", WEIGHT_LATENCY);
        errors++;
      end
    end
  end

  // sum of each pass, taken at the forward FFT input and handed on with the weighting tags

  initial foreach (forward_line[i]) forward_line[i] = '0;

  assign forward_sample = forward_line[forward_ptr];

  always @(posedge clk) begin
    forward_line[forward_ptr] <= {clip_q, clip_i};
    forward_ptr <= (forward_ptr + 1) % CLIP_LATENCY;
    if (fwd_start) begin
      pass_sum <= running_sum;
      running_sum <= 6'(forward_sample[15:0] + forward_sample[31:16]);
    end else begin
      running_sum <= running_sum + 6'(forward_sample[15:0] + forward_sample[31:16]);
    end
    if (weight_pos == 8'd0)
      weight_sum <= pass_sum;
  end

  // pass alignment: clipper level at t0 + p, weighting tags at t0 + WEIGHT_OFFSET + p
  logic [15:0] level_line [WEIGHT_OFFSET];
  int          level_ptr = 0;
  int          cycles = 0;

  initial foreach (level_line[i]) level_line[i] = '0;

  always @(posedge clk) begin
    level_line[level_ptr] <= clip_level;
    level_ptr <= (level_ptr + 1) % WEIGHT_OFFSET;
    cycles <= rst_n ? cycles + 1 : 0;
    clip_started <= rst_n && cycles > SIGNAL_OFFSET + 8;
    if (clip_started && weight_active != (level_line[level_ptr] != 16'd0)) begin
      $error("weighting tag active=%0d but clipper level %0d", weight_active, level_line[level_ptr]);
      errors++;
    end
  end

endmodule
