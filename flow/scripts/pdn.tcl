# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh under the bumps, macro grids

source [file join [file dirname [info script]] load.tcl]
load_design floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh phase
# Nine straps of each net per bump pitch, so every bump of a net sits over the
# same pattern: VDD straps centred on the VDD bump columns (a quarter pitch in
# from the die edge), VSS straps on the VSS columns half a pitch further, and in
# y one strap of each net either side of the bump rows. The grid starts with VSS
# so that the first strap of each layer is the one nearest the core edge.
set mesh_pitch [expr {$bump_pitch / 9.0}]
set mesh_first_x [expr {$bump_pitch / 4.0 - $mesh_pitch / 2}]
while {$mesh_first_x - $mesh_pitch > $core_x + 0.8} {
    set mesh_first_x [expr {$mesh_first_x - $mesh_pitch}]
}
set mesh_first_y [expr {$bump_pitch / 2.0 - 3 * $mesh_pitch / 4}]
while {$mesh_first_y - $mesh_pitch > $core_y + 0.8} {
    set mesh_first_y [expr {$mesh_first_y - $mesh_pitch}]
}

# M7 phase
# One pair every 10.8 um, placed so that exactly one pair falls in the capture
# corridor, at its east side, clear of the bus pins west of it.
set m7_pitch 10.8
set m7_pair [expr {0.544 + 0.32}]
set corridor_left [expr {$die_width / 2 - $corridor_width / 2}]
set m7_first [expr {$corridor_left + $m7_pitch - $m7_pair - 0.272 - 0.1}]
while {$m7_first - $m7_pitch > $core_x + 0.3} {
    set m7_first [expr {$m7_first - $m7_pitch}]
}

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $m7_pitch -offset [expr {$m7_first - $core_x}]
# Wires of 1 um and wider on M8 and M9 need 1 um between them over a long run.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch \
    -offset [expr {$mesh_first_y - $core_y}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch \
    -offset [expr {$mesh_first_x - $core_x}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the sign-off deck's via spacing and
# the GDS wire check; these cut pitches pass both.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Capture bus span, from its pins
set bus_left 1e9
set bus_right -1e9
foreach bterm [$block getBTerms] {
    if {[string match cap_* [$bterm getName]]} {
        foreach pin [$bterm getBPins] {
            set bus_left [expr {min($bus_left, double([[$pin getBBox] xMin]) / $dbu)}]
            set bus_right [expr {max($bus_right, double([[$pin getBBox] xMax]) / $dbu)}]
        }
    }
}

# Macros under the bus
set macro_masters {}
set under_bus {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macro_masters $master
    set box [$inst getBBox]
    if {[$box xMax] / $dbu > $bus_left && [$box xMin] / $dbu < $bus_right} {
        lappend under_bus [$master getName]
    }
}

# Macro grids
# Each delay-line regfile draws about 10 mA on its M4 rails, and the drop
# analysis feeds that current into every rail at the macro's centre line, so a
# VDD and VSS strap pair straddles it on M5 and M7. Macros under the capture
# bus keep M5 at half this density and a single M7 pair, to leave the bus its
# vertical tracks over them.
foreach master [lsort -unique $macro_masters] {
    set name [$master getName]
    set centre [expr {double([$master getWidth]) / $dbu / 2}]
    define_pdn_grid -name macro_$name -macro -cells $name -starts_with POWER \
        -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
    if {$name in $under_bus} {
        add_pdn_stripe -grid macro_$name -layer M5 -width 0.12 -spacing 0.18 -pitch 2.4 \
            -offset [expr {fmod($centre - 0.15, 2.4)}]
        add_pdn_stripe -grid macro_$name -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 \
            -offset [expr {$centre - 0.432}]
    } else {
        add_pdn_stripe -grid macro_$name -layer M5 -width 0.12 -spacing 0.18 -pitch 1.2 \
            -offset [expr {fmod($centre - 0.15, 1.2)}]
        add_pdn_stripe -grid macro_$name -layer M7 -width 0.544 -spacing 0.32 -pitch 2.4 \
            -offset [expr {fmod($centre - 0.432, 2.4)}]
    }
    add_pdn_stripe -grid macro_$name -layer M6 -width 0.288 -spacing 0.48 -pitch 3.072 -offset 0.3
    add_pdn_connect -grid macro_$name -layers {M4 M5}
    add_pdn_connect -grid macro_$name -layers {M5 M6}
    add_pdn_connect -grid macro_$name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid macro_$name -layers {M7 M8}
}

pdngen

# Every supply pin on its net and every net whole
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage pdn
