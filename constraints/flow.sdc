# Layout: functional clocks with scan_en free
set sdc_mode flow
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# Functional and capture modes together
# scan_en is left free, so the shift paths into SI pins are timed and get hold
# repair at the functional period; the sign-off modes hold it by case analysis
# or time it at the shift period. scan_mode is left free as well, so repair
# sees the capture paths through the memory bypass banks beside the functional
# ones.

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir derates.sdc]

# scan_en only changes between shift and capture, which are 10 ns apart, so its
# setup gets ten periods while hold stays on the launch edge. Both counts are
# in the capturing clock's periods (-end), or the hold check at the clk_axi
# registers would move by core periods and ask for 8 ns of delay.
set_multicycle_path -setup -end 10 -from [get_ports scan_en]
set_multicycle_path -hold -end 9 -from [get_ports scan_en]

# scan_mode is set by the tester before the clocks of a mode start and never
# changes within it (each sign-off mode holds it by case analysis), so its
# paths get ten periods for setup, which keeps their endpoints constrained,
# and no hold check, which would only pad a static net.
set_multicycle_path -setup -end 10 -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]
