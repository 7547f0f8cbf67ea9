package cfr_pkg;

  // FFT component width, the sizing parameter (18 to 22 allowed)
  localparam int FFT_WIDTH = 18;

  // Butterflies that halve their results, bit s - 1 for stage s. Below 20
  // bits the forward FFT halves in stages 2 to 8 (X = DFT / 128), so that no
  // 16-bit input can overflow it, and the inverse halves only in stage 8, so
  // that a round trip still returns the input. The model reads these lines.
  localparam logic [7:0] DIF_HALVING = FFT_WIDTH < 20 ? 8'b1111_1110 : 8'b1111_0000;
  localparam logic [7:0] DIT_HALVING = FFT_WIDTH < 20 ? 8'b1000_0000 : 8'b1111_0000;

  // Unit latencies in engine cycles. The memory frame of the iteration
  // control needs the two FFT latencies to add up to a multiple of four.
  localparam int CLIP_LATENCY = 24;
  localparam int FFT_LATENCY = 270;
  localparam int WEIGHT_LATENCY = 6;
  localparam int SUBTRACT_LATENCY = 2;

  // clipper input to subtractor output
  localparam int NOISE_LATENCY = CLIP_LATENCY + FFT_LATENCY + WEIGHT_LATENCY + FFT_LATENCY + SUBTRACT_LATENCY;

  localparam int WINDOW = 256;
  localparam int HOP = 128;

endpackage
