# Flat timing of the routed layout at one corner, port by port, against which
# the hand-off Liberty models are compared

set corners [list $::env(VIEWS_CORNER)]
source [file join [file dirname [info script]] load.tcl]
load_design final

# The constraints the models are written from. We read them before the tree
# flag is set, so the port delays count from the clock at the port, as the
# model's arcs do, and no port path gets reconvergence credit that could
# change which path is worst. The model comes out the same either way.
read_sdc $constraints/model.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set out $::env(VIEWS_TIMING)
file mkdir [file dirname $out]
write_sdc $out.sdc
set report [open $out w]
puts $report "corner $corners"

# Ports and clocks
set clock_ports {}
foreach clock [all_clocks] {
    set port [get_property $clock sources]
    lappend clock_ports [get_full_name $port]
    set slews [lmap slew {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} { get_property $port $slew }]
    puts $report "clock [get_name $clock] [get_full_name $port] [get_property $clock period] $slews"
}
foreach port [all_inputs] {
    puts $report "port [get_full_name $port] input"
}
foreach port [all_outputs] {
    puts $report "port [get_full_name $port] output"
}

# Worst path of each input, edge, capture clock and delay. A path under
# set_max_delay is ranked without its clock latency, so there we take every
# endpoint and the arrival at its register's clock pin.
suppress_message STA 9771
proc port_paths {report query arguments} {
    with_output_to_variable text { report_checks {*}$arguments -format full -digits 3 -fields slew -no_line_splits }
    if {[string first "Startpoint:" $text] < 0} {
        return
    }
    if {[regexp {\s(max|min)_delay\n} $text] && "-group_path_count" ni $arguments} {
        with_output_to_variable text {
            report_checks {*}$arguments -group_path_count 1000 -endpoint_path_count 1 -format full -digits 3 -fields slew -no_line_splits
        }
    }
    puts $report "query $query"
    puts $report $text
    if {![regexp {\s(max|min)_delay\n} $text]} {
        return
    }
    foreach {line instance} [regexp -all -inline -line {^Endpoint: (\S+)} $text] {
        set cell [get_cells -quiet $instance]
        if {$cell eq ""} {
            continue
        }
        set pin [get_pins -of_objects $cell -filter "is_register_clock"]
        with_output_to_variable arrival { report_arrival -digits 3 $pin }
        puts $report "arrival $instance [get_full_name $pin]"
        puts $report $arrival
    }
}

foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach data {rise fall} {
        foreach delay {max min} {
            foreach clock [all_clocks] {
                foreach edge {rise fall} {
                    port_paths $report "$name $data $delay [get_name $clock] $edge" \
                        [list -${data}_from $port -${edge}_to $clock -path_delay $delay]
                }
            }
        }
    }
}

# Outputs are queried without a launch clock, which is read off each path,
# because a query from a clock walks every register of that clock and takes
# about a hundred times as long.
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach data {rise fall} {
        foreach delay {max min} {
            port_paths $report "$name $data $delay" \
                [list -${data}_to $port -path_delay $delay -group_path_count 50 -endpoint_path_count 50]
        }
    }
}

close $report
puts "views: flat timing at $corners written to $out"
