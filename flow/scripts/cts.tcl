# Clock trees, then setup and hold repair on propagated clocks at both corners

set corners {slow fast}
# A trial of tree settings also loads the typical corner for its clock power
set trial [info exists ::env(CTS_TRIAL_ARGS)]
if {$trial} {
    set corners {slow fast typical}
}
source [file join [file dirname [info script]] load.tcl]
load_design dplace
load_constraints
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock wires
# The platform estimates every clock wire at the average of all layers
# (51 ohm/um); the tree runs on M5, at 19 ohm/um.
set_wire_rc -clock -layer $clock_layer

# SRAM clock pins off the tree
# The tree builder gives macros a branch of their own, clocked well ahead of
# the registers around them, so their clock pins are taken off now and hung on
# the register tree once it stands.
set clock_ports {clk_core clk_axi tck}
set macro_clocks {}
foreach port $clock_ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_clocks [list $iterm $port]
        }
    }
}
foreach entry $macro_clocks {
    [lindex $entry 0] disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins off the tree"

# Clock gates to the centre of their registers
# The placer sees a gate's output as one more high-fanout net, so a gate can
# sit well off its registers and drag its subtree's first wire across them.
# Each gate that drives its registers straight moves to the mean location of
# its sinks, and the legalizer then finds it a site. A gate with a tree of its
# own (the engine gate) stays where placement put it, near its tree's root:
# centred, it added 15 ps of insertion delay in a trial on release 3.0.
proc gate_sinks {inst} {
    set sinks {}
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [$iterm getInst]
        }
    }
    return $sinks
}
proc gate_offsets {label} {
    set count 0
    set total 0.0
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set sinks [gate_sinks $inst]
        if {[llength $sinks] == 0 || [llength $sinks] > $::clock_gate_centre_max} continue
        set sx 0.0
        set sy 0.0
        foreach sink $sinks {
            lassign [$sink getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        lassign [$inst getLocation] x y
        set dx [expr {$sx / [llength $sinks] - $x}]
        set dy [expr {$sy / [llength $sinks] - $y}]
        set distance [expr {(abs($dx) + abs($dy)) / [[ord::get_db_block] getDefUnits]}]
        set total [expr {$total + $distance}]
        set worst [expr {max($worst, $distance)}]
        incr count
        if {$label eq "before"} {
            $inst setLocation [expr {int($x + $dx)}] [expr {int($y + $dy)}]
        }
    }
    puts [format "cts: %d clock gates %s centring, mean %.1f um, worst %.1f um from their sinks' centre" \
        $count $label [expr {$count ? $total / $count : 0.0}] $worst]
}
gate_offsets before
detailed_placement
gate_offsets after

# Small gates as leaf drivers
# A gate that the tree builder buffers below adds its own delay and a leaf
# level to its registers, and the builder then delays every other register to
# match: with 92 such gates, many behind the engine gate, insertion rose from
# 261 to 325 ps at SS. A gate with few enough registers is sized to drive them
# itself and left out of the tree (skip_nets); once the tree stands, it moves
# from the leaf net it landed on up to that leaf buffer's input, where its own
# delay stands in for the leaf buffer's.
set direct_max [expr {$trial && [info exists ::env(CTS_TRIAL_GATES)] ? $::env(CTS_TRIAL_GATES) : $clock_gate_direct_max}]
set db [ord::get_db]
set direct_gates {}
set direct_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [llength [gate_sinks $inst]]
    if {$sinks == 0 || $sinks > $direct_max} continue
    foreach {limit size} $clock_gate_sizes {
        if {$sinks <= $limit} break
    }
    $inst swapMaster [$db findMaster $size]
    lappend direct_gates $inst
    lappend direct_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "cts: [llength $direct_gates] clock gates drive their registers straight"
if {[llength $direct_nets] > 0} {
    set_cts_config -skip_nets $direct_nets
}

# Trees
set tree_args [expr {$trial ? $::env(CTS_TRIAL_ARGS) : $clock_tree_args}]
puts "cts: tree settings {$tree_args}"
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -no_inverters {*}$tree_args

# Direct gates up one level
set lifted 0
foreach inst $direct_gates {
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set feed [[$leaf findITerm A] getNet]
    $pin disconnect
    $pin connect $feed
    incr lifted
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
    }
}
puts "cts: $lifted direct clock gates moved up to their leaf buffer's input"

# Register leaves of each clock
# A leaf qualifies if only buffers stand between it and the port, so that no
# macro lands behind a clock gate.
proc ungated_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL|ICG)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks == 0} continue
    set root [ungated_root $net]
    if {$root ne ""} {
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $root $x $y]
    }
}

# Each macro clock pin gets a leaf buffer of its own, fed from the net that
# feeds the nearest register leaf, so it is clocked with the registers and its
# pin load stays off their leaf (hung straight on a leaf, the macros took the
# slew at its registers to 165 ps). The buffer stands beside that leaf buffer
# and drives the wire to the macro itself. Placed at the macro pin, it put up
# to 65 um of wire on the feed net, which made every leaf under that net up to
# 30 ps late; those leaves clock the macros' read registers, and the worst
# path of release 4.0 at 800 ps started there.
foreach entry $macro_clocks {
    lassign $entry iterm port
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net root x y
        if {$root ne $port} continue
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
            set best_x $x
            set best_y $y
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of $port for $name"
    }
    set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    $iterm connect $feed
    insert_buffer -buffer_cell $clock_macro_buffer -load_pins [get_pins $name] \
        -location [list [expr {double($best_x) / $dbu}] [expr {double($best_y) / $dbu}]] \
        -buffer_name clk_macro -net_name clk_macro
    puts [format "cts: %s on %s through its own buffer, %.1f um from the nearest leaf" $name \
        [$feed getName] [expr {double($best_distance) / $dbu}]]
}

# Timing on the built trees
# The flow constraints are read again now that the tree stands, so that the
# port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

proc report_latencies {label} {
    foreach corner $::corners {
        foreach clock $::clock_ports {
            puts [format "cts: %s, %s corner, %s mean arrival %.1f ps" $label $corner $clock [mean_clock_arrival $clock $corner]]
        }
    }
}
report_latencies tree

# clk_axi level with clk_core
# The AXI clock is divided from the core clock outside the block, so their
# edges meet at the ports; its tree of 146 registers is far shorter than the
# core's, and a chain of buffers at its root brings its registers level.
set axi_port [$block findBTerm clk_axi]
set axi_net [$axi_port getNet]
set axi_box [$axi_port getBBox]
set axi_location [list [expr {double([$axi_box xMin]) / $dbu}] [expr {double([$axi_box yMax]) / $dbu + 1.0}]]
set core_arrival [mean_clock_arrival clk_core slow]
set axi_arrival [mean_clock_arrival clk_axi slow]
set added 0
while {$axi_arrival < $core_arrival && $added < 40} {
    set step_before $axi_arrival
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -net $axi_net \
        -location $axi_location -buffer_name clk_axi_delay -net_name clk_axi_delay]
    estimate_parasitics -placement
    set axi_arrival [mean_clock_arrival clk_axi slow]
    incr added
    # Stop on the side nearer the target
    if {$axi_arrival > $core_arrival && $axi_arrival - $core_arrival > $core_arrival - $step_before} {
        remove_buffers [list [$buffer getName]]
        estimate_parasitics -placement
        set axi_arrival [mean_clock_arrival clk_axi slow]
        incr added -1
        break
    }
}
puts "cts: $added buffers ahead of the clk_axi tree"
report_latencies balanced

# Trial: the tree's cells, latency, skew and clock power, then stop
if {$trial} {
    set masters {}
    set leaves 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || ![string match clk* [$inst getName]]} continue
        dict incr masters $master
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr leaves
                break
            }
        }
    }
    puts "cts-trial: buffers $masters, $leaves drive registers"
    set worst 0.0
    set worst_net ""
    foreach net $direct_nets {
        foreach pin [get_pins -of_objects [get_nets $net]] {
            if {[get_property $pin direction] ne "input"} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_net $net
            }
        }
    }
    puts [format "cts-trial: worst register slew behind a direct gate %.1f ps (net %s)" $worst $worst_net]
    report_clock_latency -corner slow
    report_clock_skew -setup -corner slow
    report_clock_skew -hold -corner fast
    report_power -corner typical
    exit
}

# Setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_latencies repaired

set out $build/reports
report_clock_latency > $out/cts_latency.rpt
report_clock_skew > $out/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out/cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/cts_hold_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/cts_setup_path.rpt
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

save_stage cts
