// TAP driver: tck is idle low between accesses, TMS and TDI change while it
// is low, and TDO is sampled just before the rising edge.

  localparam int TCK_HALF_PS = 10000;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_PS);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF_PS);
    tck = 1'b0;
  endtask

  task automatic tap_steps(input logic [15:0] tms_values, input int count);
    logic unused;
    for (int i = 0; i < count; i++)
      tap_step(tms_values[i], 1'b0, unused);
  endtask

  // From Shift-IR or Shift-DR: count bits, least significant first, then
  // Exit1, Update and Run-Test/Idle
  task automatic tap_shift(input logic [31:0] value, input int count, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1, value[i], bit_out);
      captured[i] = bit_out;
    end
    tap_steps(16'b01, 2);
  endtask

  // From Run-Test/Idle
  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [31:0] shifted;
    tap_steps(16'b0011, 4);
    tap_shift(32'(instruction), 4, shifted);
    captured = shifted[3:0];
  endtask

  task automatic tap_dr(input logic [31:0] value, input int count, output logic [31:0] captured);
    tap_steps(16'b001, 3);
    tap_shift(value, count, captured);
  endtask
