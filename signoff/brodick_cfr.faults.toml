# Faults of the project's own checks. Each command calls make with -o on the
# stage database, so that no flow stage runs again in the copy.

# Floorplan target
[[fault]]
name = "turned_macro"
build = "python3 tests/faults/turn_macro.py build/flow/dplace.def u_fwd_delay32.g_macro.u_macro"
command = "make -o build/flow/dplace.odb check-floorplan"
says = "FAIL macro orientation"
needs = ["build/flow/dplace.def"]

# Layout targets
[[fault]]
name = "pin_on_wrong_side"
build = "python3 tests/faults/move_pin.py build/flow/final.def in_valid"
command = "make -o build/flow/final.odb check-layout FLOW_THREADS=4"
says = "FAIL pin sides"
release = true
needs = ["build/flow/final.def", "build/flow/final.odb", "build/flow/final.spef"]

# Chain shift, placed and routed netlists
[[fault]]
name = "engine_gate_without_test_enable"
build = "python3 tests/faults/tie_pin.py build/flow/dplace.v u_engine_gate.u_icg SE 0"
command = "make -o build/flow/dplace.odb scan-sim"
says = "is x after edge"
needs = ["build/flow/dplace.v", "build/flow/synth_registers.tsv"]

# routed-checks calls make again, which drops -o, so the routed form runs
# scan-sim on final.v as routed-checks would
[[fault]]
name = "routed_mbist_gate_without_test_enable"
build = "python3 tests/faults/tie_pin.py build/flow/final.v u_mbist.u_clock_gate.u_icg SE 0"
command = "make -o build/flow/final.odb scan-sim SCAN_NETLIST=build/flow/final.v NETLIST_BUILD=build/netlist/routed"
says = "is x after edge"
release = true
needs = ["build/flow/final.v", "build/flow/synth_registers.tsv"]

# MBIST
[[fault]]
name = "stuck_memory_bit"
patch = "tests/faults/stuck_memory_bit.patch"
command = "make -o build/flow/dplace.odb mbist-sim"
says = "MBIST FAIL: status 2d56, expected 0002"
needs = ["build/flow/dplace.v", "build/flow/synth_registers.tsv"]

# Four-state reset
[[fault]]
name = "bvalid_never_reset"
build = "python3 tests/faults/hold_register.py build/flow/dplace.v u_regs.axi_bvalid axi_bvalid"
command = "make -o build/flow/synth.v -o build/flow/dplace.odb xprop"
says = "axi_bvalid is 000000000000000x"
needs = ["build/flow/synth.v", "build/flow/dplace.v"]

# Equivalence
[[fault]]
name = "swapped_handshake_gate"
build = "python3 tests/faults/swap_gate.py build/flow/dplace.v axi_bready"
command = "make -o build/flow/synth.v -o build/flow/dplace.odb equiv EQUIV_THREADS=4"
says = "differs from the RTL"
# Synthesis's inner stages, named one by one, since a build folder past 3 GB
# copies built files over 1 MB only when named
needs = [
    "build/flow/synth.v",
    "build/flow/dplace.v",
    "build/flow/stages/ladder.txt",
    "build/flow/stages/hints.lec",
    "build/flow/stages/read.v",
    "build/flow/stages/wa.v",
    "build/flow/stages/w1.v",
    "build/flow/stages/w2.v",
    "build/flow/stages/w3.v",
    "build/flow/stages/w4.v",
    "build/flow/stages/w5.v",
    "build/flow/stages/w6.v",
    "build/flow/stages/words.v",
    "build/flow/stages/filled.v",
    "build/flow/stages/merged.v",
    "build/flow/stages/clean.v",
    "build/flow/stages/swept.v",
    "build/flow/stages/gathered.v",
    "build/flow/stages/joined.v",
    "build/flow/stages/tidied.v",
    "build/flow/stages/spread.v",
    "build/flow/stages/picked.v",
    "build/flow/stages/sums.v",
    "build/flow/stages/cells.v",
    "build/flow/stages/adders.v",
    "build/flow/stages/mapped.v",
    "build/flow/stages/sized.v",
]

# Macro Liberty: one clock-to-output value of a copy changed after writing
[[fault]]
name = "macro_liberty_timing_changed"
build = "sed -i 0,/0.218,/s//0.228,/ build/macros/fakeram_256x64.lib"
command = "make -o build/macros/fakeram_256x64.lib macro-liberty"
says = "CHECK FAIL build/macros/fakeram_256x64.lib"
needs = ["build/macros/fakeram_256x64.lib"]

# Rate bench of the 1.25 GHz grade: an input FIFO of 7 entries, two short of
# the 9 that the worst bubble placement fills, loses a sample of the bufferless
# source
[[fault]]
name = "input_fifo_short"
patch = "tests/faults/rate_fifo_short.patch"
command = "make bench-rate"
says = "source overrun"
