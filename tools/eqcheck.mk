# Equivalence of the flow's last netlist with the RTL: eqcheck against a
# reference that gatesyn writes from the sources.
#
# Scan is held off (scan_en = 0, scan_mode = 0) and scan_out is taken off both
# designs, since the RTL ties it low and the chains drive it. The three clocks
# are related, so control_rule is off: glitches and crossings stay unchecked
# here. eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of EQUIV_DIR with its inputs in in/.
# Only exit 0 passes: 1 is a difference, 2 no answer within the budget.

EQCHECK ?= eqcheck
EQUIV_NETLIST ?= $(FLOW_BUILD)/dplace.v
# Hints: the inner stages that synthesis writes beside synth.v (synthesize
# -stages in tools/synth.tcl). Without them the search found no answer in 21
# minutes; with them it takes about one.
EQUIV_STAGES ?= $(FLOW_BUILD)/stages
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 1800
EQUIV_THREADS ?= 8

EQUIV_LIB_GROUPS := INVBUF_%_SS_nldm_220122.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz \
    OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
EQUIV_LIBS = $(foreach vt,$(call flow_setting,vt_list),$(foreach group,$(EQUIV_LIB_GROUPS),\
        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
    $(foreach macro,$(call flow_setting,macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_CLOCKS = $(shell $(PYTHON) -c "import json; print(', '.join(repr(c['port']) for c in json.load(open('design.json'))['clocks']))")

.PHONY: equiv

equiv: $(EQUIV_NETLIST) $(FLOW_BUILD)/synth.v
	@test -d $(EQUIV_STAGES) || { echo "EQUIV FAIL: no synthesis stages in $(EQUIV_STAGES) (run make synth)"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@dir=$$(readlink -f $(EQUIV_DIR)); \
	libs=""; for lib in $(EQUIV_LIBS); do libs="$$libs'$$(readlink -f $$lib)', "; done; \
	$(PYTHON) scripts/netlist_strip.py $(EQUIV_NETLIST) $$dir/in/net.v --top $(FLOW_TOP) \
	    --remove-port scan_out --drop-cell $(call flow_setting,tap_cell) || exit 1; \
	$(GATESYN) ref --top $(FLOW_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    --findings $$dir/in/ref.findings -o $$dir/in/ref.v $(FLOW_RTL) > $$dir/ref.log 2>&1 \
	    || { tail -20 $$dir/ref.log; exit 1; }; \
	sed -e "s|@TOP@|$(FLOW_TOP)|" -e "s|@LIBERTY@|$${libs%, }|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/eqcheck_job.tpl > $$dir/job.yaml; \
	cp -r $(EQUIV_STAGES) $$dir/in/stages && echo "hints: ['in/stages']" >> $$dir/job.yaml; \
	start=$$(date +%s); \
	cd $$dir && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -v 'search is at work' eqcheck.out | tail -15; \
	echo "EQUIV TIME: $$(( $$(date +%s) - start )) s for $(EQUIV_NETLIST)"; \
	case $$status in \
	    0) echo "EQUIV PASS: $(EQUIV_NETLIST) equals the RTL with scan off";; \
	    1) echo "EQUIV FAIL: $(EQUIV_NETLIST) differs from the RTL (see $$dir/report.json)";; \
	    2) echo "EQUIV FAIL: no answer within $(EQUIV_WALL_S) s (exit 2)";; \
	    *) echo "EQUIV FAIL: eqcheck refused the job or could not run (exit $$status)";; \
	esac; \
	exit $$status
