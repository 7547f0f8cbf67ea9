# Checks on the flow's netlists: equivalence with eqcheck, and gate-level runs
# in Poppy of the benches in tests/netlist (reset from X, scan shift, MBIST);
# then the routed layout's own targets. Needs tools/flow.mk for FLOW_BUILD,
# PLATFORM_DIR, LAYPNR_RUN and the settings.

include tools/eqcheck.mk

NETLIST_BUILD ?= build/netlist
NETLIST_POPPY ?= poppy
NETLIST_SIM_THREADS ?= 4
NETLIST_MACROS ?= $(wildcard sim/macros/*.v)
NETLIST_TESTS := tests/netlist

XPROP_NETLISTS ?= $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/dplace.v
# +scan_out_free reports an unknown scan_out without failing on it
XPROP_ARGS ?=
SCAN_NETLIST ?= $(FLOW_BUILD)/dplace.v
SCAN_CHAINS ?= $(FLOW_BUILD)/chains
SCAN_REGISTERS ?= $(FLOW_BUILD)/synth_registers.tsv
MBIST_NETLIST ?= $(FLOW_BUILD)/dplace.v
MBIST_FAULT ?= +fault_memory=7 +fault_address=77 +fault_bit=40 +fault_value=0

# Test program descriptions that the shift and MBIST benches read. Runs on the
# routed netlist read the hand-off views; other runs get descriptions of their
# own netlist, made by the same generator.
SCAN_DESCRIPTION ?= $(NETLIST_BUILD)/test_program/$(FLOW_TOP)_chains.json
MBIST_DESCRIPTION ?= $(NETLIST_BUILD)/test_program/$(FLOW_TOP)_mbist.json
MBIST_CHAIN_DESCRIPTION ?= $(SCAN_DESCRIPTION)

# Routed netlist and its chains, as the final stage writes them
ROUTED_NETLIST ?= $(FLOW_BUILD)/final.v
ROUTED_CHAINS ?= $(FLOW_BUILD)/chains
LAYOUT_DEF ?= $(FLOW_BUILD)/final.def
LAYOUT_LOGS ?= $(FLOW_BUILD)/logs
LAYOUT_ARRIVALS ?= $(NETLIST_BUILD)/layout/arrivals.txt

# One run: $(call netlist_sim,BENCH,NETLIST,FOLDER,PLUSARGS). Four states from
# X, no timing. A run passes on exit 0 with the bench's own PASS line.
define netlist_sim
	@mkdir -p $(3)
	@$(PYTHON) scripts/netlist_cells.py --netlist $(2) --kit $(PLATFORM_DIR)/verilog/stdcell \
	    $(foreach model,$(wildcard sim/cells/*.v),--own $(model)) $(foreach model,$(NETLIST_MACROS),--macros $(model)) \
	    --include $(NETLIST_TESTS) --bench $(NETLIST_TESTS)/$(1).sv --output $(3)/cells.v --filelist $(3)/$(1).f
	@start=$$(date +%s%N); \
	$(NETLIST_POPPY) sim -f $(3)/$(1).f --top $(1) --seed 1 --threads $(NETLIST_SIM_THREADS) --cache $(3)/cache \
	    $(4) > $(3)/$(1).log 2>&1; \
	status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep -E 'PASS|FAIL|NOTE|ERROR|[Ee]rror:' $(3)/$(1).log | head -40; \
	echo "NETLIST TIME: $(1) on $(2) took $$((ms / 1000)).$$((ms % 1000 / 100)) s (exit $$status)"; \
	[ $$status -eq 0 ] && grep -q '^[A-Z]* PASS' $(3)/$(1).log \
	    || { echo "NETLIST FAIL: $(1) on $(2), see $(3)/$(1).log"; exit 1; }
endef

xprop_runs := $(addprefix xprop@,$(XPROP_NETLISTS))

.PHONY: xprop scan-sim mbist-sim netlist-checks routed-checks check-layout $(xprop_runs)

# The detailed placement stage writes its netlist beside the database
$(FLOW_BUILD)/dplace.v: $(FLOW_BUILD)/dplace.odb
	@test -f $@ || { echo "NETLIST FAIL: the dplace stage wrote no $@"; exit 1; }

# Control outputs known after the resets, on each netlist
xprop: $(xprop_runs)

$(xprop_runs): xprop@%: %
	$(call netlist_sim,xprop_tb,$*,$(NETLIST_BUILD)/xprop/$(basename $(notdir $*)),$(XPROP_ARGS))

# Made again on every call, since the netlist named may change between calls;
# the generator leaves an unchanged file untouched.
$(NETLIST_BUILD)/test_program/$(FLOW_TOP)_chains.json: $(SCAN_NETLIST) FORCE
	$(PYTHON) scripts/test_program.py chains --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --registers $(SCAN_REGISTERS) --settings $(FLOW_SETTINGS) --output $@

$(NETLIST_BUILD)/test_program/$(FLOW_TOP)_mbist.json: FORCE
	$(PYTHON) scripts/test_program.py mbist --output $@

# Shift through every chain against the chain description
scan-sim: $(SCAN_NETLIST) $(SCAN_DESCRIPTION)
	@mkdir -p $(NETLIST_BUILD)/scan
	$(PYTHON) scripts/scan_chains.py $(SCAN_DESCRIPTION) $(NETLIST_BUILD)/scan/scan_chains.svh
	$(call netlist_sim,scan_tb,$(SCAN_NETLIST),$(NETLIST_BUILD)/scan)

# A clean MBIST run must pass and one with a stuck bit must name its memory.
# Both follow the MBIST description's TAP steps and figures.
mbist-sim: $(MBIST_NETLIST) $(MBIST_DESCRIPTION) $(MBIST_CHAIN_DESCRIPTION)
	@for run in mbist_pass mbist_fault; do \
	    $(PYTHON) scripts/test_program.py mbist-bench --mbist $(MBIST_DESCRIPTION) --chains $(MBIST_CHAIN_DESCRIPTION) \
	        --output $(NETLIST_BUILD)/$$run/mbist_program.svh || exit 1; \
	done
	$(call netlist_sim,mbist_tb,$(MBIST_NETLIST),$(NETLIST_BUILD)/mbist_pass)
	$(call netlist_sim,mbist_tb,$(MBIST_NETLIST),$(NETLIST_BUILD)/mbist_fault,$(MBIST_FAULT))

netlist-checks: equiv xprop scan-sim mbist-sim

# The three runs on the routed netlist, each in a folder of its own, with the
# hand-off descriptions of the test program. All three run even when one fails
# (-k), and any failure fails the target.
routed-checks: $(ROUTED_NETLIST)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k scan-sim mbist-sim xprop NETLIST_BUILD=$(NETLIST_BUILD)/routed \
	    SCAN_NETLIST=$(ROUTED_NETLIST) SCAN_CHAINS=$(ROUTED_CHAINS) MBIST_NETLIST=$(ROUTED_NETLIST) \
	    SCAN_DESCRIPTION=$(TEST_PROGRAM_CHAINS) MBIST_DESCRIPTION=$(TEST_PROGRAM_MBIST) \
	    XPROP_NETLISTS=$(ROUTED_NETLIST) XPROP_ARGS="$(XPROP_ARGS)"; \
	status=$$?; \
	echo "NETLIST TIME: routed checks on $(ROUTED_NETLIST) took $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && echo "NETLIST PASS: routed checks on $(ROUTED_NETLIST)" \
	    || { echo "NETLIST FAIL: routed checks on $(ROUTED_NETLIST)"; exit 1; }

# Mean clock arrival of the registers of clk_core and clk_axi on the extracted
# routed layout, at both corners. The flow prints it only on global-route
# estimates, which put clk_axi on the other side of clk_core.
$(NETLIST_BUILD)/layout/arrivals.txt: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef
	@mkdir -p $(@D)
	@printf '%s\n' 'set corners {slow fast}' 'source flow/scripts/load.tcl' 'set_thread_count $(FLOW_THREADS)' \
	    'load_design final' 'set ::clock_tree_built 1' 'load_constraints' \
	    'foreach corner $$corners { read_spef -corner $$corner $$build/final.spef }' \
	    'foreach corner $$corners { foreach clock {clk_core clk_axi} { puts "arrival $$clock $$corner [mean_clock_arrival $$clock $$corner]" } }' \
	    > $(@D)/arrivals.tcl
	$(LAYPNR_RUN) $(@D)/arrivals.tcl > $(@D)/arrivals.log 2>&1 || { grep -E 'Error|ERROR' $(@D)/arrivals.log | tail -20; exit 1; }
	grep '^arrival ' $(@D)/arrivals.log > $@

# Targets of the routed layout that sign-off does not judge: SLVT share,
# utilization and outline, pin sides, supply layers, clk_axi against clk_core
check-layout: $(LAYOUT_DEF) $(LAYOUT_ARRIVALS)
	$(PYTHON) scripts/check_layout.py --def $(LAYOUT_DEF) --settings $(FLOW_SETTINGS) \
	    --limits signoff/$(FLOW_TOP).limits.toml --logs $(LAYOUT_LOGS) --arrivals $(LAYOUT_ARRIVALS) --platform $(PLATFORM_DIR)
