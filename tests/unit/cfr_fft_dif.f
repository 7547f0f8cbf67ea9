rtl/cfr_pkg.sv
rtl/cfr_fft_twiddle_rom.sv
rtl/cfr_fft_twiddle.sv
rtl/cfr_fft_w16.sv
rtl/cfr_fft_butterfly.sv
rtl/cfr_fft_delay.sv
rtl/cfr_fft_clamp.sv
rtl/cfr_fft_dif.sv
tests/unit/cfr_fft_sram_delay_model.sv
tests/unit/cfr_fft_dif_tb.sv
