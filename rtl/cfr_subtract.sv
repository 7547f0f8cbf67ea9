// Subtractor: delayed signal minus shaped noise, saturated to 16 bits
module cfr_subtract
  import cfr_pkg::*;
(
  input  logic                 clk,
  input  logic [15:0]          sig_i,
  input  logic [15:0]          sig_q,
  input  logic [FFT_WIDTH-1:0] noise_re,
  input  logic [FFT_WIDTH-1:0] noise_im,
  output logic [15:0]          out_i,
  output logic [15:0]          out_q
);

  localparam int DIFFERENCE_WIDTH = FFT_WIDTH + 1;

  // difference
  logic signed [DIFFERENCE_WIDTH-1:0] difference_i;
  logic signed [DIFFERENCE_WIDTH-1:0] difference_q;

  always_ff @(posedge clk) begin
    difference_i <= DIFFERENCE_WIDTH'($signed(sig_i)) - DIFFERENCE_WIDTH'($signed(noise_re));
    difference_q <= DIFFERENCE_WIDTH'($signed(sig_q)) - DIFFERENCE_WIDTH'($signed(noise_im));
  end

  // saturation
  localparam logic signed [DIFFERENCE_WIDTH-1:0] HIGH = 32767;
  localparam logic signed [DIFFERENCE_WIDTH-1:0] LOW = -32768;

  always_ff @(posedge clk) begin
    if (difference_i > HIGH) begin
      out_i <= 16'h7FFF;
    end else if (difference_i < LOW) begin
      out_i <= 16'h8000;
    end else begin
      out_i <= difference_i[15:0];
    end
    if (difference_q > HIGH) begin
      out_q <= 16'h7FFF;
    end else if (difference_q < LOW) begin
      out_q <= 16'h8000;
    end else begin
      out_q <= difference_q[15:0];
    end
  end

endmodule
