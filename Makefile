# Brodick-CFR: simulation, layout flow, sign-off and CI

include tools/sim.mk
include tools/flow.mk
include tools/netlist.mk
include tools/patterns.mk

PYTHON ?= python3
SIGNOFF ?= signoff
TEST ?= workload
SEED ?= 1
BENCH_BUILD ?= build/bench

BENCH_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: bench vectors model-check signoff-ci early ci readme-picture-routed signoff test-program

# Top-level bench in Verilator, one run: make bench TEST=composite
$(BENCH_BUILD)/obj/bench: $(BENCH_RTL) $(BENCH_FILES) $(wildcard sim/macros/*.v) $(wildcard sim/cells/*.v)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique --Mdir $(BENCH_BUILD)/obj -o bench --top-module brodick_cfr_tb \
	    $(BENCH_RTL) sim/macros/*.v sim/cells/*.v $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	    || { tail -30 $(BENCH_BUILD)/build.log; exit 1; }

# Clock periods of the layout's speed grade, in ns, from the grade table
GRADE_CORE_PERIOD := $(shell $(PYTHON) -c "import re; print(float(re.search(r'^ *$(FLOW_GRADE) \{core_period ([\d.]+) ', open('constraints/grades.sdc').read(), re.M).group(1)) / 1000)")
GRADE_AXI_PERIOD := $(shell $(PYTHON) -c "print(round(2 * $(GRADE_CORE_PERIOD), 6))")

bench: $(BENCH_BUILD)/obj/bench
	$(BENCH_BUILD)/obj/bench +verilator+seed+$(SEED) +test=$(TEST) +period_ns=$(GRADE_CORE_PERIOD)

# Rate bench of the 1.25 GHz grade, one run: make bench-rate SEED=2
RATE_BUILD ?= build/bench_rate
RATE_BENCH := tb/brodick_cfr_rate_tb.sv

.PHONY: bench-rate rate-vectors

$(RATE_BUILD)/obj/bench_rate: $(BENCH_RTL) $(RATE_BENCH) $(wildcard sim/macros/*.v) $(wildcard sim/cells/*.v)
	mkdir -p $(RATE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique --Mdir $(RATE_BUILD)/obj -o bench_rate --top-module brodick_cfr_rate_tb \
	    $(BENCH_RTL) sim/macros/*.v sim/cells/*.v $(RATE_BENCH) > $(RATE_BUILD)/build.log 2>&1 \
	    || { tail -30 $(RATE_BUILD)/build.log; exit 1; }

# A failing run exits non-zero, and a passing one must end on BENCH PASS.
bench-rate: $(RATE_BUILD)/obj/bench_rate
	$(RATE_BUILD)/obj/bench_rate +verilator+seed+$(SEED) +seed=$(SEED) +period_ns=0.8 > $(RATE_BUILD)/run.log 2>&1; \
	    status=$$?; cat $(RATE_BUILD)/run.log; [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(RATE_BUILD)/run.log

rate-vectors:
	$(PYTHON) tests/cases/gen_rate_vectors.py

# Model self-test and the committed vectors against their generators
model-check:
	$(PYTHON) model/cfr_model.py selftest

vectors:
	$(PYTHON) tests/cases/gen_datapath_vectors.py
	$(PYTHON) tests/cases/gen_fft_vectors.py
	$(PYTHON) tests/cases/gen_bench_vectors.py

# Macro Liberty for sign-off. The kit's SRAM views carry power of their own,
# which sign-off would add to the specification's figure for each macro, so
# the copies leave out every power group and keep the timing as it is.
MACRO_LIBERTY := $(foreach macro,$(call flow_setting,macros),build/macros/$(macro).lib)

.PHONY: macro-liberty

build/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/macro_liberty.py
	$(PYTHON) scripts/macro_liberty.py write $< $@

macro-liberty: $(MACRO_LIBERTY)
	$(PYTHON) scripts/macro_liberty.py check --kit $(PLATFORM_DIR)/lib/NLDM $^

# Sign-off groups that need only the sources, for both speed grades
SIGNOFF_CONFIGS := brodick_cfr brodick_cfr_1250

signoff-ci: macro-liberty
	for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_$$config || exit 1; \
	done

# Constraints and taps on the placed layout
early: $(FLOW_BUILD)/place.odb macro-liberty
	for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml --early $(FLOW_BUILD)/place.def --out build/signoff/early_$$config || exit 1; \
	done

# Every unit bench, each failing on its own verdict
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*.f)))

.PHONY: units

units: $(addprefix unit-,$(UNIT_BENCHES))

# What CI runs on every landing
ci: tools-present model-check faultsim-selftest units signoff-ci bench-rate flow-ci check-floorplan early equiv scan-sim mbist-sim

# Chain and MBIST descriptions of the routed layout for the test program
TEST_PROGRAM_CHAINS := $(FLOW_BUILD)/views/$(FLOW_TOP)_chains.json
TEST_PROGRAM_MBIST := $(FLOW_BUILD)/views/$(FLOW_TOP)_mbist.json

test-program: $(TEST_PROGRAM_CHAINS) $(TEST_PROGRAM_MBIST)

# The hand-off and the committed views take both
VIEWS_TEST += $(TEST_PROGRAM_CHAINS) $(TEST_PROGRAM_MBIST)

$(TEST_PROGRAM_CHAINS): $(FLOW_BUILD)/final.odb FORCE
	$(PYTHON) scripts/test_program.py chains --netlist $(FLOW_BUILD)/final.v --chains $(FLOW_BUILD)/chains \
	    --registers $(FLOW_BUILD)/synth_registers.tsv --settings $(FLOW_SETTINGS) --output $@

$(TEST_PROGRAM_MBIST): FORCE
	$(PYTHON) scripts/test_program.py mbist --output $@

# Small routed layout picture for the README, made from the flow's picture
readme-picture-routed: flow-picture-final
	convert $(FLOW_BUILD)/final.png -resize 520x -colors 64 doc/images/brodick_cfr_routed.png

# Release build: the layout to GDS with its views, the sign-off command with
# the release bars under both grades' configurations, then the project's own
# checks on the routed layout, the stuck-at grading, the serial simulation of
# the patterns, the rate bench and the delay-annotated runs. Runs outside CI.
# A release run compares its figures with runs/signoff.csv, which a run of
# its own renews (make signoff-record) when the layout has changed.
.PHONY: signoff-record

SIGNOFF_JOBS ?= 8

signoff: $(FLOW_BUILD)/final.gds $(FLOW_POWER_SOURCES) handoff macro-liberty
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j4 release-configs release-checks release-patterns release-sdf; \
	status=$$?; echo "RELEASE TIME: make signoff took $$(( $$(date +%s) - start )) s after the layout"; \
	exit $$status

# Four groups side by side: the sign-off command under both grades, the
# layout and netlist checks, the two pattern sets with their STIL file,
# serial simulation and capture power, and the delay-annotated runs, whose
# pattern runs wait for the STIL file.
.PHONY: release-configs release-checks release-stil release-patterns release-sdf release-sdf-early

release-configs:
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/full_$$config || status=1; \
	done; exit $$status

release-checks:
	$(MAKE) --no-print-directory -k check-floorplan check-layout routed-checks check-views equiv bench-rate \
	    EQUIV_NETLIST=$(FLOW_BUILD)/final.v

release-stil:
	$(MAKE) --no-print-directory patterns PATTERNS_SETS="stuck-at transition"

release-patterns: release-stil
	$(MAKE) --no-print-directory -k pattern-sim-only capture-power

release-sdf-early:
	$(MAKE) --no-print-directory -k -j$(SDF_JOBS) sdf sdf-shift sdf-mbist

release-sdf: release-sdf-early release-stil
	$(MAKE) --no-print-directory -k -j$(SDF_JOBS) sdf-patterns sdf-planted

signoff-record: $(FLOW_BUILD)/final.gds $(FLOW_POWER_SOURCES) handoff macro-liberty
	for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml --record -j $(SIGNOFF_JOBS) --out build/signoff/record_$$config || exit 1; \
	done

# Stuck-at fault coverage of the routed scan design, with our own fault
# simulator (scripts/faultsim), and the graded patterns in STIL. Both resets
# are held high in shift and capture (integration notes, section Resets), and
# the one capture pulse goes to clk_core and clk_axi together. tck stays idle
# and trst_n low, since scan_mode holds the TAP in reset either way.
FAULTSIM_BUILD ?= build/faultsim
FAULTSIM_NETLIST ?= $(FLOW_BUILD)/final.v
FAULTSIM_CHAINS ?= $(TEST_PROGRAM_CHAINS)
FAULTSIM_THREADS ?= 6
FAULTSIM_MIN_TEST_COVERAGE ?= 98
FAULTSIM_ARGS ?=
FAULTSIM_MODEL = --netlist $(FAULTSIM_NETLIST) --chains $(FAULTSIM_CHAINS) --liberty $(PLATFORM_DIR)/lib/NLDM \
    --hold rst_core_n=1 --hold rst_axi_n=1 --hold trst_n=0 --pulse clk_core --pulse clk_axi \
    --engine $(FAULTSIM_BUILD)/engine --threads $(FAULTSIM_THREADS)

# Pattern sets in the STIL file, which carries the timing of both grades from
# the procedure table (integration notes, section Scan). Both sets:
# make patterns PATTERNS_SETS="stuck-at transition"
PATTERNS_STIL ?= $(FAULTSIM_BUILD)/$(FLOW_TOP).stil
PATTERNS_SETS ?= stuck-at
PATTERNS_TRANSITION ?= $(FAULTSIM_TRANSITION_BUILD)
PATTERNS_TABLES = --procedures constraints/test_procedures.tsv --grades constraints/grades.sdc

.PHONY: stuck-at patterns patterns-only faultsim-selftest

$(FAULTSIM_BUILD)/engine: scripts/faultsim/engine.cpp
	@mkdir -p $(FAULTSIM_BUILD)
	g++ -O2 -std=c++17 -pthread -o $@ $<

stuck-at: $(FAULTSIM_BUILD)/engine $(FAULTSIM_CHAINS)
	$(PYTHON) scripts/faultsim/faultsim.py $(FAULTSIM_MODEL) --output $(FAULTSIM_BUILD) \
	    --min-test-coverage $(FAULTSIM_MIN_TEST_COVERAGE) $(FAULTSIM_ARGS)

# The STIL file is read back and graded again, and must detect exactly the
# faults of each set's grading.
patterns: $(PATTERNS_SETS)
	@$(MAKE) --no-print-directory patterns-only

# The gradings as they stand, without running them again
patterns-only: $(FAULTSIM_BUILD)/engine
	$(PYTHON) scripts/patterns/stil.py --patterns $(FAULTSIM_BUILD)/patterns.txt --chains $(FAULTSIM_CHAINS) \
	    $(if $(filter transition,$(PATTERNS_SETS)),--transition $(PATTERNS_TRANSITION)/patterns.txt) \
	    $(PATTERNS_TABLES) --tester-time $(FAULTSIM_BUILD)/tester_time.txt --output $(PATTERNS_STIL)
	$(PYTHON) scripts/patterns/regrade.py $(FAULTSIM_MODEL) --stil $(PATTERNS_STIL) --graded $(FAULTSIM_BUILD) \
	    $(if $(filter transition,$(PATTERNS_SETS)),--transition $(PATTERNS_TRANSITION) \
	    --procedures $(FAULTSIM_PROCEDURES) --toggle-cap $(FAULTSIM_TOGGLE_CAP)) \
	    --output $(FAULTSIM_BUILD)/regrade

faultsim-selftest: $(FAULTSIM_BUILD)/engine
	$(PYTHON) scripts/faultsim/selftest.py --engine $< --liberty $(PLATFORM_DIR)/lib/NLDM \
	    --output $(FAULTSIM_BUILD)/selftest

# Transition coverage, launch on capture, with the same simulator and holds.
# Each procedure of the table is graded in turn on the faults the one before
# left. The bar applies to the faults outside the scan path and the clock
# pins. The cap on the scan cells that change at the launch pulse follows
# from 1.25 times the workload's power, fitted on measured capture windows
# (run 22), and half of the pseudo-random load's blocks hold their quiet
# state to stay under it. The first fit had no window between 1,000 and
# 3,750 toggles and gave 2,600, whose set drew 1.32 times the workload; the
# line through the low windows and that set's gives 2,150. Targets that PODEM gives
# up on go to the engine's SAT solver, and a target past its conflict limit
# stays aborted.
FAULTSIM_TRANSITION_BUILD ?= $(FAULTSIM_BUILD)/transition
FAULTSIM_PROCEDURES ?= constraints/test_procedures.tsv
FAULTSIM_TRANSITION_MIN_TEST_COVERAGE ?= 90
FAULTSIM_TOGGLE_CAP ?= 2150
FAULTSIM_TRANSITION_BACKTRACKS ?= 10
FAULTSIM_TRANSITION_SAT_CONFLICTS ?= 10000
FAULTSIM_TRANSITION_RANDOM ?= 32768
FAULTSIM_TRANSITION_RANDOM_SHARE ?= 2
FAULTSIM_TRANSITION_ARGS ?=

.PHONY: transition

transition: $(FAULTSIM_BUILD)/engine $(FAULTSIM_CHAINS)
	$(PYTHON) scripts/faultsim/faultsim.py --transition --procedures $(FAULTSIM_PROCEDURES) $(FAULTSIM_MODEL) \
	    --toggle-cap $(FAULTSIM_TOGGLE_CAP) --backtracks $(FAULTSIM_TRANSITION_BACKTRACKS) \
	    --sat-conflicts $(FAULTSIM_TRANSITION_SAT_CONFLICTS) --random $(FAULTSIM_TRANSITION_RANDOM) \
	    --random-share $(FAULTSIM_TRANSITION_RANDOM_SHARE) --output $(FAULTSIM_TRANSITION_BUILD) --min-test-coverage $(FAULTSIM_TRANSITION_MIN_TEST_COVERAGE) \
	    $(FAULTSIM_TRANSITION_ARGS)

# The graded pattern file read back must detect exactly the grading's faults,
# with the same unloads and launch toggles
.PHONY: transition-regrade

transition-regrade: $(FAULTSIM_BUILD)/engine
	$(PYTHON) scripts/faultsim/faultsim.py --transition --regrade $(FAULTSIM_TRANSITION_BUILD) \
	    --procedures $(FAULTSIM_PROCEDURES) $(FAULTSIM_MODEL) --toggle-cap $(FAULTSIM_TOGGLE_CAP) \
	    --output $(FAULTSIM_TRANSITION_BUILD)/regrade

# Power of a sign-off run by group, unit, clock gate and clock tree level:
# make power-groups POWER_SIGNOFF=build/signoff/record_brodick_cfr POWER_OUT=runs/16_power_release3_1062.rst
# An earlier run is put beside it with POWER_BEFORE=build/signoff/... POWER_BEFORE_NETLIST=build/.../final.v
POWER_NETLIST ?= $(FLOW_BUILD)/final.v
POWER_REGISTERS ?= $(dir $(POWER_NETLIST))synth_registers.tsv
POWER_BEFORE_REGISTERS ?= $(dir $(POWER_BEFORE_NETLIST))synth_registers.tsv

.PHONY: power-groups

power-groups:
	$(PYTHON) scripts/power_groups.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) \
	    --registers $(POWER_REGISTERS) --out $(POWER_OUT) \
	    $(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-netlist $(POWER_BEFORE_NETLIST) \
	    --before-registers $(POWER_BEFORE_REGISTERS))

# Hold buffers of a routed netlist by chain, mode, cause and unit:
# make hold-buffers HOLD_NETLIST=build/release3/final.v HOLD_OUT=build/release3_hold.rst
# The report goes to standard output without HOLD_OUT.
HOLD_NETLIST ?= $(FLOW_BUILD)/final.v

.PHONY: hold-buffers

hold-buffers:
	$(PYTHON) scripts/hold_buffers.py $(HOLD_NETLIST) --lef-dir $(PLATFORM_DIR)/lef $(if $(HOLD_OUT),--out $(HOLD_OUT))

# Scan chain wire length and gate-domain changes of the routed layout, beside
# an earlier layout's with CHAIN_BEFORE=build/release4/flow
CHAIN_DEF ?= $(FLOW_BUILD)/final.def

.PHONY: chain-report

chain-report:
	$(PYTHON) scripts/chain_report.py --def $(CHAIN_DEF) --chains $(dir $(CHAIN_DEF))chains \
	    $(if $(CHAIN_BEFORE),--before-def $(CHAIN_BEFORE)/final.def --before-chains $(CHAIN_BEFORE)/chains) \
	    $(if $(CHAIN_OUT),--out $(CHAIN_OUT))

# Delay-annotated runs of the routed netlist, part of the release build
include tools/sdf.mk
