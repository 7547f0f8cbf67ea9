# Serial simulation of the STIL patterns on the routed netlist, in Poppy with
# the kit's cell models (netlist_sim of netlist.mk). The clean run must pass,
# and a run with one expected bit flipped must fail on that bit alone. Needs
# the stuck-at block of the Makefile for the STIL file.

PATTERN_SIM_BUILD ?= $(FAULTSIM_BUILD)/serial
PATTERN_SIM_NETLIST ?= $(FAULTSIM_NETLIST)
# Every directed pattern is simulated, and this many others
PATTERN_SIM_OTHERS ?= 64

.PHONY: pattern-sim pattern-sim-only pattern-sim-run

pattern-sim: patterns
	@$(MAKE) --no-print-directory pattern-sim-only

# The STIL file as it stands, without grading it again
pattern-sim-only:
	$(PYTHON) scripts/patterns/serial.py --stil $(PATTERNS_STIL) --others $(PATTERN_SIM_OTHERS) \
	    --output $(PATTERN_SIM_BUILD)/clean
	$(PYTHON) scripts/patterns/serial.py --stil $(PATTERNS_STIL) --others $(PATTERN_SIM_OTHERS) --corrupt \
	    --output $(PATTERN_SIM_BUILD)/flipped
	@rm -f $(PATTERN_SIM_BUILD)/clean/pattern_tb.log $(PATTERN_SIM_BUILD)/flipped/pattern_tb.log
	@$(MAKE) --no-print-directory pattern-sim-run PATTERN_SIM_RUN=clean
	@# The flipped run must fail, so its exit is ignored and the check of its log decides
	@$(MAKE) --no-print-directory pattern-sim-run PATTERN_SIM_RUN=flipped || true
	$(PYTHON) scripts/patterns/serial.py --planted $(PATTERN_SIM_BUILD)/flipped/planted.txt \
	    --log $(PATTERN_SIM_BUILD)/flipped/pattern_tb.log

pattern-sim-run:
	$(call netlist_sim,pattern_tb,$(PATTERN_SIM_NETLIST),$(PATTERN_SIM_BUILD)/$(PATTERN_SIM_RUN))
