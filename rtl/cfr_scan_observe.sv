// Observe word of a scan bypass bank. The first bits are the write data XORed
// with the macro's control pins in kit cells, which synthesis keeps, so each
// bank flop reads the very net that drives its macro pin and the pin's driver
// is seen by scan.
module cfr_scan_observe #(
  parameter int WIDTH = 64,
  parameter int CONTROLS = 10
) (
  input  logic [WIDTH-1:0]    data,
  input  logic [CONTROLS-1:0] control,
  output logic [WIDTH-1:0]    observe
);

  for (genvar bit_index = 0; bit_index < CONTROLS; bit_index++) begin : g_xor
    XOR2x1_ASAP7_75t_R u_xor (
      .A(data[bit_index]),
      .B(control[bit_index]),
      .Y(observe[bit_index])
    );
  end

  assign observe[WIDTH-1:CONTROLS] = data[WIDTH-1:CONTROLS];

endmodule
