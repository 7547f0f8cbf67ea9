# Clocks, by mode

source [file join [file dirname [info script]] grades.sdc]

if {$sdc_mode eq "shift"} {
    set core_period 10000.0
    set axi_period 10000.0
} else {
    set core_period [dict get $grade core_period]
    # Exactly twice the core period, so every AXI edge falls on a core edge.
    set axi_period [expr {2 * $core_period}]
}
set tck_period 20000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]
create_clock -name tck -period $tck_period [get_ports tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 55 [get_clocks clk_axi]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi tck}]

# TAP crossings
# tck is asynchronous to both core clocks. Commands cross into clk_core and
# status back through two-flop synchronizers, with the data held stable and
# qualified by the synchronized flag, so a bound of one core period keeps the
# held data settled before the flag is seen; hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
