rtl/cfr_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.v
rtl/cfr_axi_regs.sv
rtl/cfr_mask_port.sv
rtl/cfr_capture_pipe.sv
tests/unit/cfr_axi_regs_mask_model.sv
tests/unit/cfr_axi_regs_tb.sv
