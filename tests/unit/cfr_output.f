rtl/cfr_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.v
rtl/cfr_output.sv
tests/unit/cfr_control_gate_check.sv
tests/unit/cfr_output_tb.sv
