# Scan chains stitched in placement order

source [file join [file dirname [info script]] load.tcl]
load_design place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Clock root of a flop: the port behind clock gates and buffers
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$root eq ""} {
            error "scan: no clock port found behind [$inst getName]"
        }
        dict set domain $inst $root
        lappend flops $inst
    }
}

# First stages of synchronizers: the D pin reads an asynchronous port, also
# through the port's input buffer, or a flop of another clock. A chain must not
# end on one.
set first_stage [dict create]
foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    set port_net $net
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [$port_net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set port_net [[[$driver getInst] findITerm A] getNet]
    }
    foreach bterm [$port_net getBTerms] {
        if {[$bterm getName] in {rst_core_n rst_axi_n trst_n}} {
            dict set first_stage $inst 1
        }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $domain [$driver getInst]]} {
        if {[dict get $domain [$driver getInst]] ne [dict get $domain $inst]} {
            dict set first_stage $inst 1
        }
    } elseif {$driver ne "NULL" && [string match DFFASRHQN* [[[$driver getInst] getMaster] getName]]} {
        dict set first_stage $inst 1
    }
}

# Gate domain of a flop: the first clock gate behind its clock pin, else
# the clock port
proc gate_domain {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Placement order: a serpentine through bands as tall as a chain's share of
# the core, so each chain stays in its own stretch of the die. Inside a band
# the flops of one gate domain are stitched in a row, and the domains follow
# each other by their centroid along the band's direction. A shift path between
# two domains crosses their clock skew and needs hold buffers at the fast
# corner, so a chain changes domain only where its band does.
set core [$block getCoreArea]
set band [expr {max(1, ([$core yMax] - [$core yMin]) / $scan_chains)}]
set clock_rank {clk_core 0 clk_axi 1 tck 2}
set members [dict create]
set gate_of [dict create]
foreach inst $flops {
    set root [dict get $domain $inst]
    set rank [expr {[dict exists $clock_rank $root] ? [dict get $clock_rank $root] : 3}]
    set gate [gate_domain [[$inst findITerm CLK] getNet]]
    if {$gate eq ""} {
        error "scan: no gate domain found behind [$inst getName]"
    }
    dict set gate_of $inst $gate
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    dict lappend members [list $rank $row $gate] [list $x $inst]
}

# Clocks one after another, so that a chain changes clock at most once
# between clk_core and clk_axi; each change gets a lockup latch.
set groups {}
dict for {key entries} $members {
    lassign $key rank row gate
    set sign [expr {$row % 2 ? -1 : 1}]
    set sum 0
    set sorted {}
    foreach entry $entries {
        lassign $entry x inst
        incr sum $x
        lappend sorted [list [expr {$sign * $x}] $inst]
    }
    set centroid [expr {$sign * double($sum) / [llength $entries]}]
    set sorted [lsort -integer -index 0 $sorted]
    lappend groups [list $rank $row $centroid $gate [lmap entry $sorted { lindex $entry 1 }]]
}
# lsort is stable, so the last key sorted is the first key of the order
set groups [lsort -dictionary -index 3 $groups]
set groups [lsort -real -index 2 $groups]
set groups [lsort -integer -index 1 $groups]
set groups [lsort -integer -index 0 $groups]
set ordered {}
foreach group $groups {
    lappend ordered {*}[lindex $group 4]
}
puts "scan: [llength $groups] gate-domain groups over [expr {([$core yMax] - [$core yMin] + $band - 1) / $band}] bands"

# Sixteen chains of equal length, one flop apart at most
set total [llength $ordered]
set chains {}
set start 0
for {set c 0} {$c < $scan_chains} {incr c} {
    set length [expr {$total / $scan_chains + ($c < $total % $scan_chains ? 1 : 0)}]
    set chain [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    # End rule
    set last [expr {[llength $chain] - 1}]
    if {[dict exists $first_stage [lindex $chain $last]]} {
        for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
            if {![dict exists $first_stage [lindex $chain $k]]} {
                set end [lindex $chain $k]
                set chain [lreplace $chain $k $k [lindex $chain $last]]
                set chain [lreplace $chain $last $last $end]
                break
            }
        }
    }
    lappend chains $chain
}

# Wiring
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set lockup_master [$db findMaster $lockup_cell]
set gate_master [$db findMaster $scan_out_gate_cell]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set chain_dir $build/chains
file mkdir $chain_dir
foreach old [glob -nocomplain $chain_dir/*.txt] { file delete $old }
set lockups 0
set changes 0
for {set c 0} {$c < $scan_chains} {incr c} {
    set chain [lindex $chains $c]
    set file [open [format "%s/chain_%02d.txt" $chain_dir $c] w]
    puts $file "# position instance kind clock inverting"

    # scan_in to the first flop
    set port [$block findBTerm "scan_in\[$c\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$c\]"]
        $port connect $net
    }
    set position 0
    set previous ""
    foreach inst $chain {
        set clock [dict get $domain $inst]
        if {$previous ne "" && [dict get $domain $previous] ne $clock} {
            # Lockup latch on the clock of the flop before it, transparent
            # while that clock is low, so the next clock's flop samples data
            # held for half a cycle.
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$c"]
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${c}_Q"]
            [$latch findITerm Q] connect $net
            puts $file "$position [$latch getName] lockup [dict get $domain $previous] 0"
            incr lockups
        }
        if {$previous ne "" && [dict get $gate_of $previous] ne [dict get $gate_of $inst]} {
            incr changes
        }
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $net
        puts $file "$position [$inst getName] flop $clock 1"
        set net [output_net $inst QN]
        set previous $inst
        incr position
    }

    # Last flop to scan_out through a gate and the port's own buffer, off the tie
    # The gate passes the chain only while scan_mode is high, so scan_out reads 0
    # in functional mode, as the RTL ties it, whichever flop ends the chain.
    # Ending every chain on a flop with a reset instead would bind the chain
    # order to wherever such flops are placed.
    set port [$block findBTerm "scan_out\[$c\]"]
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$c"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode_net
    set net [odb::dbNet_create $block "scan_out_gate_${c}_Y"]
    [$gate findITerm Y] connect $net
    $gate setPlacementStatus PLACED
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        lassign [[$driver getInst] getLocation] x y
        $gate setLocation $x $y
        set input [[$driver getInst] findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set box [$port getBBox]
        $gate setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
        set tie ""
        if {$driver ne "NULL"} {
            set tie $port_net
            $driver disconnect
        }
        $port disconnect
        $port connect $net
    }
    if {$tie ne "" && [llength [$tie getITerms]] == 1} {
        set cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tie
    }
    puts $file "$position scan_out\[$c\] port - -"
    close $file
    puts [format "scan: chain %2d has %d flops" $c [llength $chain]]
}
puts "scan: $total flops on $scan_chains chains, $lockups lockup latches, $changes gate-domain changes"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

save_stage stitch
