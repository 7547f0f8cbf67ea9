# Scan flops: every DFFHQN becomes the SDFH of the same drive and threshold
# The TAP stays off the chains whole, its status synchronizer too, since it
# holds the test state and is tested through its own pins.

source [file join [file dirname [info script]] load.tcl]
load_design pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: the port scan_en has no net"
}

# Swap by odb
# SDFH has two pins more than DFFHQN, so swapMaster refuses it: each flop is
# made anew under its own name, on the nets of the old one.
set swapped 0
set left_out [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        if {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
            dict incr left_out $master
        }
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_skip {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
        dict incr left_out "$master in [join $scan_skip {, }]"
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    # Until the chains are stitched SI reads the flop's own D, so the flop
    # loads the same value whatever scan_en is and every pin stays timed.
    if {[dict get $nets D] ne "NULL"} {
        [$flop findITerm SI] connect [dict get $nets D]
    }
    incr swapped
}
if {[dict exists $left_out DFFHQx4_ASAP7_75t_R] || [dict exists $left_out DFFHQx4_ASAP7_75t_L]} {
    error "scan: DFFHQx4 has no scan twin and must not reach layout"
}
puts "scan: $swapped flops swapped to SDFH"
dict for {master count} $left_out {
    puts "scan: $count $master left off the chains"
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

save_stage scan
