rtl/cfr_sync.sv
rtl/cfr_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.v
sim/cells/XOR2x1_ASAP7_75t_R.v
sim/macros/fakeram_256x64.v
sim/macros/fakeram7_256x32.v
sim/macros/fakeregfile_128x64.v
sim/macros/fakeregfile_64x64.v
sim/macros/fakeregfile_32x46.v
rtl/cfr_mbist_pkg.sv
rtl/cfr_mbist_collar.sv
rtl/cfr_scan_bypass.sv
rtl/cfr_scan_observe.sv
rtl/cfr_sram_sig.sv
rtl/cfr_sram_mask.sv
rtl/cfr_sram_delay.sv
rtl/cfr_mbist.sv
tests/unit/cfr_mbist_memories.sv
tests/unit/cfr_mbist_tb.sv
