# Hand-off views of the final layout, one a session: a Liberty model for each
# corner (with several corners loaded, the fast model takes the slow
# clock-to-output), the abstract, and the constraints for integration, one
# file a speed grade

set view $::env(VIEW)
set corners [expr {$view in {slow fast} ? [list $view] : {slow}}]
source [file join [file dirname [info script]] load.tcl]
load_design final

set views $::env(VIEWS_RAW)
file mkdir $views
switch $view {
    slow -
    fast {
        set ::clock_tree_built 1
        read_sdc $constraints/model.sdc
        read_spef $build/final.spef
        write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
    }
    constraints -
    constraints_1250 {
        # We write the functional SDC back out rather than hand over clocks.sdc
        # and ports.sdc, which need the sign-off helper, the mode variables and
        # the routed clock tree. With the tree flag left unset the port budgets
        # count from the clock at the port, so the file names ports and clocks
        # alone and a SoC team can read it with any timer.
        read_sdc $constraints/func.sdc
        write_sdc $views/[file tail $::env(VIEW_FILE)]
    }
}
