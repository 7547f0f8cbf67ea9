# Timing views for the top: functional mode, ports without a driving cell
set sdc_mode model
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# Test logic off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir derates.sdc]
