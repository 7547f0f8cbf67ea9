// Next-state check of one register group behind a clock gate
module cfr_control_gate_check #(
  parameter string NAME = "group",
  parameter int    WIDTH = 1
) (
  input  logic             clk,
  input  logic             check_clk,
  input  logic             check_on,
  input  logic             clear,
  input  logic             load,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] next,
  input  logic [WIDTH-1:0] value,
  input  logic             gate_clk,
  input  logic             gated_clk,
  input  logic             frozen,
  input  logic             resumed,
  output int               errors,
  output int               loads,
  output int               holds,
  output int               clears,
  output int               scan_loads,
  output int               deferred
);

  logic [WIDTH-1:0] expected;
  logic             due = 1'b0;

  initial begin
    errors = 0;
    loads = 0;
    holds = 0;
    clears = 0;
    scan_loads = 0;
    deferred = 0;
  end

  // expected value after each edge of the ungated clock
  always @(posedge clk) begin
    due <= 1'b1;
    if (clear) begin
      expected <= '0;
      if (value !== '0)
        clears++;
    end else if (load || scan_en) begin
      expected <= next;
      if (next !== value && !$isunknown(next))
        loads++;
      if (!load && scan_en && next !== value)
        scan_loads++;
      if (load && resumed)
        deferred++;
    end else begin
      expected <= value;
      if (next !== value && !$isunknown(next))
        holds++;
    end
  end

  // compare in the middle of every core cycle, stalled ones included
  always @(negedge check_clk) begin
    if (!check_on)
      due <= 1'b0;
    else if (due && value !== expected) begin
      $error("%s is %h, expected %h", NAME, value, expected);
      errors++;
    end
  end

  // no pulse at the gate or after it while the engine clock is stopped
  always @(posedge gated_clk) begin
    if (frozen) begin
      $error("%s clocked while the engine is stalled", NAME);
      errors++;
    end
  end

  always @(posedge gate_clk) begin
    if (frozen) begin
      $error("gate of %s runs on a clock that a stall does not stop", NAME);
      errors++;
    end
  end

endmodule
