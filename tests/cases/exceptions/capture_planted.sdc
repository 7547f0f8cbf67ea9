# Capture mode with one planted multicycle into a scan cell's D pin, which the
# exceptions check must refuse at both grades
source [file join constraints capture.sdc]

set_multicycle_path -setup 2 -to [get_pins {u_fft_dit.u_twiddle.first_negative_1$_DFF_P_/D}]
set_multicycle_path -hold 1 -to [get_pins {u_fft_dit.u_twiddle.first_negative_1$_DFF_P_/D}]
