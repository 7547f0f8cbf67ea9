# Detailed route and antenna check

set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
load_design groute
set ::clock_tree_built 1
load_constraints

set out $build/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

detailed_route -output_drc $out/route_drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules, so this must find nothing; the
# router cures what it finds on its own.
set antennas [check_antennas -report_file $out/route_antenna.rpt]
puts "route: $antennas antenna violations"

save_stage route
