# MBIST mode: functional clocks, memories driven by the collars
set sdc_mode mbist
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# Test logic off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir derates.sdc]
