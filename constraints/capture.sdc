# Scan capture mode: functional clocks, launch on capture
set sdc_mode capture
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir clocks.sdc]

# Scan mode, capture cycle
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir ports.sdc]
source [file join $sdc_dir derates.sdc]
