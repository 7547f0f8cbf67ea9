# Spare cells for metal-only changes, in clusters beside the placed logic

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Placed logic
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $logic] == 0} {
    error "spares: no placed logic to put the spares beside"
}

# Shares
# Bands of equal cell count from south to north, each cut into columns of
# equal count, so dense logic gets clusters close together. A cluster goes to
# the logic cell nearest the middle of its share, which is never inside a
# macro or its halo.
set anchors {}
set logic [lsort -integer -index 1 $logic]
set total [llength $logic]
for {set band 0} {$band < $spare_bands} {incr band} {
    set strip [lrange $logic [expr {$band * $total / $spare_bands}] [expr {($band + 1) * $total / $spare_bands - 1}]]
    set strip [lsort -integer -index 0 $strip]
    set size [llength $strip]
    for {set column 0} {$column < $spare_columns} {incr column} {
        set share [lrange $strip [expr {$column * $size / $spare_columns}] [expr {($column + 1) * $size / $spare_columns - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach cell $share {
            lassign $cell x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set middle_x [expr {$sum_x / [llength $share]}]
        set middle_y [expr {$sum_y / [llength $share]}]
        set nearest ""
        set best 1e30
        foreach cell $share {
            lassign $cell x y
            set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $cell
            }
        }
        lappend anchors [list {*}$nearest [llength $share]]
    }
}

# Clusters
# One tie cell per cluster holds every input low but the flop's clock. The
# flop is clocked from the start, so the tree takes it as a sink and timing
# finds no unclocked register, and an ECO that uses it rewires only D. Scan
# enable and scan input stay low, since it is on no chain. Each cluster starts
# as a two-row strip around its anchor, and detailed placement then finds it
# legal sites.
set tie_master [$db findMaster $spare_tie]
set clock_port [$block findBTerm $spare_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: no net on the clock port $spare_clock"
}
set clock_net [$clock_port getNet]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set counts [dict create]
set number 0
foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y served
    set tag [format "%s%02d" $spare_prefix $number]
    set tie [odb::dbInst_create $block $tie_master ${tag}_tie]
    set low [odb::dbNet_create $block ${tag}_low]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $low
        }
    }
    set members [list $tie]
    foreach {master_name copies} $spare_cluster {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        regexp {^([A-Z0-9]+?)x} $master_name -> kind
        for {set k 0} {$k < $copies} {incr k} {
            set inst [odb::dbInst_create $block $master ${tag}_[string tolower $kind]_$k]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            lappend members $inst
            dict incr counts $master_name
        }
    }
    dict incr counts $spare_tie

    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$anchor_x - $width / 4}]
    set start $x
    set y [expr {$anchor_y - $row_height / 2}]
    foreach inst $members {
        if {$x - $start > $width / 2} {
            set x $start
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    puts [format "spares: %s at %.1f %.1f um, %d cells, beside %d logic cells" $tag \
        [expr {double($anchor_x) / $dbu}] [expr {double($anchor_y) / $dbu}] [llength $members] $served]
    incr number
}

# Kept from repair, resizing and removal
set_dont_touch [get_cells ${spare_prefix}*]
set_dont_touch [get_nets ${spare_prefix}*]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set spare_total 0
dict for {master count} $counts {
    puts "spares: $count $master"
    incr spare_total $count
}
puts "spares: $spare_total cells in $number clusters, [format %.2f [expr {100.0 * $spare_total / $total}]]% of the placed logic"
