# Checks on the globally placed design: constraints, macros, supplies

source [file join [file dirname [info script]] load.tcl]
load_design $::env(CHECK_STAGE)
load_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# Every endpoint constrained
check_setup -verbose > $build/reports/ci_check_setup.rpt
set text [read [open $build/reports/ci_check_setup.rpt]]
if {[string trim $text] ne ""} {
    lappend failures "check_setup is not clean (see ci_check_setup.rpt)"
}

# Macros placed inside the core, upright or mirrored, and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro $name is turned ([$inst getOrient])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every supply pin on its net, and each net one whole grid
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open} {
    lappend failures "$open supply pins on no net"
}
# Cells are not on their rows before detailed placement, so the grid is judged
# with the fixed instances alone.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

foreach failure $failures {
    puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CHECK PASS: constraints, macros and supplies"
