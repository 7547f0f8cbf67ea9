# Delay-annotated gate-level runs of the routed netlist in Poppy: the layout's
# SDF at SS and FF from laypnr, timed cell and macro models, timing checks on.
# Needs tools/flow.mk, tools/netlist.mk and the stuck-at block of the Makefile.

SDF_BUILD ?= build/sdf
SDF_LAYOUT ?= $(FLOW_BUILD)
SDF_NETLIST ?= $(SDF_LAYOUT)/final.v
SDF_DESCRIPTION ?= $(TEST_PROGRAM_CHAINS)
SDF_MBIST_DESCRIPTION ?= $(TEST_PROGRAM_MBIST)
SDF_THREADS ?= 4
SDF_SIM_THREADS ?= 4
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
# -tchk_xgen: notifiers set unknown values; a report alone would switch it off.
SDF_OPTIONS := +neg_tchk -sdf_macro none -sdf_port_wires -tchk_xgen

.PHONY: sdf sdf-shift sdf-mbist sdf-patterns sdf-planted sdf-runs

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

sdf_word = $(word $(2),$(subst @, ,$(1)))

$(sdf_mbist_runs): sdf-mbist@%: $(SDF_BUILD)/first_stages.svh $(SDF_MBIST_DESCRIPTION) $(SDF_DESCRIPTION)
	@$(MAKE) --no-print-directory $(SDF_LAYOUT)/final_$(call sdf_word,$*,1).sdf
	@mkdir -p $(SDF_BUILD)/mbist_$(subst @,_,$*)
	@$(PYTHON) scripts/test_program.py mbist-bench --mbist $(SDF_MBIST_DESCRIPTION) --chains $(SDF_DESCRIPTION) \
	    --output $(SDF_BUILD)/mbist_$(subst @,_,$*)/mbist_program.svh
	$(call sdf_sim,mbist_tb,$(call sdf_word,$*,1),$(SDF_BUILD)/mbist_$(subst @,_,$*),\
	    +core_period_ps=$(SDF_CORE_PS_$(call sdf_word,$*,2)) $(if $(filter fault,$(call sdf_word,$*,3)),$(MBIST_FAULT)))

sdf-runs:
	@start=$$(date +%s); status=0; \
	for target in sdf sdf-shift sdf-mbist sdf-patterns sdf-planted; do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory -k $$target || status=1; \
	    echo "SDF TIME: make $$target took $$(( $$(date +%s) - begin )) s"; \
	done; \
	echo "SDF TIME: make sdf-runs took $$(( $$(date +%s) - start )) s"; \
	exit $$status
