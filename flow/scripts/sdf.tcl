# Delays and timing checks of the routed layout at one corner, for the
# delay-annotated gate-level runs

# One corner a session, since with both corners loaded the file can mix the
# values of the two.
set corners [list $::env(SDF_CORNER)]
source [file join [file dirname [info script]] load.tcl]
if {[info exists ::env(SDF_THREADS)]} {
    set_thread_count $::env(SDF_THREADS)
}
load_design final
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# The final stage writes one SPEF, which serves both corners
read_spef $build/final.spef

# Arcs that the constraints leave untimed still get values, since the
# simulation runs every mode.
write_sdf -digits 3 -compute_unused_arcs $build/final_$corners.sdf
puts "sdf: wrote $build/final_$corners.sdf"
