# Capture bus nets at global route: their length against the half perimeter of
# their pins, one net at a time, for scripts/capture_tracks.py

source [file join [file dirname [info script]] load.tcl]
load_design groute
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Port nets and the nets between the two stages
set nets {}
foreach bterm [$block getBTerms] {
    if {[string match cap_* [$bterm getName]]} {
        lappend nets [$bterm getNet]
    }
}
foreach inst [$block getInsts] {
    if {![string match u_capture.* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
    }
}
if {[llength $nets] == 0} {
    error "capture-tracks: no capture bus nets"
}

foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    puts [format "capture-tracks: net %s hpwl %.2f" [$net getName] $hpwl]
    report_wire_length -net [list [$net getName]] -global_route
}
puts "capture-tracks: [llength $nets] nets"
