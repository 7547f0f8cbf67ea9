# Placed timing in one mode, with figures for the run table

source [file join [file dirname [info script]] load.tcl]
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
load_design $stage
read_sdc $constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $build/reports
file mkdir $out

# Slack
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 40 -format end > $out/${stage}_${mode}_setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/${stage}_${mode}_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out/${stage}_${mode}_hold_ends.rpt
check_setup -verbose > $out/${stage}_${mode}_check_setup.rpt

# Worst paths by unit: the top-level instance at each end
proc unit_of {name} {
    set name [lindex [split $name /] 0]
    return [expr {[string first . $name] < 0 ? "(top)" : [lindex [split $name .] 0]}]
}
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= 0} break
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set key "[unit_of $from] -> [unit_of $to]"
    if {![dict exists $units $key]} {
        dict set units $key [list 0 $slack $from $to]
    }
    lassign [dict get $units $key] count worst first last
    dict set units $key [list [incr count] $worst $first $last]
}
set file [open $out/${stage}_${mode}_units.rpt w]
puts $file [format "%-44s %6s %9s  %s" "from unit -> to unit" ends "worst ps" "worst path"]
puts $file [format "(slack in ps from the timer, %s mode, %s stage)" $mode $stage]
dict for {key value} $units {
    lassign $value count worst first last
    puts $file [format "%-44s %6d %9.1f  %s -> %s" $key $count $worst $first $last]
}
close $file

# Cells, area, threshold shares
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set file [open $out/${stage}_${mode}_summary.rpt w]
puts $file [format "stage %s, mode %s" $stage $mode]
puts $file [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $wns $tns $hold]
puts $file [format "cells %d (SLVT %.1f%%), cell area %.1f um2, macro area %.1f um2" $cells [expr {100.0 * $slvt / $cells}] $cell_area $macro_area]
puts $file [format "die %.3f x %.3f um, utilization %.1f%%" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $file
puts [read [open $out/${stage}_${mode}_summary.rpt]]
