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
set misses [dict create]
set period [get_property [get_clocks clk_core] period]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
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

    # Size of the miss by the unit at the end, bypass banks apart
    set end_unit [unit_of $to]
    if {[string match *.u_bypass.bank* $to]} { append end_unit " banks" }
    if {![dict exists $misses $end_unit]} {
        dict set misses $end_unit [list $slack 0 0 0]
    }
    lassign [dict get $misses $end_unit] worst large middle small
    set share [expr {-$slack / $period}]
    if {$share > 0.10} {
        incr large
    } elseif {$share > 0.05} {
        incr middle
    } else {
        incr small
    }
    dict set misses $end_unit [list [expr {min($worst, $slack)}] $large $middle $small]
}
set file [open $out/${stage}_${mode}_units.rpt w]
puts $file [format "%-44s %6s %9s  %s" "from unit -> to unit" ends "worst ps" "worst path"]
puts $file [format "(slack in ps from the timer, %s mode, %s stage)" $mode $stage]
dict for {key value} $units {
    lassign $value count worst first last
    puts $file [format "%-44s %6d %9.1f  %s -> %s" $key $count $worst $first $last]
}
close $file

set file [open $out/${stage}_${mode}_misses.rpt w]
puts $file [format "%-28s %6s %9s %9s %9s %9s" "end unit" ends "worst ps" ">10%" "5-10%" "<5%"]
puts $file [format "(failing endpoints by the size of the miss against the %.1f ps period, %s mode, %s stage)" $period $mode $stage]
dict for {key value} $misses {
    lassign $value worst large middle small
    puts $file [format "%-28s %6d %9.1f %9d %9d %9d" $key [expr {$large + $middle + $small}] $worst $large $middle $small]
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
