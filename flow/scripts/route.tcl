# Detailed route and antenna check, then the clk_axi trim and hold repair on
# the extracted wires

set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
load_design groute
set ::clock_tree_built 1
load_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set out $build/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

detailed_route -output_drc $out/route_drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so this must find nothing; the
# router cures what it finds on its own.
set antennas [check_antennas -report_file $out/route_antenna.rpt]
puts "route: $antennas antenna violations"

# Extracted wires
# Each corner reads the SPEF for itself, or the fast corner's hold is off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
foreach corner $corners {
    read_spef -corner $corner $build/route.spef
}

proc axi_offsets {} {
    list [expr {[mean_clock_arrival clk_axi slow] - [mean_clock_arrival clk_core slow]}] \
        [expr {[mean_clock_arrival clk_axi fast] - [mean_clock_arrival clk_core fast]}]
}
proc worst_offset {offsets} {
    return [expr {max(abs([lindex $offsets 0]), abs([lindex $offsets 1]))}]
}

# Pin places of every cell, to find the nets that the edits touch
proc pin_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}
set before [pin_places]
global_route -start_incremental

# clk_axi trim
# The global-route stage trims the chain in whole BUFx2 cells on route
# estimates, which left clk_axi up to 9 ps off clk_core once extracted. Here
# each chain buffer in turn takes the size that brings the worse corner
# nearest, until both are within 2 ps. Resizing keeps the nets, so their
# extracted wires still hold for every trial.
set chain {}
foreach inst [$block getInsts] {
    if {[string match clk_axi_delay* [$inst getName]]} {
        lappend chain [$inst getName]
    }
}
set offsets [axi_offsets]
puts [format "route: extracted, clk_axi %+.1f ps from clk_core at SS, %+.1f ps at FF, %d buffers in its chain" \
    {*}$offsets [llength $chain]]
set resized 0
foreach name [lsort -dictionary $chain] {
    if {[worst_offset $offsets] <= 2.0} break
    set kept [[[$block findInst $name] getMaster] getName]
    set best_master $kept
    foreach master $clock_trim_buffers {
        if {$master eq $kept} continue
        replace_cell $name $master
        set trial [axi_offsets]
        if {[worst_offset $trial] < [worst_offset $offsets]} {
            set offsets $trial
            set best_master $master
        }
    }
    replace_cell $name $best_master
    if {$best_master ne $kept} {
        incr resized
        puts "route: $name from $kept to $best_master"
    }
}
set offsets [axi_offsets]
puts [format "route: %d chain buffers resized, clk_axi %+.1f ps from clk_core at SS, %+.1f ps at FF" \
    $resized {*}$offsets]

# Hold on the extracted wires
# The trim moves every crossing between the two clocks after the last hold
# repair, and the estimates of global routing read hold a few ps better than
# extraction does.
puts [format "route: before repair, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
# The layout tool's own hook mends only the ends under the margin.
if {[info exists ::env(FLOW_HOLD_HOOK)]} {
    source $::env(FLOW_HOLD_HOOK)
} else {
    repair_timing -hold -hold_margin $hold_margin
}

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are routed again
set after [pin_places]
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "route: [dict size $touched] nets routed again"
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
detailed_route -output_drc $out/route_eco_drc.rpt -verbose 1
puts "route: [check_antennas -report_file $out/route_eco_antenna.rpt] antenna violations after the edits"
puts [format "route: repaired, setup WNS %.1f ps, hold WNS %.1f ps (wires of the edited nets as extracted before)" \
    [sta::worst_slack -max] [sta::worst_slack -min]]

save_stage route
