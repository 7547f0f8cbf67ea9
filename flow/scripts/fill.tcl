# Fill cells in every gap of the rows

source [file join [file dirname [info script]] load.tcl]
load_design route

filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

save_stage fill
