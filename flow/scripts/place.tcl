# Global placement, timing driven, with the scan flops in

source [file join [file dirname [info script]] load.tcl]
load_design scan
load_constraints
set_dont_use $dont_use

# A buffer on every port, so that no port meets logic directly
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density

save_stage place
