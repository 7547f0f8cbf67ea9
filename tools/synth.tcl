# Synthesis with gatesyn: ASAP7 slow corner, registers kept as written
# Inputs come from the environment, set by tools/flow.mk.

set top $env(FLOW_TOP)
set out $env(FLOW_OUT)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set lef_dir $env(PLATFORM_DIR)/lef
set_thread_count $env(FLOW_THREADS)

# Libraries: RVT and LVT first, SLVT last of the cells, macros at the end
set cell_libs {}
foreach vt $env(FLOW_VT_LIST) {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
        lappend cell_libs $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty -dont_use $env(FLOW_DONT_USE) {*}$cell_libs
foreach macro $env(FLOW_MACROS) {
    read_liberty $lib_dir/$macro.lib
}
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(FLOW_MACROS) {
    read_lef $lef_dir/$macro.lef
}

# Design
read_rtl -top $top {*}$env(FLOW_RTL)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $env(FLOW_SDC)

# The inner stages are the equivalence check's hints, so they are kept beside
# the netlist they belong to.
file delete -force $out/stages
synthesize -stages $out/stages -effort max -goal area
report_results

write_netlist $out/synth.v
write_register_record $out/synth_registers.tsv
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
