rtl/cfr_pkg.sv
rtl/cfr_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.v
rtl/cfr_input.sv
rtl/cfr_iteration.sv
rtl/cfr_output.sv
tests/unit/cfr_control_clock_gate.sv
tests/unit/cfr_control_sram.sv
tests/unit/cfr_control_engine.sv
tests/unit/cfr_control_gate_check.sv
tests/unit/cfr_control_tb.sv
