# Hand-off views of the final layout, one a session: a Liberty model for each
# corner (with several corners loaded, the fast model takes the slow
# clock-to-output), the abstract, and the functional constraints

set view $::env(VIEW)
set corners [expr {$view in {slow fast} ? [list $view] : {slow}}]
source [file join [file dirname [info script]] load.tcl]
load_design final
set ::clock_tree_built 1

set views $build/views
file mkdir $views
switch $view {
    slow -
    fast {
        read_sdc $constraints/model.sdc
        read_spef $build/final.spef
        write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
    }
    constraints {
        read_sdc $constraints/func.sdc
        read_spef $build/final.spef
        write_sdc -map_hpins $views/$design.sdc
    }
}
