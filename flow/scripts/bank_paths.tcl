# Worst setup and hold path into the scan bypass banks, one mode and one
# corner a session. In func and mbist the case value of scan_mode stops the
# banks' clock gates, so these paths have no check there. We lift that case
# value here to time them as if the banks were clocked at the functional
# periods, as the plan asks for.

set corners [list $::env(BANK_CORNER)]
source [file join [file dirname [info script]] load.tcl]
load_design final
set ::clock_tree_built 1
set mode $::env(BANK_MODE)
read_sdc $constraints/$mode.sdc
if {$mode in {func mbist}} {
    unset_case_analysis [get_ports scan_mode]
}
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set ends [get_pins -hierarchical *u_bypass.bank*/D]
if {[llength $ends] == 0} {
    error "bank-paths: no bank flop D pins"
}

set out [open $build/reports/bank_paths_${mode}_$corners.rpt w]
foreach {check delay} {setup max hold min} {
    set path [find_timing_paths -to $ends -path_delay $delay -group_path_count 1]
    if {[llength $path] == 0} {
        error "bank-paths: no $check path into the banks in $mode at $corners"
    }
    set line [format "bank-paths: %-7s %-4s %-5s %+8.1f ps at %s from %s (%d bank inputs)" $mode $corners $check \
        [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [llength $ends]]
    puts $line
    puts $out $line
}
close $out
report_checks -to $ends -path_delay min_max -fields {slew cap fanout} -digits 1 >> $build/reports/bank_paths_${mode}_$corners.rpt
