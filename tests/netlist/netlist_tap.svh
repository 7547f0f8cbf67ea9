// TAP driver: tck is idle low between accesses, TMS and TDI change while it
// is low, and TDO is sampled just before the rising edge.

  int tck_half_ps = 10000;
  time tck_rise_time = 0;
  int tdo_errors = 0;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(tck_half_ps);
    tdo_value = tdo;
    tck = 1'b1;
    tck_rise_time = $time;
    #(tck_half_ps);
    tck = 1'b0;
  endtask

  task automatic tap_steps(input logic [15:0] tms_values, input int count);
    logic unused;
    for (int i = 0; i < count; i++)
      tap_step(tms_values[i], 1'b0, unused);
  endtask

  // tck running in Run-Test/Idle
  task automatic tap_idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++)
      tap_step(1'b0, 1'b0, unused);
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

  task automatic tap_dr(input logic [31:0] value, input int count, output logic [31:0] captured);
    tap_steps(16'b001, 3);
    tap_shift(value, count, captured);
  endtask

  // One step of a test program description: a character per tck cycle, in
  // time order, and x where TDO is not compared
  task automatic tap_vector(input string tms_values, input string tdi_values, input string tdo_values,
                            input string name, output logic [63:0] seen);
    logic bit_out;
    seen = '0;
    for (int i = 0; i < tms_values.len(); i++) begin
      tap_step(tms_values[i] == "1", tdi_values[i] == "1", bit_out);
      seen[i] = bit_out;
      if (tdo_values[i] != "x" && bit_out !== (tdo_values[i] == "1")) begin
        tdo_errors++;
        $error("%s: tdo is %b in cycle %0d, expected %s", name, bit_out, i, tdo_values.substr(i, i));
      end
    end
  endtask
