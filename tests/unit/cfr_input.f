rtl/cfr_pkg.sv
rtl/cfr_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.v
rtl/cfr_input.sv
tests/unit/cfr_control_gate_check.sv
tests/unit/cfr_input_tb.sv
