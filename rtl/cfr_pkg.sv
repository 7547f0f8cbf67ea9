package cfr_pkg;

  // FFT component width, the sizing parameter (18 to 22 allowed)
  localparam int FFT_WIDTH = 20;

  // unit latencies in engine cycles
  localparam int CLIP_LATENCY = 24;
  localparam int FFT_LATENCY = 290;
  localparam int WEIGHT_LATENCY = 6;
  localparam int SUBTRACT_LATENCY = 2;

  // clipper input to subtractor output
  localparam int NOISE_LATENCY = CLIP_LATENCY + FFT_LATENCY + WEIGHT_LATENCY + FFT_LATENCY + SUBTRACT_LATENCY;

  localparam int WINDOW = 256;
  localparam int HOP = 128;

endpackage
