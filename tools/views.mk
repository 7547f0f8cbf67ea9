# Hand-off views: laypnr writes the Liberty model of each corner, the LEF
# abstract and the integration SDC, each in a session of its own, into
# views/raw; each view then gets a header with its generator and source
# commit. views-commit copies the headed views into views/, and check-views
# holds them to the routed layout. Needs tools/flow.mk.

FLOW_VIEWS := $(FLOW_BUILD)/views
VIEWS_RAW := $(FLOW_VIEWS)/raw
VIEWS_COMMITTED := views

VIEWS_KINDS := slow fast abstract constraints constraints_1250
view_file_slow := $(FLOW_TOP)_slow.lib
view_file_fast := $(FLOW_TOP)_fast.lib
view_file_abstract := $(FLOW_TOP).lef
view_file_constraints := $(FLOW_TOP).sdc
view_file_constraints_1250 := $(FLOW_TOP)_1250.sdc
view_title_slow := $(FLOW_TOP) timing model, slow corner (SS)
view_title_fast := $(FLOW_TOP) timing model, fast corner (FF)
view_title_abstract := $(FLOW_TOP) abstract
view_title_constraints := $(FLOW_TOP) functional constraints for integration, 1.0625 GHz grade
view_title_constraints_1250 := $(FLOW_TOP) functional constraints for integration, 1.25 GHz grade
view_note_constraints := --note "Port budgets count from the mean clock arrival at the block's registers."
view_note_constraints_1250 := $(view_note_constraints)
# The timing models and the abstract serve both grades; each grade has its
# own integration SDC.
view_grade_constraints := 1062
view_grade_constraints_1250 := 1250

VIEWS_TEXT := $(foreach view,$(VIEWS_KINDS),$(FLOW_VIEWS)/$(view_file_$(view)))
# The chain and MBIST descriptions for the test program are made by rules of
# their own, which add their built files to VIEWS_TEST.
VIEWS_TEST ?=
VIEWS_HANDOFF = $(VIEWS_TEXT) $(VIEWS_TEST)

.PHONY: views handoff views-commit check-views check-views-liberty check-views-abstract

# Source commit of the headers: the last one that changed what the layout is
# built from, so committing views or documents does not move it, and the same
# sources give the same files. A build from edited sources says so.
# The make includes of tests and simulation build nothing of the layout.
VIEWS_SOURCES := rtl constraints flow tools design.json signoff/$(FLOW_TOP).limits.toml scripts/views_header.py \
    ':(exclude)tools/patterns.mk' ':(exclude)tools/sdf.mk' ':(exclude)tools/sim.mk'

$(FLOW_VIEWS)/source.txt: FORCE
	@mkdir -p $(@D)
	@commit=$$(git log -1 --format=%H -- $(VIEWS_SOURCES) ':(exclude)*.rst' | cut -c1-12); \
	test -n "$$commit" || { echo "VIEWS FAIL: git names no commit for the layout's sources"; exit 1; }; \
	git diff --quiet HEAD -- $(VIEWS_SOURCES) ':(exclude)*.rst' || commit="$$commit with uncommitted changes"; \
	echo "$$commit" > $@.new; \
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Raw and headed views
define flow_view
$(VIEWS_RAW)/$(view_file_$(1)): $(FLOW_BUILD)/hash/views.sha $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef
	@mkdir -p $(VIEWS_RAW) $(FLOW_BUILD)/logs
	VIEW=$(1) VIEW_FILE=$(view_file_$(1)) VIEWS_RAW=$(VIEWS_RAW) CFR_GRADE=$(or $(view_grade_$(1)),$(FLOW_GRADE)) \
	    $(LAYPNR_RUN) $(FLOW_SCRIPTS)/views.tcl > $(FLOW_BUILD)/logs/views_$(1).log 2>&1 \
	    || { grep -E 'Error|ERROR' $(FLOW_BUILD)/logs/views_$(1).log | tail -20; exit 1; }

$(FLOW_VIEWS)/$(view_file_$(1)): $(VIEWS_RAW)/$(view_file_$(1)) $(FLOW_VIEWS)/source.txt scripts/views_header.py
	$(PYTHON) scripts/views_header.py --title "$(view_title_$(1))" --generator "make handoff ($(FLOW_SCRIPTS)/views.tcl, VIEW=$(1))" \
	    --commit "$$$$(cat $(FLOW_VIEWS)/source.txt)" $(view_note_$(1)) $$< $$@
endef
$(foreach view,$(VIEWS_KINDS),$(eval $(call flow_view,$(view))))

views: $(VIEWS_TEXT)

# Everything that goes to chip integration, clean or not. Second expansion
# lets rules read later add to VIEWS_TEST.
.SECONDEXPANSION:
handoff: $(FLOW_BUILD)/final.gds $$(VIEWS_HANDOFF) $(FLOW_BUILD)/final.odb
	@ls -l $^ $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef

# The committed copy, which the sign-off's rebuilt check compares with the
# build
views-commit: $$(VIEWS_HANDOFF)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# Views against the routed layout. These read whatever the build holds and
# rebuild nothing, and a missing file fails them.
VIEWS_CHECK ?= build/views/check
VIEWS_SLOW_LIB ?= $(FLOW_VIEWS)/$(view_file_slow)
VIEWS_FAST_LIB ?= $(FLOW_VIEWS)/$(view_file_fast)
VIEWS_LEF ?= $(FLOW_VIEWS)/$(view_file_abstract)
VIEWS_SDC ?= $(FLOW_VIEWS)/$(view_file_constraints)
VIEWS_SDC_1250 ?= $(FLOW_VIEWS)/$(view_file_constraints_1250)
VIEWS_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

check-views: check-views-liberty check-views-abstract

check-views-liberty:
	@mkdir -p $(VIEWS_CHECK)
	@for corner in slow fast; do \
	    rm -f $(VIEWS_CHECK)/flat_$$corner.txt; \
	    VIEWS_CORNER=$$corner VIEWS_TIMING=$(VIEWS_CHECK)/flat_$$corner.txt $(LAYPNR_RUN) $(FLOW_SCRIPTS)/views_timing.tcl \
	        > $(VIEWS_CHECK)/flat_$$corner.log 2>&1 \
	        || { grep -E 'Error|ERROR' $(VIEWS_CHECK)/flat_$$corner.log | tail -20; echo "VIEWS FAIL: flat timing at $$corner did not run"; exit 1; }; \
	done
	$(PYTHON) scripts/check_views.py liberty --corner slow $(VIEWS_SLOW_LIB) $(VIEWS_CHECK)/flat_slow.txt \
	    --corner fast $(VIEWS_FAST_LIB) $(VIEWS_CHECK)/flat_fast.txt

check-views-abstract:
	$(PYTHON) scripts/check_views.py lef --lef $(VIEWS_LEF) --def $(FLOW_BUILD)/final.def --tech $(VIEWS_TECH_LEF)
	$(PYTHON) scripts/check_views.py sdc --sdc $(VIEWS_SDC) --lef $(VIEWS_LEF)
	$(PYTHON) scripts/check_views.py sdc --sdc $(VIEWS_SDC_1250) --lef $(VIEWS_LEF)
