# Delay-annotated gate-level runs of the routed netlist in Poppy: the layout's
# SDF at SS and FF from laypnr, timed cell and macro models, timing checks on.
# Needs tools/flow.mk, tools/netlist.mk and the stuck-at block of the Makefile.

SDF_BUILD ?= build/sdf
SDF_LAYOUT ?= $(FLOW_BUILD)
SDF_NETLIST ?= $(SDF_LAYOUT)/final.v
SDF_DESCRIPTION ?= $(TEST_PROGRAM_CHAINS)
SDF_MBIST_DESCRIPTION ?= $(TEST_PROGRAM_MBIST)
SDF_THREADS ?= 4
# sdf-runs runs four simulations at a time on one thread each, since a second
# thread did not make one run faster
SDF_JOBS ?= 4
SDF_SIM_THREADS ?= 1
SDF_CORNERS := slow fast
SDF_GRADES := 1062 1250

# SS runs take the late values of the file, FF runs the early ones
SDF_MTM_slow := max
SDF_MTM_fast := min

# Clock periods in ps. The bench's clocks step in whole ps, so the base
# grade's 941.176 ps core period runs at 941 ps.
SDF_SHIFT_PS := 10000
SDF_CORE_PS_1062 := 941
SDF_CORE_PS_1250 := 800

# -sdf_macro none: the macro models keep their own specify blocks, which the
# simulator would otherwise replace by checks at the pins without notifiers.
# -sdf_port_wires: the wires to the design's output ports take their delays.
# -tchk_xgen: notifiers set unknown values, which -sdf or a report alone
# would switch off.
SDF_OPTIONS := +neg_tchk -sdf_macro none -sdf_port_wires -tchk_xgen

.PHONY: sdf sdf-shift sdf-mbist sdf-patterns sdf-planted sdf-runs sdf-checks

# One corner a laypnr session
$(SDF_LAYOUT)/final_%.sdf: $(SDF_LAYOUT)/final.odb $(SDF_LAYOUT)/final.spef $(FLOW_SCRIPTS)/sdf.tcl $(FLOW_SCRIPTS)/load.tcl
	@mkdir -p $(SDF_LAYOUT)/logs
	@start=$$(date +%s); \
	SDF_CORNER=$* SDF_THREADS=$(SDF_THREADS) FLOW_BUILD=$(SDF_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYPNR) -threads $(SDF_THREADS) -exit $(FLOW_SCRIPTS)/sdf.tcl > $(SDF_LAYOUT)/logs/sdf_$*.log 2>&1 \
	    || { grep -E 'Error|ERROR' $(SDF_LAYOUT)/logs/sdf_$*.log | tail -20; exit 1; }; \
	grep -E '^sdf:|STA-3198' $(SDF_LAYOUT)/logs/sdf_$*.log; \
	echo "SDF TIME: $@ took $$(( $$(date +%s) - start )) s"

sdf: $(foreach corner,$(SDF_CORNERS),$(SDF_LAYOUT)/final_$(corner).sdf)

# First stages of the synchronizers, whose checks are off
$(SDF_BUILD)/first_stages.svh: $(SDF_NETLIST) scripts/sdf_runs.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sdf_runs.py stages --netlist $(SDF_NETLIST) --list $(SDF_BUILD)/first_stages.txt --output $@

# One run: $(call sdf_sim,BENCH,CORNER,FOLDER,PLUSARGS[,SDF]). It passes on
# exit 0 with the bench's own PASS line, every cell annotated and no
# timing-check violation outside the first stages.
define sdf_sim
	@mkdir -p $(3)
	@$(PYTHON) scripts/netlist_cells.py --timed --netlist $(SDF_NETLIST) --kit $(PLATFORM_DIR)/verilog/stdcell \
	    $(foreach model,$(wildcard sim/cells/*.v),--own $(model)) $(foreach model,$(NETLIST_MACROS),--macros $(model)) \
	    --include $(NETLIST_TESTS) --include $(SDF_BUILD) --bench $(NETLIST_TESTS)/$(1).sv \
	    --output $(3)/cells.v --filelist $(3)/$(1).f
	@rm -f $(3)/tchk.txt $(3)/$(1).log
	@start=$$(date +%s); \
	$(NETLIST_POPPY) sim -f $(3)/$(1).f --top $(1) --seed 1 --threads $(SDF_SIM_THREADS) --cache $(3)/cache \
	    +define+NETLIST_TIMED $(SDF_OPTIONS) -sdf $(SDF_MTM_$(2)):$(1).dut=$(or $(5),$(SDF_LAYOUT)/final_$(2).sdf) \
	    -tchk_report $(3)/tchk.txt $(4) > $(3)/$(1).log 2>&1; \
	status=$$?; \
	grep -E 'PASS|FAIL|MISMATCH|ERROR|[Ee]rror:|^\[tchk\]' $(3)/$(1).log | head -40; \
	echo "SDF TIME: $(1) at $(2) in $(3) took $$(( $$(date +%s) - start )) s (exit $$status)"; \
	$(PYTHON) scripts/sdf_runs.py annotation --netlist $(SDF_NETLIST) --sdf $(or $(5),$(SDF_LAYOUT)/final_$(2).sdf) \
	    --log $(3)/$(1).log --layout $(SDF_LAYOUT)/final.def || status=1; \
	$(PYTHON) scripts/sdf_runs.py violations --report $(3)/tchk.txt --stages $(SDF_BUILD)/first_stages.txt \
	    --scope $(1).dut --run $(3) || status=1; \
	[ $$status -eq 0 ] && grep -q '^[A-Z]* PASS' $(3)/$(1).log \
	    || { echo "SDF FAIL: $(1) at $(2), see $(3)/$(1).log"; exit 1; }
endef

sdf_shift_runs := $(addprefix sdf-shift@,$(SDF_CORNERS))
sdf_mbist_runs := $(foreach corner,$(SDF_CORNERS),$(foreach grade,$(SDF_GRADES),\
    sdf-mbist@$(corner)@$(grade)@pass sdf-mbist@$(corner)@$(grade)@fault))

.PHONY: $(sdf_shift_runs) $(sdf_mbist_runs)

# Chain shift of every chain at 10 ns
sdf-shift: $(sdf_shift_runs)

$(sdf_shift_runs): sdf-shift@%: $(SDF_LAYOUT)/final_%.sdf $(SDF_BUILD)/first_stages.svh $(SDF_DESCRIPTION)
	@mkdir -p $(SDF_BUILD)/shift_$*
	@$(PYTHON) scripts/scan_chains.py $(SDF_DESCRIPTION) $(SDF_BUILD)/shift_$*/scan_chains.svh
	$(call sdf_sim,scan_tb,$*,$(SDF_BUILD)/shift_$*,+shift_period_ps=$(SDF_SHIFT_PS))

# MBIST at each grade's core period, clean and with the stuck bit of mbist-sim
sdf-mbist: $(sdf_mbist_runs)

define sdf_mbist_rule
sdf-mbist@$(1)@$(2)@$(3): $(SDF_LAYOUT)/final_$(1).sdf $(SDF_BUILD)/first_stages.svh $(SDF_MBIST_DESCRIPTION) $(SDF_DESCRIPTION)
	@mkdir -p $(SDF_BUILD)/mbist_$(1)_$(2)_$(3)
	@$(PYTHON) scripts/test_program.py mbist-bench --mbist $(SDF_MBIST_DESCRIPTION) --chains $(SDF_DESCRIPTION) \
	    --output $(SDF_BUILD)/mbist_$(1)_$(2)_$(3)/mbist_program.svh
	$$(call sdf_sim,mbist_tb,$(1),$(SDF_BUILD)/mbist_$(1)_$(2)_$(3),+core_period_ps=$(SDF_CORE_PS_$(2)) $(if $(filter fault,$(3)),$(MBIST_FAULT)))
endef

$(foreach corner,$(SDF_CORNERS),$(foreach grade,$(SDF_GRADES),$(foreach run,pass fault,\
    $(eval $(call sdf_mbist_rule,$(corner),$(grade),$(run))))))

# Serial sample of the STIL file's stuck-at and transition patterns at each
# grade's capture periods (the file's Timing block of the grade)
SDF_PATTERNS_STIL ?= $(PATTERNS_STIL)
SDF_PATTERN_DIRECTED ?= 4
SDF_PATTERN_OTHERS ?= 4
SDF_TRANSITION_DIRECTED ?= 4
SDF_TRANSITION_OTHERS ?= 2
sdf_pattern_runs := $(foreach corner,$(SDF_CORNERS),$(foreach grade,$(SDF_GRADES),sdf-patterns@$(corner)@$(grade)))

.PHONY: $(sdf_pattern_runs) sdf-planted-run

sdf-patterns: $(sdf_pattern_runs)

# The transition set is checked for last, so that the stuck-at sample runs
# while the STIL file holds no transition set yet.
define sdf_pattern_rule
sdf-patterns@$(1)@$(2): $(SDF_LAYOUT)/final_$(1).sdf $(SDF_BUILD)/first_stages.svh
	@test -f $(SDF_PATTERNS_STIL) || { echo "SDF FAIL: no STIL file $(SDF_PATTERNS_STIL)"; exit 1; }
	@mkdir -p $(SDF_BUILD)/patterns_$(1)_$(2)
	$(PYTHON) scripts/patterns/serial.py --stil $(SDF_PATTERNS_STIL) --grade $(2) --directed $(SDF_PATTERN_DIRECTED) \
	    --others $(SDF_PATTERN_OTHERS) --transition-directed $(SDF_TRANSITION_DIRECTED) \
	    --transition-others $(SDF_TRANSITION_OTHERS) --output $(SDF_BUILD)/patterns_$(1)_$(2) \
	    | tee $(SDF_BUILD)/patterns_$(1)_$(2)/serial.txt
	$$(call sdf_sim,pattern_tb,$(1),$(SDF_BUILD)/patterns_$(1)_$(2))
	@grep -q 'loc_' $(SDF_BUILD)/patterns_$(1)_$(2)/serial.txt \
	    || { echo "SDF FAIL: $(SDF_PATTERNS_STIL) holds no transition patterns; the stuck-at sample ran alone"; exit 1; }
endef

$(foreach corner,$(SDF_CORNERS),$(foreach grade,$(SDF_GRADES),$(eval $(call sdf_pattern_rule,$(corner),$(grade)))))

# A copy of the SS file with one LVT flop's clock to output slowed past the
# period. The flop is chosen on the at-speed sample itself: the sample's
# captures are graded alone by the fault simulator, and the first LVT flop on
# clk_core by name whose output the sample detects slow to rise and slow to
# fall is slowed (scripts/patterns/sample_faults.py). Release 5.0's first
# build slowed a flop chosen on release 4.0's set, which the new sample did
# not reach. The at-speed transition sample at 800 ps must fail, only on
# cells that the flop reaches, and the stuck-at sample with the same file
# must pass, since its capture comes more than 10 ns after the last shift.
# 1200 ps keeps the late edge clear of the next pulses of both
# launch-on-capture procedures. SDF_PLANTED_CELL=NAME slows a given flop.
SDF_PLANTED_CELL ?=
SDF_PLANTED_PIN ?= QN
SDF_PLANTED_ADD ?= 1200
SDF_PLANTED_GRADE ?= 1250
SDF_PLANTED := $(SDF_BUILD)/planted
SDF_PLANTED_SDF := $(SDF_PLANTED)/final_slow_planted.sdf
SDF_PLANTED_CHOICE := $(SDF_PLANTED)/cell.txt

sdf-planted: $(SDF_LAYOUT)/final_slow.sdf $(SDF_BUILD)/first_stages.svh $(SDF_DESCRIPTION) $(FAULTSIM_BUILD)/engine
	@test -f $(SDF_PATTERNS_STIL) || { echo "SDF FAIL: no STIL file $(SDF_PATTERNS_STIL)"; exit 1; }
	@mkdir -p $(SDF_PLANTED)
	$(PYTHON) scripts/patterns/serial.py --stil $(SDF_PATTERNS_STIL) --grade $(SDF_PLANTED_GRADE) --directed 0 --others 0 \
	    --transition-directed $(SDF_TRANSITION_DIRECTED) --transition-others $(SDF_TRANSITION_OTHERS) \
	    --output $(SDF_PLANTED)/transition | tee $(SDF_PLANTED)/transition_serial.txt
	$(if $(SDF_PLANTED_CELL),printf '%s\n' '$(SDF_PLANTED_CELL)' > $(SDF_PLANTED_CHOICE),\
	$(PYTHON) scripts/patterns/sample_faults.py $(FAULTSIM_MODEL) --procedures $(FAULTSIM_PROCEDURES) \
	    --toggle-cap $(FAULTSIM_TOGGLE_CAP) --transition $(PATTERNS_TRANSITION) \
	    --sampled $(SDF_PLANTED)/transition/sampled.txt --description $(SDF_DESCRIPTION) \
	    --output $(SDF_PLANTED)/sample --choice $(SDF_PLANTED_CHOICE))
	cell=$$(cat $(SDF_PLANTED_CHOICE)); \
	$(PYTHON) scripts/sdf_runs.py plant --sdf $(SDF_LAYOUT)/final_slow.sdf --instance "$$cell" \
	    --pin $(SDF_PLANTED_PIN) --add $(SDF_PLANTED_ADD) --output $(SDF_PLANTED_SDF)
	$(PYTHON) scripts/patterns/serial.py --stil $(SDF_PATTERNS_STIL) --grade $(SDF_PLANTED_GRADE) \
	    --directed $(SDF_PATTERN_DIRECTED) --others $(SDF_PATTERN_OTHERS) --output $(SDF_PLANTED)/stuck_at
	@status=0; cell=$$(cat $(SDF_PLANTED_CHOICE)); \
	$(MAKE) --no-print-directory sdf-planted-run SDF_PLANTED_RUN=stuck_at || status=1; \
	$(MAKE) --no-print-directory sdf-planted-run SDF_PLANTED_RUN=transition || true; \
	grep -q 'loc_' $(SDF_PLANTED)/transition_serial.txt \
	    || { echo "SDF FAIL: $(SDF_PATTERNS_STIL) holds no transition patterns to fail"; status=1; }; \
	$(PYTHON) scripts/sdf_runs.py planted --netlist $(SDF_NETLIST) --chains $(SDF_DESCRIPTION) \
	    --instance "$$cell" --log $(SDF_PLANTED)/transition/pattern_tb.log || status=1; \
	exit $$status

# One run with the planted file, without prerequisites. Every mismatch is
# listed, so that the check sees each failing bit.
sdf-planted-run:
	$(call sdf_sim,pattern_tb,slow,$(SDF_PLANTED)/$(SDF_PLANTED_RUN),+mismatch_list=100000,$(SDF_PLANTED_SDF))

# The checks on small cases of their own, written by tests/cases/sdf, a few
# seconds: a cell without an entry and a violation on a data flop must fail
# them, one on a first stage must not.
SDF_CASES := $(SDF_BUILD)/checks/cases

sdf-checks:
	@mkdir -p $(SDF_BUILD)/checks
	$(PYTHON) tests/cases/sdf/write_cases.py $(SDF_CASES)
	$(PYTHON) scripts/sdf_runs.py stages --netlist $(SDF_CASES)/netlist.v --list $(SDF_BUILD)/checks/stages.txt \
	    --output $(SDF_BUILD)/checks/stages.svh
	@grep -q '^u_sync.meta' $(SDF_BUILD)/checks/stages.txt || { echo "SDF FAIL: the small case's first stage not found"; exit 1; }
	@! $(PYTHON) scripts/sdf_runs.py annotation --netlist $(SDF_CASES)/netlist.v --sdf $(SDF_CASES)/missing_cell.sdf \
	    --log $(SDF_CASES)/missing_cell.log || { echo "SDF FAIL: the annotation check passed a missing cell"; exit 1; }
	$(PYTHON) scripts/sdf_runs.py violations --report $(SDF_CASES)/first_stage_only.txt \
	    --stages $(SDF_BUILD)/checks/stages.txt --scope bench.dut --run first-stage
	@! $(PYTHON) scripts/sdf_runs.py violations --report $(SDF_CASES)/data_flop_setup.txt \
	    --stages $(SDF_BUILD)/checks/stages.txt --scope bench.dut --run data-flop \
	    || { echo "SDF FAIL: the violation check passed a setup violation"; exit 1; }
	@echo "SDF PASS: the checks fail a missing cell and a data flop's violation, and pass a first stage's"

sdf-runs:
	@start=$$(date +%s); status=0; \
	for target in sdf sdf-shift sdf-mbist sdf-patterns sdf-planted; do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory -k -j$(SDF_JOBS) $$target || status=1; \
	    echo "SDF TIME: make $$target took $$(( $$(date +%s) - begin )) s"; \
	done; \
	echo "SDF TIME: make sdf-runs took $$(( $$(date +%s) - start )) s"; \
	exit $$status
