// Behavioural latch-based clock gate for the control bench
module cfr_control_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable;
  end

  assign gated_clk = clk & enable_latched;

endmodule
