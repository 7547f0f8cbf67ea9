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
	$(call netlist_sim,pattern_tb,$(PATTERN_SIM_NETLIST),$(PATTERN_SIM_BUILD)/$(PATTERN_SIM_RUN))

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
