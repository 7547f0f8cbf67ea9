# Global route, then repair on the routes' parasitics

set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
load_design cts
set ::clock_tree_built 1
load_constraints
set_dont_use $dont_use

set out $build/reports

# Layers
# M8 and M9 carry the supply mesh alone.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

global_route -congestion_report_file $out/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "groute: routed, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 20 -format end > $out/groute_before_setup_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/groute_before_setup_path.rpt

# Repair on the routes
global_route -start_incremental

# clk_axi level with clk_core again
# The core tree runs faster on its routes than on the M5 estimate, while the
# delay chain at the clk_axi root has almost no wire, so the chain comes out
# long: it loses a buffer from the port end while that brings the two closer.
# Whole buffers land within about 9 ps, and the route stage sizes the chain on
# the extracted wires after that.
set block [ord::get_db_block]
set axi_net [[$block findBTerm clk_axi] getNet]
set gap [expr {[mean_clock_arrival clk_axi slow] - [mean_clock_arrival clk_core slow]}]
set removed 0
while {$gap > 0} {
    set first ""
    foreach iterm [$axi_net getITerms] {
        if {[string match clk_axi_delay* [[$iterm getInst] getName]]} {
            set first [[$iterm getInst] getName]
        }
    }
    if {$first eq ""} break
    remove_buffers [list $first]
    estimate_parasitics -global_routing
    set shorter [expr {[mean_clock_arrival clk_axi slow] - [mean_clock_arrival clk_core slow]}]
    if {abs($shorter) >= abs($gap)} {
        set buffer [insert_buffer -buffer_cell $clock_delay_buffer -net $axi_net \
            -buffer_name clk_axi_delay -net_name clk_axi_delay]
        estimate_parasitics -global_routing
        break
    }
    set axi_net [[$block findBTerm clk_axi] getNet]
    set gap $shorter
    incr removed
}
puts [format "groute: %d buffers off the clk_axi chain, clk_axi %.1f ps after clk_core at SS, %.1f ps at FF" $removed \
    [expr {[mean_clock_arrival clk_axi slow] - [mean_clock_arrival clk_core slow]}] \
    [expr {[mean_clock_arrival clk_axi fast] - [mean_clock_arrival clk_core fast]}]]

repair_design
repair_timing -setup -setup_margin $setup_margin
# The layout tool's own hook mends only the ends under the margin; a plain
# hold repair here padded 865 ends that met it in run 08.
if {[info exists ::env(FLOW_HOLD_HOOK)]} {
    source $::env(FLOW_HOLD_HOOK)
} else {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/groute_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $out/groute_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/groute_hold_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/groute_setup_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/groute_electrical.rpt
puts [format "groute: repaired, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

save_stage groute
