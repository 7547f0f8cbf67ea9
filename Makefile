# Brodick-CFR: simulation, layout flow, sign-off and CI

include tools/sim.mk
include tools/flow.mk
include tools/netlist.mk

PYTHON ?= python3
SIGNOFF ?= signoff
TEST ?= workload
SEED ?= 1
BENCH_BUILD ?= build/bench

BENCH_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: bench vectors model-check signoff-ci early ci readme-picture-routed signoff

# Top-level bench in Verilator, one run: make bench TEST=composite
$(BENCH_BUILD)/obj/bench: $(BENCH_RTL) $(BENCH_FILES) $(wildcard sim/macros/*.v) sim/cells/ICGx1_ASAP7_75t_R.v
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique --Mdir $(BENCH_BUILD)/obj -o bench --top-module brodick_cfr_tb \
	    $(BENCH_RTL) sim/macros/*.v sim/cells/ICGx1_ASAP7_75t_R.v $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	    || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

bench: $(BENCH_BUILD)/obj/bench
	$(BENCH_BUILD)/obj/bench +verilator+seed+$(SEED) +test=$(TEST) +period_ns=0.941177

# Model self-test and the committed vectors against their generators
model-check:
	$(PYTHON) model/cfr_model.py selftest

vectors:
	$(PYTHON) tests/cases/gen_datapath_vectors.py
	$(PYTHON) tests/cases/gen_fft_vectors.py
	$(PYTHON) tests/cases/gen_bench_vectors.py

# Sign-off groups that need only the sources
signoff-ci:
	$(SIGNOFF) run signoff/brodick_cfr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

# Constraints and taps on the placed layout
early: $(FLOW_BUILD)/place.odb
	$(SIGNOFF) run signoff/brodick_cfr.toml --early $(FLOW_BUILD)/place.def --out build/signoff/early

# What CI runs on every landing
ci: tools-present model-check signoff-ci flow-ci check-floorplan early equiv scan-sim mbist-sim

# Small routed layout picture for the README, made from the flow's picture
readme-picture-routed: flow-picture-final
	convert $(FLOW_BUILD)/final.png -resize 520x -colors 64 doc/images/brodick_cfr_routed.png

# Whole sign-off: layout to GDS and views, the sign-off command, and the
# project's own checks on the routed design. Runs outside CI (about 40 minutes).
signoff: handoff
	$(SIGNOFF) run signoff/brodick_cfr.toml -j 8 --out build/signoff/full
	$(MAKE) check-layout routed-checks
