# Layout flow: gatesyn for synthesis, laypnr for the stages from floorplan to the final
# database and its views, KLayout for the GDS.
# Each stage reads the last stage's database and saves its own under build/flow.
# A stage runs again when the content of its inputs changes (hashes, not dates).

FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3

FLOW_SCRIPTS := flow/scripts
FLOW_SETTINGS := flow/settings.tcl
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_TOP ?= $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['top'])")

# Settings that synthesis shares with the layout stages
flow_setting = $(shell sed -n 's/^set $(1) {\{0,1\}\([^}]*\)}\{0,1\}$$/\1/p' $(FLOW_SETTINGS))

# Speed grade of the constraints, for every stage and check
FLOW_GRADE ?= $(call flow_setting,grade)
export CFR_GRADE := $(FLOW_GRADE)

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_FINAL_FROM=$(FLOW_FINAL_FROM) \
    FLOW_HOLD_HOOK=tools/hooks/hold_repair.tcl
LAYPNR_RUN = $(FLOW_ENV) $(LAYPNR) -threads $(FLOW_THREADS) -exit

FLOW_STAGES := floorplan pdn scan place stitch dplace cts groute route fill final
flow_previous_floorplan := synth.v
flow_previous_pdn := floorplan.odb
flow_previous_scan := pdn.odb
flow_previous_place := scan.odb
flow_previous_stitch := place.odb
flow_previous_dplace := stitch.odb
flow_previous_cts := dplace.odb
flow_previous_groute := cts.odb
flow_previous_route := groute.odb
flow_previous_fill := route.odb
# The final database is the filled one, or the ECO round's when settings.tcl
# asks for one.
FLOW_FINAL_FROM := $(if $(filter 1,$(call flow_setting,eco_round)),eco,fill)
flow_previous_final := $(FLOW_FINAL_FROM).odb

.PHONY: synth floorplan pdn scan place stitch dplace cts groute route fill final eco views gds handoff bank-paths check-floorplan flow-ci flow-report flow-picture flow-picture-final power-sources tools-present FORCE
FORCE:

# Input hashes: rewritten only when the content or the tool version changes
# Each make writes its own temporary file, since the release build runs
# several makes at once that all check these hashes.
$(FLOW_BUILD)/hash/synth.sha: FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; cat tools/synth.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_RTL) design.json; } | sha256sum > $@.$$$$.new; \
	cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || mv $@.$$$$.new $@

$(FLOW_BUILD)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@{ $(LAYPNR) -version; cat $(FLOW_SCRIPTS)/$*.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SETTINGS) $(FLOW_SDC) tools/hooks/*.tcl \
	    $(if $(filter dplace,$*),$(FLOW_SCRIPTS)/spares.tcl) $(if $(filter floorplan,$*),flow/pins.tsv); } | sha256sum > $@.$$$$.new; \
	cmp -s $@.$$$$.new $@ && rm $@.$$$$.new || mv $@.$$$$.new $@

# Synthesis
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/hash/synth.sha
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	env FLOW_TOP=$(FLOW_TOP) FLOW_OUT=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_VT_LIST="$(call flow_setting,vt_list)" FLOW_DONT_USE="$(call flow_setting,dont_use)" \
	    FLOW_MACROS="$(call flow_setting,macros)" FLOW_RTL="$(FLOW_RTL)" FLOW_SDC=constraints/flow.sdc \
	    $(GATESYN) tools/synth.tcl > $(FLOW_BUILD)/logs/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	cp constraints/*.sdc $(FLOW_BUILD)/
	$(PYTHON) $(FLOW_SCRIPTS)/unit_cells.py $(FLOW_BUILD)/synth.v $(FLOW_TOP) > $(FLOW_BUILD)/reports/synth_units.rpt
	@grep -E 'FLOW-040|worst slack' $(FLOW_BUILD)/logs/synth.log

synth: $(FLOW_BUILD)/synth.v

# Layout stages
define flow_stage
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/hash/$(1).sha $(FLOW_BUILD)/$(flow_previous_$(1))
	@mkdir -p $(FLOW_BUILD)/logs
	$(LAYPNR_RUN) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { grep -E 'Error|ERROR' $(FLOW_BUILD)/logs/$(1).log | tail -20; exit 1; }
	@grep -E '^(floorplan|scan|cts|groute|route|final|eco|stage):' $(FLOW_BUILD)/logs/$(1).log || true

$(1): $(FLOW_BUILD)/$(1).odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# ECO round on the filled database
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/hash/eco.sha $(FLOW_BUILD)/fill.odb
	$(LAYPNR_RUN) $(FLOW_SCRIPTS)/eco.tcl > $(FLOW_BUILD)/logs/eco.log 2>&1 || { grep -E 'Error|ERROR' $(FLOW_BUILD)/logs/eco.log | tail -20; exit 1; }
	@grep -E '^(eco|stage):' $(FLOW_BUILD)/logs/eco.log || true

eco: $(FLOW_BUILD)/eco.odb

# The final stage writes these beside its database; rules that need them
# depend on final.odb, since make does not look at a file again that it made
# with no recipe.
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb

# Hand-off views and their checks
include tools/views.mk

KLAYOUT ?= klayout
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(call flow_setting,macros),$(PLATFORM_DIR)/lef/$(macro).lef)
FLOW_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The fakeram and fakeregfile macros have no layout and stay black boxes.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_SCRIPTS)/gds.py
	$(KLAYOUT) -zz -r $(FLOW_SCRIPTS)/gds.py -rd def_file=$(FLOW_BUILD)/final.def \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS)" -rd cells="$(FLOW_CELL_GDS)" \
	    -rd top=$(FLOW_TOP) -rd allow_empty='fake.*' -rd out=$@ > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@grep '^gds: wrote' $(FLOW_BUILD)/logs/gds.log

gds: $(FLOW_BUILD)/final.gds

# Reports and checks
flow-report: $(FLOW_BUILD)/dplace.odb
	@mkdir -p $(FLOW_BUILD)/reports
	REPORT_STAGE=dplace REPORT_MODE=func $(LAYPNR_RUN) $(FLOW_SCRIPTS)/report.tcl > $(FLOW_BUILD)/logs/report.log 2>&1
	@cat $(FLOW_BUILD)/reports/dplace_func_summary.rpt

# Worst paths into the scan bypass banks, each mode and corner in a session
# of its own
bank-paths: $(FLOW_BUILD)/final.odb
	@for mode in func mbist capture; do for corner in slow fast; do \
	    BANK_MODE=$$mode BANK_CORNER=$$corner $(LAYPNR_RUN) $(FLOW_SCRIPTS)/bank_paths.tcl \
	        > $(FLOW_BUILD)/logs/bank_paths_$${mode}_$$corner.log 2>&1 \
	        || { grep -E 'Error|ERROR' $(FLOW_BUILD)/logs/bank_paths_$${mode}_$$corner.log | tail -5; exit 1; }; \
	    grep '^bank-paths:' $(FLOW_BUILD)/logs/bank_paths_$${mode}_$$corner.log; \
	done; done

# Trial of clock-tree settings on the placed database, one session each
# (flow/cts_trials.txt), summed up by scripts/cts_trial_table.py
cts-trial: $(FLOW_BUILD)/dplace.odb
	@mkdir -p $(FLOW_BUILD)/cts_trial
	@grep -v '^#' flow/cts_trials.txt | while IFS='|' read -r label gates args reason; do label=$$(echo $$label); \
	    echo "cts-trial: $$label, gates up to $$(echo $$gates) direct, {$$(echo $$args)}"; \
	    CTS_TRIAL_GATES=$$(echo $$gates) CTS_TRIAL_ARGS="$$args" $(LAYPNR_RUN) $(FLOW_SCRIPTS)/cts.tcl > $(FLOW_BUILD)/cts_trial/$$label.log 2>&1 \
	        || { echo "cts-trial: $$label failed"; grep -E 'Error|ERROR' $(FLOW_BUILD)/cts_trial/$$label.log | tail -5; exit 1; }; \
	done
	$(PYTHON) scripts/cts_trial_table.py --trials flow/cts_trials.txt --logs $(FLOW_BUILD)/cts_trial

check-floorplan: $(FLOW_BUILD)/dplace.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/dplace.def --settings $(FLOW_SETTINGS) \
	    --chains $(FLOW_BUILD)/chains --platform $(PLATFORM_DIR)

flow-picture: $(FLOW_BUILD)/dplace.odb
	PICTURE_DEF=$(FLOW_BUILD)/dplace.def PICTURE_PNG=$(abspath $(FLOW_BUILD))/dplace.png PLATFORM_DIR=$(PLATFORM_DIR) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1

flow-picture-final: $(FLOW_BUILD)/final.odb
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$(abspath $(FLOW_BUILD))/final.png PICTURE_WIRES=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_BUILD)/logs/picture_final.log 2>&1

# CI: through global placement, then constraints, macros and supplies
flow-ci: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/reports
	@! grep -E 'STA-0(349|363|366|471)|not found' $(FLOW_BUILD)/logs/place.log || { echo 'CHECK FAIL: a constraint matches nothing'; exit 1; }
	CHECK_STAGE=place $(LAYPNR_RUN) $(FLOW_SCRIPTS)/ci_check.tcl > $(FLOW_BUILD)/logs/ci_check.log 2>&1; status=$$?; \
	    grep '^CHECK' $(FLOW_BUILD)/logs/ci_check.log; exit $$status

# Feed points for the drop analysis, from the grid's M9 straps. The sign-off
# configuration includes the file, which is committed, so it follows every new
# power grid.
FLOW_POWER_SOURCES := signoff/$(FLOW_TOP).power.toml

$(FLOW_POWER_SOURCES): $(FLOW_BUILD)/pdn.odb flow/scripts/bumps.py
	$(PYTHON) flow/scripts/bumps.py $(FLOW_BUILD)/pdn.def --pitch $(call flow_setting,bump_pitch) \
	    --pad $(call flow_setting,bump_pad) --target "make power-sources" --output $@

power-sources: $(FLOW_POWER_SOURCES)

pdn: $(FLOW_POWER_SOURCES)
handoff: $(FLOW_POWER_SOURCES)

# The team's tools must be installed; a missing one fails the run
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) eqcheck poppy; do \
	    command -v $$tool >/dev/null || { echo "CHECK FAIL: $$tool is not installed"; exit 1; }; \
	done

# Capture bus nets and congestion at global route, beside an earlier layout's
# with CAPTURE_BEFORE=build/release4/flow (its groute.odb and logs)
.PHONY: capture-tracks

capture-tracks: $(FLOW_BUILD)/groute.odb
	$(LAYPNR_RUN) $(FLOW_SCRIPTS)/capture_tracks.tcl > $(FLOW_BUILD)/logs/capture_tracks.log 2>&1 \
	    || { grep -E 'Error|ERROR' $(FLOW_BUILD)/logs/capture_tracks.log | tail -5; exit 1; }
	$(if $(CAPTURE_BEFORE),FLOW_BUILD=$(CAPTURE_BEFORE) PLATFORM_DIR=$(PLATFORM_DIR) $(LAYPNR) -threads $(FLOW_THREADS) -exit \
	    $(FLOW_SCRIPTS)/capture_tracks.tcl > $(FLOW_BUILD)/logs/capture_tracks_before.log 2>&1 \
	    || { grep -E 'Error|ERROR' $(FLOW_BUILD)/logs/capture_tracks_before.log | tail -5; exit 1; })
	$(PYTHON) scripts/capture_tracks.py --tracks $(FLOW_BUILD)/logs/capture_tracks.log --groute $(FLOW_BUILD)/logs/groute.log \
	    $(if $(CAPTURE_BEFORE),--before-tracks $(FLOW_BUILD)/logs/capture_tracks_before.log --before-groute $(CAPTURE_BEFORE)/logs/groute.log)
