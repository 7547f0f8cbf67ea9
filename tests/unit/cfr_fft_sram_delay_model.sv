// Delay stand-in and delay line checker of the FFT unit benches

// stand-in for cfr_sram_delay: out = in, DEPTH cycles later
module cfr_fft_sram_delay_model #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 46
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= in_data;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign out_data = line[DEPTH-1];

endmodule

// Probe of one cfr_fft_delay instance. At every edge the line's output must
// equal its input DEPTH edges earlier. An addressed line holds stale words
// for DEPTH edges after a reset, so the check starts once DEPTH edges have
// passed out of reset.
module cfr_fft_delay_check #(
  parameter int    DEPTH = 1,
  parameter string NAME = "line"
) (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] in_data,
  input logic [63:0] out_data
);

  logic [63:0] history [DEPTH];
  int          running = 0;
  int          resets = 0;
  int          checked = 0;
  int          checked_after_reset = 0;
  int          changes = 0;
  int          failed = 0;

  always @(posedge clk) begin
    if (running >= DEPTH) begin
      checked++;
      if (resets > 0)
        checked_after_reset++;
      if (out_data !== history[DEPTH-1]) begin
        failed++;
        if (failed <= 5)
          $display("%s (DEPTH %0d) at %0t: out %h, input %0d edges earlier %h", NAME, DEPTH, $time,
                   out_data, DEPTH, history[DEPTH-1]);
      end
    end

    if (in_data !== history[0])
      changes++;
    for (int i = DEPTH - 1; i > 0; i--)
      history[i] = history[i-1];
    history[0] = in_data;

    if (!rst_n && running != 0)
      resets++;
    running = rst_n ? running + 1 : 0;
  end

endmodule
