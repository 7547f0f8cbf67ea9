# Scan shift mode: clk_core and clk_axi at 10 ns from the tester
set sdc_mode shift
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# Scan mode
# scan_en is timed as a port at the shift clock rather than held at 1, so both
# the shift paths and the turn from shift to capture are checked here.
set_case_analysis 1 [get_ports scan_mode]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir derates.sdc]
