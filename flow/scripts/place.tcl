# Global placement, timing driven, with the scan flops in

source [file join [file dirname [info script]] load.tcl]
load_design scan
load_constraints
set_dont_use $dont_use

# A buffer on every port, so that no port meets logic directly
buffer_ports

# Scan bypass banks beside their macro's pins
# A region per bank, which other cells may share. Without it the mask banks
# sat 18 to 31 um away, pulled towards the weighting's read registers.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} { continue }
    set wrapper [lindex [split [$macro getName] .] 0]
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set band [expr {round($bank_band * $dbu)}]
    if {[$macro getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] + $halo}]
        set x1 [expr {$x0 + $band}]
    } else {
        set x1 [expr {[$box xMin] - $halo}]
        set x0 [expr {$x1 - $band}]
    }
    set region [odb::dbRegion_create $block bank_$wrapper]
    odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
    set group [odb::dbGroup_create $region bank_$wrapper]
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match "${wrapper}.u_bypass.bank*" [$inst getName]]} {
            $group addInst $inst
            incr flops
        }
    }
    if {$flops == 0} {
        error "place: no bank flops found for [$macro getName]"
    }
    puts [format "place: %d bank flops of %s at x = %.3f to %.3f um" $flops $wrapper [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

global_placement -timing_driven -routability_driven -density $place_density

save_stage place
