rtl/cfr_pkg.sv
rtl/cfr_fft_twiddle_rom.sv
rtl/cfr_fft_twiddle.sv
rtl/cfr_fft_w16.sv
rtl/cfr_fft_butterfly.sv
rtl/cfr_clock_gate.sv
sim/cells/ICGx1_ASAP7_75t_R.v
rtl/cfr_fft_delay.sv
rtl/cfr_fft_clamp.sv
rtl/cfr_fft_dif.sv
tests/unit/cfr_fft_sram_delay_model.sv
tests/unit/cfr_fft_dif_tb.sv
