# Final database, netlist and parasitics, with the routed timing by corner

set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
load_design $::env(FLOW_FINAL_FROM)
set ::clock_tree_built 1
load_constraints

# The database and DEF go out before extraction, which drops the router's
# patches from the design in memory.
save_stage final
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v

# The kit has one set of extraction rules, so one SPEF serves both corners;
# each corner reads it for itself, or the fast corner's hold is off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}

set out $build/reports
foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -format end > $out/final_${corner}_setup_ends.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -format end > $out/final_${corner}_hold_ends.rpt
    report_checks -scenes $corner -path_delay max -fields {slew cap fanout} -digits 1 > $out/final_${corner}_setup_path.rpt
    report_checks -scenes $corner -path_delay min -fields {slew cap fanout} -digits 1 > $out/final_${corner}_hold_path.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
report_clock_latency > $out/final_latency.rpt
puts [format "final: clk_axi %+.1f ps from clk_core at SS, %+.1f ps at FF" \
    [expr {[mean_clock_arrival clk_axi slow] - [mean_clock_arrival clk_core slow]}] \
    [expr {[mean_clock_arrival clk_axi fast] - [mean_clock_arrival clk_core fast]}]]
puts [format "final: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
