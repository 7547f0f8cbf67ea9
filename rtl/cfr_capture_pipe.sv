// Capture bus feed-through, two clk_core stages north to south
module cfr_capture_pipe (
  input  logic         clk,
  input  logic [191:0] cap_in,
  output logic [191:0] cap_out
);

  logic [191:0] cap_stage;

  always_ff @(posedge clk) begin
    cap_stage <= cap_in;
    cap_out <= cap_stage;
  end

endmodule
