# Hand-off views: the committed copies in views/ against the ones built from
# the routed layout, and the faults that check-views must catch. Each fault
# damages the built view in place, which the checks read without rebuilding
# it.

[[rebuilt]]
committed = "views/brodick_cfr.lef"
built = "build/flow/views/brodick_cfr.lef"

[[rebuilt]]
committed = "views/brodick_cfr_slow.lib"
built = "build/flow/views/brodick_cfr_slow.lib"

[[rebuilt]]
committed = "views/brodick_cfr_fast.lib"
built = "build/flow/views/brodick_cfr_fast.lib"

[[rebuilt]]
committed = "views/brodick_cfr.sdc"
built = "build/flow/views/brodick_cfr.sdc"

[[rebuilt]]
committed = "views/brodick_cfr_1250.sdc"
built = "build/flow/views/brodick_cfr_1250.sdc"

[[rebuilt]]
committed = "views/brodick_cfr_chains.json"
built = "build/flow/views/brodick_cfr_chains.json"

[[rebuilt]]
committed = "views/brodick_cfr_mbist.json"
built = "build/flow/views/brodick_cfr_mbist.json"

# One clock-to-output arc of the slow model 5% slower than the layout
[[fault]]
name = "views_liberty_arc"
build = "python3 scripts/plant_views_fault.py liberty build/flow/views/brodick_cfr_slow.lib build/flow/views/brodick_cfr_slow.lib --pin 'out_data[0]' --scale 1.05"
command = "make check-views-liberty"
says = "VIEWS FAIL: slow samples out: out_data[0] late"
release = true
needs = ["build/flow/final.odb", "build/flow/final.spef", "build/flow/views/brodick_cfr_slow.lib", "build/flow/views/brodick_cfr_fast.lib"]

# One pin of the abstract a track (48 nm) east of its place in the layout
[[fault]]
name = "views_lef_pin"
build = "python3 scripts/plant_views_fault.py lef build/flow/views/brodick_cfr.lef build/flow/views/brodick_cfr.lef --pin 'in_data[0]' --shift 0.048"
command = "make check-views-abstract"
says = "VIEWS FAIL: pin in_data[0]"
release = true
needs = ["build/flow/final.def", "build/flow/views/brodick_cfr.lef", "build/flow/views/brodick_cfr.sdc"]

# An input budget of the integration SDC counted from a register inside the block
[[fault]]
name = "views_sdc_inner_pin"
build = "python3 scripts/plant_views_fault.py sdc build/flow/views/brodick_cfr.sdc build/flow/views/brodick_cfr.sdc --pin tdi"
command = "make check-views-abstract"
says = "names -reference_pin"
release = true
needs = ["build/flow/final.def", "build/flow/views/brodick_cfr.lef", "build/flow/views/brodick_cfr.sdc"]
