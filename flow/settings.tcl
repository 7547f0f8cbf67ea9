# Flow settings, by stage

# All stages
set design brodick_cfr
# Speed grade that the layout is closed against (constraints/grades.sdc).
# The 1.25 GHz grade's budgets are tighter than the base grade's everywhere,
# so its layout closes the base grade too.
set grade 1250
set threads 8
set site asap7sc7p5t
set vt_list {RVT LVT}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DLL*}
set macros {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set tap_cell TAPCELL_ASAP7_75t_R
set min_routing_layer M2
set max_routing_layer M7
set power_layers {M8 M9}

# Floorplan
set utilization 0.53
set aspect_ratio 1.4
set core_margin 2.16
# Release 2.0's outline, derived at 53% from its netlist with the spares
# counted. Both speed grades keep it, so that one SoC floorplan takes either;
# the floorplan then reports the utilization that the netlist gives in it.
set die_size {189.432 135.540}
# Growth of the cell area from the scan-swapped netlist to the routed one, as
# measured in run 03 (9,128 to 9,654 um2): port buffers 1.9%, the clock tree and
# its repair 2.8%, placement and global-route repair the rest. With the earlier
# 10% the routed core came out at 51.4%.
set repair_allowance 0.058
set macro_spacing 5.0
set macro_halo 2.0
set corridor_width 12.0
set tap_distance 25.0
set tap_reach 30.0

# Power grid
# Bumps at a 50 um pitch are about 25 um across. Their landing pad is taken as
# a 16 um square, the part sure to lie over the M9 straps, so the drop analysis
# does not count on the bump's full width.
set bump_pitch 50.0
set bump_pad 16.0

# Scan
set scan_chains 16
set scan_skip {u_tap.*}
set scan_balance 0.02
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gate_cell AND2x2_ASAP7_75t_R

# Placement
set place_density 0.70
# Growth of the cell area from detailed placement to the routed layout (clock
# tree, timing and hold repair): 2.4% in release 2.0, 3.5% at 800 ps (run 14).
# The floorplan check plans the routed utilization with it, since the placed
# cells already hold the port buffers and the placement repair.
set route_allowance 0.04
# Each scan bypass bank is held in a band this wide beside its macro's pins,
# outside the halo, so that its observe and read paths stay short.
set bank_band 8.0

# Spare cells, added before detailed placement
# Each of the 48 clusters holds the gates a small fix most often needs: three
# inverters (also to invert a mux select), two NAND2 and two NOR2, an AO22 as
# the 2:1 mux (the kit has no mux cell), an AND2 and an OR2 for enables, a
# buffer, and one scan flop for a missed register stage. RVT keeps their
# leakage low. With the tie cell that is 13 cells and 1.31 um2 a cluster, 624
# cells and 63 um2 in all, 0.7% of the scan netlist's cell area.
# The outline is grown for them by their share of the cell area. Since
# release 2.0 the macros' places no longer depend on the outline this way (see
# the floorplan's pin tracks), which run 08 found they did.
set spare_prefix spare_
set spare_bands 6
set spare_columns 8
set spare_cluster {INVx2_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock clk_core
set spare_allowance 0.007
set repair_allowance [expr {$repair_allowance + $spare_allowance}]

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_layer M5
set clock_delay_buffer BUFx2_ASAP7_75t_L
# Sizes the clk_axi chain may take in its trim after detailed routing. One of
# these in place of a BUFx2 moves clk_axi by 0.1 to 18 ps at SS, either way. The
# HB*xp67 delay cells stay barred, since one alone moves it by 47 to 69 ps.
set clock_trim_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_macro_buffer BUFx4_ASAP7_75t_L
set clock_max_skew 25
set clock_tree_args {}
# Clock gates with at most this many registers move to their centre before
# the tree; the engine gate, with thousands, roots a tree of its own.
set clock_gate_centre_max 100
# Clock gates with at most this many registers would drive them without a
# tree of their own, at the size below. The trial of run 17 found 92 ps of
# slew at SS behind such gates, so every gate keeps a tree (0).
set clock_gate_direct_max 0
set clock_gate_sizes {40 ICGx5_ASAP7_75t_L}
set setup_margin 10
set hold_margin 10

# Routing
set clock_min_routing_layer M4
set routing_adjustment 0.25

# Finishing
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# Set to 1 when the routed design has violations left for an ECO round
set eco_round 0
