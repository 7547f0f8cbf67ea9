rtl/cfr_pkg.sv
rtl/cfr_input.sv
rtl/cfr_iteration.sv
rtl/cfr_output.sv
tests/unit/cfr_control_clock_gate.sv
tests/unit/cfr_control_sram.sv
tests/unit/cfr_control_engine.sv
tests/unit/cfr_control_tb.sv
