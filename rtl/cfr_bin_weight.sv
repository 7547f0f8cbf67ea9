// Bin weighting: each bin of the forward FFT is scaled by a real weight read
// from the pass's mask bank, bits 15:0 in iteration 1 and 31:16 in
// iteration 2, with 32768 = 1.0. The mask is addressed by natural bin, the
// bit reversal of the output index. The read is issued one cycle after the
// bin arrives and its data comes back two engine cycles later through the
// wrapper's read register. Bubble passes read nothing and give zero.
module cfr_bin_weight
  import cfr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [FFT_WIDTH-1:0] in_re,
  input  logic [FFT_WIDTH-1:0] in_im,
  input  logic [7:0]           pos,
  input  logic                 bank,
  input  logic                 iteration,
  input  logic                 active,
  output logic [1:0]           mask_read,
  output logic [7:0]           mask_addr,
  input  logic [31:0]          mask_rdata0,
  input  logic [31:0]          mask_rdata1,
  output logic [FFT_WIDTH-1:0] out_re,
  output logic [FFT_WIDTH-1:0] out_im
);

  localparam int PRODUCT_WIDTH = FFT_WIDTH + 16;

  // bins and pass tags, stages 1 to 3
  logic [FFT_WIDTH-1:0] bin_re [1:3];
  logic [FFT_WIDTH-1:0] bin_im [1:3];
  logic                 bank_pipe [1:3];
  logic                 iteration_pipe [1:3];
  logic                 active_pipe [1:5];

  always_ff @(posedge clk) begin
    bin_re[1] <= in_re;
    bin_im[1] <= in_im;
    bank_pipe[1] <= bank;
    iteration_pipe[1] <= iteration;
    for (int stage = 2; stage <= 3; stage++) begin
      bin_re[stage] <= bin_re[stage-1];
      bin_im[stage] <= bin_im[stage-1];
      bank_pipe[stage] <= bank_pipe[stage-1];
      iteration_pipe[stage] <= iteration_pipe[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        active_pipe[stage] <= 1'b0;
      end
    end else begin
      active_pipe[1] <= active;
      for (int stage = 2; stage <= 5; stage++) begin
        active_pipe[stage] <= active_pipe[stage-1];
      end
    end
  end

  // mask read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_read <= '0;
    end else begin
      mask_read <= {active & bank, active & ~bank};
    end
  end

  always_ff @(posedge clk) begin
    mask_addr <= {<<{pos}};
  end

  // weight select, in the first multiplier stage
  logic [31:0] mask_word;
  logic [15:0] weight;

  assign mask_word = bank_pipe[3] ? mask_rdata1 : mask_rdata0;
  assign weight = iteration_pipe[3] ? mask_word[31:16] : mask_word[15:0];

  // products, stages 4 and 5
  logic [PRODUCT_WIDTH-1:0] product_re;
  logic [PRODUCT_WIDTH-1:0] product_im;

  cfr_mult_pipe #(.A_WIDTH(FFT_WIDTH), .B_WIDTH(16), .A_SIGNED(1'b1), .ROUND(1 << 14)) u_weight_re (
    .clk(clk),
    .a(bin_re[3]),
    .b(weight),
    .product(product_re)
  );

  cfr_mult_pipe #(.A_WIDTH(FFT_WIDTH), .B_WIDTH(16), .A_SIGNED(1'b1), .ROUND(1 << 14)) u_weight_im (
    .clk(clk),
    .a(bin_im[3]),
    .b(weight),
    .product(product_im)
  );

  // saturation to FFT_WIDTH; bubbles give zero
  logic [FFT_WIDTH:0]   scaled_re;
  logic [FFT_WIDTH:0]   scaled_im;
  logic [FFT_WIDTH-1:0] limited_re;
  logic [FFT_WIDTH-1:0] limited_im;

  assign scaled_re = product_re[PRODUCT_WIDTH-1:15];
  assign scaled_im = product_im[PRODUCT_WIDTH-1:15];

  always_comb begin
    limited_re = scaled_re[FFT_WIDTH-1:0];
    if (scaled_re[FFT_WIDTH] != scaled_re[FFT_WIDTH-1]) begin
      limited_re = {scaled_re[FFT_WIDTH], {(FFT_WIDTH - 1){~scaled_re[FFT_WIDTH]}}};
    end
    limited_im = scaled_im[FFT_WIDTH-1:0];
    if (scaled_im[FFT_WIDTH] != scaled_im[FFT_WIDTH-1]) begin
      limited_im = {scaled_im[FFT_WIDTH], {(FFT_WIDTH - 1){~scaled_im[FFT_WIDTH]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (active_pipe[5]) begin
      out_re <= limited_re;
      out_im <= limited_im;
    end else begin
      out_re <= '0;
      out_im <= '0;
    end
  end

endmodule
