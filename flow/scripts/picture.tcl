# Picture of a stage's layout, drawn by OpenROAD from its DEF

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. settings.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros over the outline, with wires only for a routed design
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
gui::show {
    gui::fit
    if {$wires} {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    } else {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    gui::set_display_controls "Misc/Scale bar" visible true
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 800}] $::env(PICTURE_PNG)
} false
