# Serial simulation of the STIL patterns on the routed netlist, in Poppy with
# the kit's cell models (netlist_sim of netlist.mk). The clean run must pass,
# and a run with one expected bit flipped must fail on that bit alone. Needs
# the stuck-at block of the Makefile for the STIL file.

PATTERN_SIM_BUILD ?= $(FAULTSIM_BUILD)/serial
PATTERN_SIM_NETLIST ?= $(FAULTSIM_NETLIST)
PATTERN_SIM_GRADE ?= $(FLOW_GRADE)
# Every directed stuck-at pattern is simulated, and this many others
PATTERN_SIM_OTHERS ?= 64
# Of each transition procedure, the first directed patterns up to the bound
# and this many others
PATTERN_SIM_TRANSITION_DIRECTED ?= 24
PATTERN_SIM_TRANSITION_OTHERS ?= 8
PATTERN_SIM_ARGS = --stil $(PATTERNS_STIL) --grade $(PATTERN_SIM_GRADE) --others $(PATTERN_SIM_OTHERS) \
    --transition-directed $(PATTERN_SIM_TRANSITION_DIRECTED) --transition-others $(PATTERN_SIM_TRANSITION_OTHERS)

.PHONY: pattern-sim pattern-sim-only pattern-sim-run

pattern-sim: patterns
	@$(MAKE) --no-print-directory pattern-sim-only

# The STIL file as it stands, without grading it again
pattern-sim-only:
	$(PYTHON) scripts/patterns/serial.py $(PATTERN_SIM_ARGS) --output $(PATTERN_SIM_BUILD)/clean
	$(PYTHON) scripts/patterns/serial.py $(PATTERN_SIM_ARGS) --corrupt --output $(PATTERN_SIM_BUILD)/flipped
	@rm -f $(PATTERN_SIM_BUILD)/clean/pattern_tb.log $(PATTERN_SIM_BUILD)/flipped/pattern_tb.log
	@$(MAKE) --no-print-directory pattern-sim-run PATTERN_SIM_RUN=clean
	@# The flipped run must fail, so its exit is ignored and the check of its log decides
	@$(MAKE) --no-print-directory pattern-sim-run PATTERN_SIM_RUN=flipped || true
	$(PYTHON) scripts/patterns/serial.py --planted $(PATTERN_SIM_BUILD)/flipped/planted.txt \
	    --log $(PATTERN_SIM_BUILD)/flipped/pattern_tb.log

pattern-sim-run:
	$(call netlist_sim,pattern_tb,$(PATTERN_SIM_NETLIST),$(PATTERN_SIM_BUILD)/$(PATTERN_SIM_RUN),$(PATTERN_SIM_PLUSARGS))

# Timing exceptions of capture mode at each grade, as laypnr reads them on the
# routed layout, against the capture procedures. The transition grading runs
# it first.
PATTERNS_GRADES ?= 1062 1250
PATTERNS_LAYOUT ?= $(FLOW_BUILD)
PATTERNS_THREADS ?= 3
EXCEPTIONS_SDC ?= constraints/capture.sdc
EXCEPTIONS_BUILD ?= $(FAULTSIM_BUILD)/exceptions
EXCEPTIONS_PLANTED ?= tests/cases/exceptions/capture_planted.sdc
EXCEPTIONS_HOLD ?= --hold scan_en=0 --hold scan_mode=1 --hold rst_core_n=1 --hold rst_axi_n=1 --hold trst_n=0

.PHONY: exceptions exceptions-planted

# One check: $(call exceptions_check,SDC,FOLDER), exit 1 when an exception fails
define exceptions_check
	@mkdir -p $(2)
	@rm -f $(2)/exceptions.txt
	@printf '%s\n' 'source flow/scripts/load.tcl' 'load_design final' 'read_sdc $$::env(EXCEPTIONS_SDC)' \
	    'write_sdc -no_timestamp $$::env(EXCEPTIONS_OUT)' > $(2)/write_sdc.tcl
	@for grade in $(PATTERNS_GRADES); do \
	    rm -f $(2)/capture_$$grade.sdc; \
	    FLOW_BUILD=$(PATTERNS_LAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) CFR_GRADE=$$grade EXCEPTIONS_SDC=$(1) \
	        EXCEPTIONS_OUT=$(2)/capture_$$grade.sdc $(LAYPNR) -threads $(PATTERNS_THREADS) -exit $(2)/write_sdc.tcl \
	        > $(2)/write_sdc_$$grade.log 2>&1 \
	        || { grep -E 'Error|ERROR' $(2)/write_sdc_$$grade.log | tail -20; echo "EXCEPTIONS FAIL: laypnr at grade $$grade"; exit 2; }; \
	done
	$(PYTHON) scripts/patterns/exceptions.py --procedures constraints/test_procedures.tsv --chains $(FAULTSIM_CHAINS) \
	    --grades constraints/grades.sdc $(EXCEPTIONS_HOLD) \
	    $(foreach grade,$(PATTERNS_GRADES),$(grade)=$(2)/capture_$(grade).sdc) > $(2)/exceptions.txt; \
	    status=$$?; cat $(2)/exceptions.txt; exit $$status
endef

exceptions:
	$(call exceptions_check,$(EXCEPTIONS_SDC),$(EXCEPTIONS_BUILD))

transition: exceptions

# The planted multicycle must fail the check on itself, with exit 1 and no
# other exception failing
exceptions-planted:
	@$(MAKE) --no-print-directory exceptions EXCEPTIONS_SDC=$(EXCEPTIONS_PLANTED) \
	    EXCEPTIONS_BUILD=$(EXCEPTIONS_BUILD)/planted > /dev/null 2>&1; \
	    status=$$?; log=$(EXCEPTIONS_BUILD)/planted/exceptions.txt; touch $$log; \
	    failed=$$(grep -c '^  FAIL' $$log); planted=$$(grep -c '^  FAIL set_multicycle_path .*first_negative_1' $$log); \
	    if [ $$status -ne 0 ] && grep -Eq '^EXCEPTIONS FAIL: [0-9]+ exceptions' $$log && [ $$failed -gt 0 ] && [ $$failed -eq $$planted ]; then \
	        echo "EXCEPTIONS PASS: the planted multicycle fails the check ($$failed failures, all on the planted cell)"; \
	    else \
	        cat $$log; echo "EXCEPTIONS FAIL: the planted copy was not refused on its multicycle alone (exit $$status)"; exit 1; \
	    fi

# Capture power of the transition patterns with the most launch toggles, at
# each grade. The serial bench dumps their capture procedures, each window
# from a launch pulse to the next pulse becomes a VCD of its own, and laypnr
# gives its power on the routed layout at TT, as sign-off does for the
# workload. The workload's power and static drop are release 5.0's sign-off
# at each grade. With CAPTURE_POWER_SPREAD=1 the patterns are spread over the
# toggle range instead, for the fit behind the toggle cap.
CAPTURE_POWER_BUILD ?= $(FAULTSIM_BUILD)/capture_power
CAPTURE_POWER_PATTERNS ?= $(PATTERNS_TRANSITION)/patterns.txt
CAPTURE_POWER_COUNT ?= 4
CAPTURE_POWER_LAYOUT ?= $(PATTERNS_LAYOUT)
CAPTURE_POWER_SPREAD ?=
CAPTURE_POWER_1062 ?= --workload 38.62 --drop-vdd 0.50 --drop-vss 0.50 --drop-limit 2.4 --limits signoff/brodick_cfr.limits.toml
CAPTURE_POWER_1250 ?= --workload 45.42 --drop-vdd 0.59 --drop-vss 0.59 --drop-limit 2.4 --limits signoff/brodick_cfr_1250.limits.toml

.PHONY: capture-power capture-power-grade

capture-power: macro-liberty
	@mkdir -p $(CAPTURE_POWER_BUILD)
	$(PYTHON) scripts/patterns/capture_power.py worst --patterns $(CAPTURE_POWER_PATTERNS) --count $(CAPTURE_POWER_COUNT) \
	    $(if $(CAPTURE_POWER_SPREAD),--spread) --output $(CAPTURE_POWER_BUILD)/worst.txt > $(CAPTURE_POWER_BUILD)/worst.list
	@status=0; for grade in $(PATTERNS_GRADES); do \
	    $(MAKE) --no-print-directory capture-power-grade CAPTURE_POWER_GRADE=$$grade || status=1; \
	done; exit $$status

capture_power_folder = $(CAPTURE_POWER_BUILD)/$(CAPTURE_POWER_GRADE)

capture-power-grade:
	$(PYTHON) scripts/patterns/serial.py --stil $(PATTERNS_STIL) --grade $(CAPTURE_POWER_GRADE) \
	    --only $$(cat $(CAPTURE_POWER_BUILD)/worst.list) --output $(capture_power_folder)/sim
	@rm -f $(capture_power_folder)/sim/capture.vcd $(capture_power_folder)/power.log
	@$(MAKE) --no-print-directory pattern-sim-run PATTERN_SIM_BUILD=$(capture_power_folder) PATTERN_SIM_RUN=sim \
	    NETLIST_SIM_THREADS=$(PATTERNS_THREADS) PATTERN_SIM_PLUSARGS=+vcd=$(capture_power_folder)/sim/capture.vcd
	$(PYTHON) scripts/patterns/capture_power.py windows --vcd $(capture_power_folder)/sim/capture.vcd \
	    --dumped $(capture_power_folder)/sim/dumped.txt --grade $(CAPTURE_POWER_GRADE) --grades constraints/grades.sdc \
	    --chains $(FAULTSIM_CHAINS) --output $(capture_power_folder)/windows
	@printf '%s\n' 'set platform $$::env(PLATFORM_DIR)' \
	    'foreach vt {RVT LVT SLVT} { foreach group {INVBUF_$${vt}_TT_nldm_220122.lib.gz SIMPLE_$${vt}_TT_nldm_211120.lib.gz AO_$${vt}_TT_nldm_211120.lib.gz OA_$${vt}_TT_nldm_211120.lib.gz SEQ_$${vt}_TT_nldm_220123.lib} { read_liberty $$platform/lib/NLDM/asap7sc7p5t_[subst $$group] } }' \
	    'foreach lib {$(MACRO_LIBERTY)} { read_liberty $$lib }' \
	    'read_db $(CAPTURE_POWER_LAYOUT)/final.odb' 'read_spef $(CAPTURE_POWER_LAYOUT)/final.spef' \
	    'read_sdc constraints/capture.sdc' \
	    'foreach line [split [read [open $(capture_power_folder)/windows/windows.txt]] "\n"] {' \
	    '    if {[lindex $$line 0] ne "window"} continue' \
	    '    puts "POWER WINDOW [lindex $$line 5]"' \
	    '    read_vcd -scope pattern_tb/dut [lindex $$line 5]' \
	    '    report_power -digits 4' \
	    '}' > $(capture_power_folder)/power.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CFR_GRADE=$(CAPTURE_POWER_GRADE) $(LAYPNR) -threads $(PATTERNS_THREADS) -exit \
	    $(capture_power_folder)/power.tcl > $(capture_power_folder)/power.log 2>&1 \
	    || { grep -E 'Error|ERROR' $(capture_power_folder)/power.log | tail -20; exit 1; }
	$(PYTHON) scripts/patterns/capture_power.py report --windows $(capture_power_folder)/windows/windows.txt \
	    --log $(capture_power_folder)/power.log --grade $(CAPTURE_POWER_GRADE) --grades constraints/grades.sdc \
	    --netlist $(PATTERN_SIM_NETLIST) $(CAPTURE_POWER_$(CAPTURE_POWER_GRADE)) --output $(capture_power_folder)/report.txt
