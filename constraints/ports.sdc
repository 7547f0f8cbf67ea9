# Ports, by interface

# Drivers and loads
# Every input, clocks included, is driven by a register or clock buffer of the
# neighbouring block through a BUFx4, a middling strength for a short abutted
# wire. Every output drives about 30 um of M5 or M7 (about 6 fF) and the input
# of a buffer in the neighbour (about 0.6 fF), so 7 fF.
# The timing views leave the driver out: a driving cell on the clock ports
# would be counted into every arc of the model and then again at the top.
if {$sdc_mode ne "model"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 7 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set axi_edge [at_mean_arrival clk_axi]
set tck_edge [at_mean_arrival tck]

# Samples in, west
set_input_delay {*}$core_edge -max [dict get $grade samples_in] [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core_edge -min 0 [get_ports {in_data[*] in_valid}]
# in_ready has no budget of its own: it leaves with the samples' input budget,
# so the block upstream sees it as early as it sends in_data.
set_output_delay {*}$core_edge -max [dict get $grade samples_in] [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# Samples out, east
set_output_delay {*}$core_edge -max [dict get $grade samples_out] [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {out_data[*] out_valid}]
# out_ready has no budget of its own: it arrives with the output budget of the
# samples it answers.
set_input_delay {*}$core_edge -max [dict get $grade samples_out] [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]

# Capture bus, north to south
set_input_delay {*}$core_edge -max [dict get $grade capture] [get_ports {cap_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {cap_in[*]}]
set_output_delay {*}$core_edge -max [dict get $grade capture] [get_ports {cap_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {cap_out[*]}]

# AXI4-Lite, south
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$axi_edge -max [dict get $grade axi] $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max [dict get $grade axi] $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# TAP, south
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tck_edge -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]

# Scan, south
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
if {$sdc_mode in {shift flow}} {
    set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
    set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_mode]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_mode]
}

# Resets
# rst_core_n and rst_axi_n enter two-flop synchronizers as data, and trst_n
# resets the TAP flops asynchronously. Each is clocked by its own domain so
# that it counts as constrained, and gets a bound in place of a budget so that
# its wire stays short, with no hold check, since it is asynchronous to every
# clock.
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$axi_edge 0 [get_ports rst_axi_n]
set_input_delay {*}$tck_edge 0 [get_ports trst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
set_max_delay $tap_budget -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
