rtl/cfr_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.v
sim/cells/XOR2x1_ASAP7_75t_R.v
sim/macros/fakeram7_256x32.v
rtl/cfr_mbist_pkg.sv
rtl/cfr_mbist_collar.sv
rtl/cfr_scan_bypass.sv
rtl/cfr_scan_observe.sv
rtl/cfr_sram_mask.sv
tests/unit/cfr_sram_mask_tb.sv
