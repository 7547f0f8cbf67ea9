# Floorplan: outline, macros, pins, taps

source [file join [file dirname [info script]] load.tcl]
load_design synth

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc um2 {value} { return [expr {double($value) / $::dbu / $::dbu}] }

# Measured area
# The scan swap replaces every DFFHQN by the SDFH of the same drive, so its
# growth is known now. Port buffers, the clock tree and repair come on top as
# an allowance.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + [um2 [expr {[$twin getWidth] * [$twin getHeight]}]] - $area}]
    }
}
set logic_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_allowance)}]

# Outline
# The die is the 1.4:1 rectangle; the core sits inside it by an equal margin,
# and taps are counted with the cells at their share of a row.
set site_master [[lindex [$db getLibs] 1] findSite $site]
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
set tap [$db findMaster $tap_cell]
set tap_share [expr {[um [$tap getWidth]] / $tap_distance}]
set core_area [expr {($logic_area + $macro_area) / ($utilization - $tap_share)}]
set die_width [expr {sqrt($core_area * $aspect_ratio)}]
for {set i 0} {$i < 20} {incr i} {
    set die_height [expr {$die_width / $aspect_ratio}]
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set die_width [expr {$die_width * sqrt($core_area / ($core_width * $core_height))}]
}
set core_width [expr {ceil(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_width / $aspect_ratio - 2 * $core_margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: outline derived at %.0f%%: %.3f x %.3f um" [expr {100 * $utilization}] $die_width $die_height]

# Fixed outline
if {[info exists die_size]} {
    lassign $die_size die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set columns [expr {$core_width / $site_width}]
    set rows [expr {$core_height / $row_height}]
    if {abs($columns - round($columns)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
        error "floorplan: the core of $die_size is off the site grid ($columns sites, $rows rows)"
    }
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, allowance %.1f%%, macros %.1f um2" \
    $cell_area $scan_growth [expr {100 * $repair_allowance}] $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, planned utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100 * ($logic_area + $macro_area) / ($core_width * $core_height) + 100 * $tap_share}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set middle [expr {$die_width / 2}]
set corridor_left [expr {$middle - $corridor_width / 2}]
set corridor_right [expr {$middle + $corridor_width / 2}]

# Macros, found by master and instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one $master named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}
proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}
proc snap {value step} { return [expr {round($value / $step) * $step}] }

# Each entry: instance, x, y, orientation. The pins of every macro lie on its
# west edge, so R0 faces them west and MY faces them east.
set placements {}
proc plan_macro {inst x y orient step} {
    lappend ::placements [list $inst $x $y $orient $step]
}

# Signal memory on the west edge, pins east to the input and subtractor
set sig0 [find_macro fakeram_256x64 *u_sig0*]
set sig1 [find_macro fakeram_256x64 *u_sig1*]
lassign [macro_size $sig0] width height
plan_macro $sig0 $core_left [expr {$core_top - $height}] MY 1
plan_macro $sig1 $core_left $core_bottom MY 1

# FFT delay lines: forward against the north edge, inverse against the south
# edge, the 32 stage just east of the corridor and the 64 and 128 stages
# stepping west from it, a tenth of the core apart for their butterflies. The
# forward FFT runs east, so its macros face west towards their inputs; the
# inverse runs west and faces east.
set stage_gap [expr {max($macro_spacing, 0.1 * $core_width)}]
set x [expr {$corridor_left - $macro_halo}]
foreach depth {64 128 32} {
    set master [expr {$depth == 32 ? "fakeregfile_32x46" : "fakeregfile_${depth}x64"}]
    set fwd [find_macro $master *u_fwd_delay$depth*]
    set inv [find_macro $master *u_inv_delay$depth*]
    lassign [macro_size $fwd] width height
    if {$depth == 32} {
        set x [expr {$corridor_right + $macro_halo}]
    } else {
        set x [expr {$x - $width}]
    }
    set step [expr {$depth == 32 ? 1 : -1}]
    plan_macro $fwd $x [expr {$core_top - $height}] R0 $step
    plan_macro $inv $x $core_bottom MY $step
    set x [expr {$x - $stage_gap}]
}

# Masks on the east edge beside the weighting, pins west
set mask0 [find_macro fakeram7_256x32 *u_mask0*]
set mask1 [find_macro fakeram7_256x32 *u_mask1*]
lassign [macro_size $mask0] width height
plan_macro $mask0 [expr {$core_right - $width}] [expr {$core_top - $height}] R0 -1
plan_macro $mask1 [expr {$core_right - $width}] $core_bottom R0 -1

# Macro pins on tracks
# The pins are 24 nm squares on one edge, 24 nm from the macro's own M4 rails.
# The router reached them either along their M4 track from outside, which is
# clean, or by a V4 via on the pin where an M5 track crossed it, with a 50 nm
# M4 patch for minimum area that it sometimes turned into the macro's rails.
# Which of the two it took depended on where the M5 tracks fell, so on the
# outline: run 08 left about 480 violations at one register file, and a grown
# outline in run 10 about 630 at two. So each macro stands on the site grid
# with every pin's middle on a track of its layer, and M5 is blocked over the
# pin column, which leaves the router the M4 access alone whatever the outline.
set tech [$db getTech]
proc track_grid {layer axis} {
    set grid [$::block findTrackGrid $layer]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
proc on_track {grid value} {
    lassign $grid origin step
    return [expr {($value - $origin) % $step == 0}]
}
proc pin_boxes {inst} {
    set boxes {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} { continue }
        set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set box [$iterm getBBox]
        lappend boxes [list [$geometry getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}
proc pins_on_track {inst} {
    foreach pin [pin_boxes $inst] {
        lassign $pin layer x0 y0 x1 y1
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set fits [on_track [track_grid $layer y] [expr {($y0 + $y1) / 2}]]
        } else {
            set fits [on_track [track_grid $layer x] [expr {($x0 + $x1) / 2}]]
        }
        if {!$fits} { return 0 }
    }
    return 1
}

# Placement on the site grid and the pins' tracks, checked for spacing and the
# corridor
set boxes {}
foreach entry $placements {
    lassign $entry inst x y orient step
    lassign [macro_size $inst] width height
    set x [snap $x $site_width]
    if {$x + $width > $core_right} { set x [expr {$x - $site_width}] }
    if {$x < $core_left} { set x [expr {$x + $site_width}] }
    set top [expr {$y > $core_bottom}]
    if {$top} {
        set y [expr {$core_top - $height}]
    }
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    set placed 0
    for {set try 0} {$try < 4 && !$placed} {incr try} {
        set try_x [expr {$x + $step * $try * $site_width}]
        set dbu_x [expr {round($try_x * $dbu)}]
        set dbu_y [expr {round($y * $dbu)}]
        $inst setLocation $dbu_x $dbu_y
        # the first pin's track sets the height
        lassign [lindex [pin_boxes $inst] 0] layer x0 y0 x1 y1
        lassign [track_grid $layer y] origin pitch
        set centre [expr {($y0 + $y1) / 2}]
        set offset [expr {($centre - $origin) % $pitch}]
        set dbu_y [expr {$top ? $dbu_y - $offset : $dbu_y + ($offset == 0 ? 0 : $pitch - $offset)}]
        $inst setLocation $dbu_x $dbu_y
        set box [$inst getBBox]
        if {[um [$box xMin]] < $core_left - 1e-6 || [um [$box xMax]] > $core_right + 1e-6 ||
            [um [$box yMin]] < $core_bottom - 1e-6 || [um [$box yMax]] > $core_top + 1e-6} {
            continue
        }
        set placed [pins_on_track $inst]
    }
    if {!$placed} {
        error "floorplan: no place near [format %.3f $x] um puts the pins of [$inst getName] on their tracks"
    }

    # M5 over the pin column
    set column_left 1e12
    set column_right -1e12
    foreach pin [pin_boxes $inst] {
        set column_left [expr {min($column_left, [lindex $pin 1])}]
        set column_right [expr {max($column_right, [lindex $pin 3])}]
    }
    set reach [expr {2 * [lindex [track_grid [$tech findLayer M5] x] 1]}]
    set box [$inst getBBox]
    odb::dbObstruction_create $block [$tech findLayer M5] [expr {$column_left - $reach}] [$box yMin] \
        [expr {$column_right + $reach}] [$box yMax]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[lindex $box 2] > $corridor_left && [lindex $box 0] < $corridor_right} {
        error "floorplan: [$inst getName] enters the capture corridor"
    }
    foreach {other other_box} $boxes {
        lassign $box x0 y0 x1 y1
        lassign $other_box u0 v0 u1 v1
        set gap_x [expr {max($u0 - $x1, $x0 - $u1)}]
        set gap_y [expr {max($v0 - $y1, $y0 - $v1)}]
        if {max($gap_x, $gap_y) < $macro_spacing} {
            error "floorplan: [$inst getName] and $other are closer than $macro_spacing um"
        }
    }
    lappend boxes [$inst getName] $box
    puts [format "floorplan: %-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] {*}[lrange $box 0 1] $orient]
}

# Routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Pins
# Every signal pin keeps the edge, layer and order of release 1.x, read from
# flow/pins.tsv. Each edge's pins move together by the half growth of the
# outline, rounded to a common multiple of the pitches of its two pin layers,
# so that every pin stays on its tracks and the spacing of its neighbours.
proc common_pitch {layers axis} {
    set pitch 1
    foreach name $layers {
        set step [lindex [track_grid [$::tech findLayer $name] $axis] 1]
        set a $pitch
        set b $step
        while {$b != 0} { lassign [list $b [expr {$a % $b}]] a b }
        set pitch [expr {$pitch * $step / $a}]
    }
    return $pitch
}
set pin_table [open [file join $flow_dir pins.tsv]]
set pin_rows {}
while {[gets $pin_table line] >= 0} {
    if {[regexp {^# die ([0-9.]+) ([0-9.]+)} $line -> old_width old_height]} { continue }
    if {[string match "#*" $line] || [string trim $line] eq ""} { continue }
    lappend pin_rows $line
}
close $pin_table
set layers_of {west {M4 M6} east {M4 M6} south {M5 M7} north {M5 M7}}
set die_box [$block getDieArea]
set shifts {}
foreach edge {west east south north} {
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set old [expr {round(($edge in {west east} ? $old_height : $old_width) * $dbu)}]
    set new [expr {$edge in {west east} ? [$die_box dy] : [$die_box dx]}]
    set pitch [common_pitch [dict get $layers_of $edge] $axis]
    dict set shifts $edge [expr {round(($new - $old) / 2.0 / $pitch) * $pitch}]
}
set placed_pins 0
foreach line $pin_rows {
    lassign $line edge along name layer_name inset x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: pin $name of the pin table is not a port"
    }
    set along [expr {round($along * $dbu) + [dict get $shifts $edge]}]
    set inset [expr {round($inset * $dbu)}]
    switch $edge {
        west  { set x $inset; set y $along }
        east  { set x [expr {[$die_box xMax] - $inset}]; set y $along }
        south { set x $along; set y $inset }
        north { set x $along; set y [expr {[$die_box yMax] - $inset}] }
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + round($x0 * $dbu)}] [expr {$y + round($y0 * $dbu)}] \
        [expr {$x + round($x1 * $dbu)}] [expr {$y + round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr placed_pins
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] is not in the pin table"
    }
}
puts [format "floorplan: %d pins placed as release 1.x, moved by %s" $placed_pins \
    [join [lmap {edge shift} $shifts {format "%s %.3f um" $edge [expr {double($shift) / $dbu}]}] ", "]]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows whose every site lies within reach of a tap; a piece beside a macro
# that lost its taps is removed so that no cell can land there.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y [um $x]
    }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set xs [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    set inside {}
    foreach tx $xs {
        if {$tx >= $left && $tx <= $right} { lappend inside $tx }
    }
    set far 0
    for {set x $left} {$x <= $right} {set x [expr {$x + 1.0}]} {
        set near 1e9
        foreach tx $inside { set near [expr {min($near, abs($tx - $x))}] }
        if {$near > $tap_reach} { set far 1; break }
    }
    if {$far} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: [llength [$block getRows]] rows, $removed removed for want of a tap"

save_stage floorplan
