# Electrical repair and detailed placement

source [file join [file dirname [info script]] load.tcl]
load_design stitch
load_constraints
set_dont_use $dont_use
source [file join [file dirname [info script]] spares.tcl]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

save_stage dplace

# Netlist for simulation and the equivalence check
write_verilog $build/dplace.v
