package cfr_pkg;

  // FFT component width, the sizing parameter (18 to 22 allowed)
  localparam int FFT_WIDTH = 20;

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
