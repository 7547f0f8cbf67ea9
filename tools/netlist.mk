# Checks on the flow's netlists: equivalence with eqcheck, and gate-level runs
# in Poppy of the benches in tests/netlist (reset from X, scan shift, MBIST).
# Needs tools/flow.mk for FLOW_BUILD, PLATFORM_DIR and the settings.

include tools/eqcheck.mk

NETLIST_BUILD ?= build/netlist
NETLIST_POPPY ?= poppy
NETLIST_SIM_THREADS ?= 4
NETLIST_MACROS ?= $(wildcard sim/macros/*.v)

XPROP_NETLISTS ?= $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/dplace.v
# +scan_out_free reports an unknown scan_out without failing on it
XPROP_ARGS ?=
SCAN_NETLIST ?= $(FLOW_BUILD)/dplace.v
SCAN_CHAINS ?= $(FLOW_BUILD)/chains
MBIST_NETLIST ?= $(FLOW_BUILD)/dplace.v
MBIST_FAULT ?= +fault_memory=7 +fault_address=77 +fault_bit=40 +fault_value=0

# One run: $(call netlist_sim,BENCH,NETLIST,FOLDER,PLUSARGS). Four states from
# X, no timing. A run passes on exit 0 with the bench's own PASS line.
define netlist_sim
	@mkdir -p $(3)
	@$(PYTHON) scripts/netlist_cells.py --netlist $(2) --kit $(PLATFORM_DIR)/verilog/stdcell \
	    $(foreach model,$(wildcard sim/cells/*.v),--own $(model)) $(foreach model,$(NETLIST_MACROS),--macros $(model)) \
	    --include tests/netlist --bench tests/netlist/$(1).sv --output $(3)/cells.v --filelist $(3)/$(1).f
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

.PHONY: xprop scan-sim mbist-sim netlist-checks $(xprop_runs)

# The detailed placement stage writes its netlist beside the database
$(FLOW_BUILD)/dplace.v: $(FLOW_BUILD)/dplace.odb
	@test -f $@ || { echo "NETLIST FAIL: the dplace stage wrote no $@"; exit 1; }

# Control outputs known after the resets, on each netlist
xprop: $(xprop_runs)

$(xprop_runs): xprop@%: %
	$(call netlist_sim,xprop_tb,$*,$(NETLIST_BUILD)/xprop/$(basename $(notdir $*)),$(XPROP_ARGS))

# Shift through every chain against the chain descriptions
scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(NETLIST_BUILD)/scan
	$(PYTHON) scripts/scan_chains.py $(SCAN_CHAINS) $(NETLIST_BUILD)/scan/scan_chains.svh
	$(call netlist_sim,scan_tb,$(SCAN_NETLIST),$(NETLIST_BUILD)/scan)

# A clean MBIST run must pass and one with a stuck bit must name its memory
mbist-sim: $(MBIST_NETLIST)
	$(call netlist_sim,mbist_tb,$(MBIST_NETLIST),$(NETLIST_BUILD)/mbist_pass)
	$(call netlist_sim,mbist_tb,$(MBIST_NETLIST),$(NETLIST_BUILD)/mbist_fault,$(MBIST_FAULT))

netlist-checks: equiv xprop scan-sim mbist-sim
