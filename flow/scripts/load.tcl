# Libraries, design and constraints for a stage

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/settings.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set constraints [expr {[info exists ::env(FLOW_CONSTRAINTS)] ? $::env(FLOW_CONSTRAINTS) : "constraints"}]
set_thread_count $threads

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
# Libraries by corner: the stages up to placement time the slow corner alone,
# and a stage that sets corners first (the tree, routing, views) gets each one
# it names. The macros have a typical view only, which serves every corner.
if {![info exists corners]} {
    set corners {slow}
}
set corner_tag {slow SS fast FF typical TT}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib} {
            read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_[subst $group]
        }
    }
    foreach macro $macros {
        read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
    }
}

# Thresholds outside the list are kept out of repair too
foreach vt {RVT LVT SLVT} {
    if {$vt ni $vt_list} {
        lappend dont_use *_ASAP7_75t_[string map {VT {}} $vt]
    }
}

# Design from the netlist or the last stage
proc load_design {stage} {
    global build design
    if {$stage eq "synth"} {
        read_verilog $build/synth.v
        link_design $design
    } else {
        read_db $build/$stage.odb
    }
}

proc load_constraints {} {
    global platform constraints
    read_sdc $constraints/flow.sdc
    source $platform/setRC.tcl
}

# Stage end: database, DEF and a line in the log
proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    puts "stage $stage saved"
}
