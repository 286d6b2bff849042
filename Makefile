# ============================================================================
# Makefile : build and flow targets of kohat_acq
# ============================================================================

include flow/config.mk

export BUILD   := build/flow
export TMPDIR  ?= /tmp
export TERM    ?= xterm
PYTHON_EXE     ?= python3
OPENROAD       := openroad -exit -no_init -threads $(THREADS)
SCRIPTS        := flow/scripts
COMMON         := $(SCRIPTS)/load.tcl $(SCRIPTS)/rc.tcl
SRAM_VIEWS     := $(foreach cell,$(SRAM_CELLS),$(BUILD)/views/$(cell)_slow.lib $(BUILD)/views/$(cell)_fast.lib $(BUILD)/views/$(cell).v)

# A stage depends on the stamp of its sources, which is rewritten only when
# their content changes. A checkout laid anew dates every file anew, and a
# kept build folder then reruns only the stages whose sources differ.
STAMPS := $(BUILD)/stamps
stamp   = $(STAMPS)/$(1).md5

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

SOURCES_views         := $(SCRIPTS)/views.tcl
SOURCES_synth         := design.json $(RTL_FILES) $(SCRIPTS)/synth.tcl flow/config.mk
SOURCES_scan          := $(SCRIPTS)/scan.tcl $(COMMON) flow/config.mk
SOURCES_floorplan     := $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/tables.tcl $(MACRO_TABLE) $(PIN_ORDER) $(COMMON) flow/config.mk
SOURCES_pdn           := $(SCRIPTS)/pdn.tcl $(COMMON) flow/config.mk
SOURCES_global_place  := $(SCRIPTS)/global_place.tcl $(SCRIPTS)/ports.tcl $(SCRIPTS)/tables.tcl $(SDC_FUNC) $(SDC_SHIFT) \
                         $(COMMON) flow/config.mk
SOURCES_detail_place  := $(SCRIPTS)/detail_place.tcl $(COMMON) flow/config.mk

# Each stage logs under logs/ and fails the build on a tool error.
define run_openroad
	@mkdir -p $(BUILD)/logs
	$(OPENROAD) $(SCRIPTS)/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || (tail -20 $(BUILD)/logs/$(1).log; false)
endef

SHELL := /bin/bash

.PHONY: all synth scan floorplan pdn global-place place report picture groute do-% \
        ci-flow check-modes check-floorplan test-check-floorplan test-check-constraints clean-flow

all: place

# ---------------------------------------------------------------- views
$(SRAM_VIEWS) &: $(call stamp,views)
	tclsh $(SCRIPTS)/views.tcl $(BUILD)/views

# ---------------------------------------------------------------- synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(call stamp,synth) $(SRAM_VIEWS)
	@mkdir -p $(BUILD)/logs
	yosys -c $(SCRIPTS)/synth.tcl 2>&1 | tee $(BUILD)/logs/synth.log | grep -E "^(ERROR|Warning: .*(latch|driver))|Chip area|Number of cells" ; test $${PIPESTATUS[0]} -eq 0

# ---------------------------------------------------------------- scan
scan: $(BUILD)/2_scan.odb

$(BUILD)/2_scan.odb: $(BUILD)/1_synth.v $(call stamp,scan)
	$(call run_openroad,scan)

# ---------------------------------------------------------------- floorplan
floorplan: $(BUILD)/3_floorplan.odb

$(BUILD)/3_floorplan.odb: $(BUILD)/2_scan.odb $(call stamp,floorplan)
	$(call run_openroad,floorplan)

# ---------------------------------------------------------------- power grid
pdn: $(BUILD)/4_pdn.odb

$(BUILD)/4_pdn.odb: $(BUILD)/3_floorplan.odb $(call stamp,pdn)
	$(call run_openroad,pdn)

# ---------------------------------------------------------------- placement
global-place: $(BUILD)/5_global_place.odb

$(BUILD)/5_global_place.odb: $(BUILD)/4_pdn.odb $(call stamp,global_place)
	$(call run_openroad,global_place)

place: $(BUILD)/6_place.odb

$(BUILD)/6_place.odb: $(BUILD)/5_global_place.odb $(call stamp,detail_place)
	$(call run_openroad,detail_place)

# ---------------------------------------------------------------- reports
report: $(BUILD)/reports/place_func.summary.txt $(BUILD)/reports/place_shift.summary.txt

$(BUILD)/reports/place_%.summary.txt: $(BUILD)/6_place.odb $(SCRIPTS)/report.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(BUILD)/logs
	MODE=$* $(OPENROAD) $(SCRIPTS)/report.tcl > $(BUILD)/logs/report_$*.log 2>&1 || (tail -20 $(BUILD)/logs/report_$*.log; false)
	cat $@

# Global route once, as a congestion probe; the routed database is not kept.
groute: $(BUILD)/reports/congestion.rpt

$(BUILD)/reports/congestion.rpt: $(BUILD)/6_place.odb $(SCRIPTS)/groute_probe.tcl
	$(call run_openroad,groute_probe)

picture: $(BUILD)/reports/layout.png

$(BUILD)/reports/layout.png: $(BUILD)/6_place.odb $(SCRIPTS)/picture.py $(SCRIPTS)/def.tcl
	$(call run_openroad,def)
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(BUILD)

# ---------------------------------------------------------------- checks
check-modes: $(BUILD)/5_global_place.odb
	@mkdir -p $(BUILD)/logs
	for mode in func shift; do \
	  MODE=$$mode CHECK_STAGE=5_global_place $(OPENROAD) $(SCRIPTS)/check_modes.tcl > $(BUILD)/logs/check_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/check_$$mode.log; exit 1; }; \
	  tail -1 $(BUILD)/logs/check_$$mode.log; \
	done

check-floorplan: $(BUILD)/5_global_place.odb
	CHECK_DATABASE=$(BUILD)/5_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl

test-check-floorplan: $(BUILD)/5_global_place.odb
	tests/cases/check_floorplan/run.sh $(BUILD)/5_global_place.odb

test-check-constraints: $(BUILD)/5_global_place.odb
	tests/cases/check_constraints/run.sh $(BUILD)/5_global_place.odb

# The flow through global placement, which stops on an unconstrained endpoint,
# an unmatched constraint, an illegal macro or an unconnected supply, then
# both modes' constraints, the floorplan check and that check's own test.
ci-flow: $(BUILD)/5_global_place.odb
	$(MAKE) check-modes
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan
	$(MAKE) test-check-constraints

# One stage on the checkpoints as they stand, without remaking the earlier ones.
do-%:
	$(call run_openroad,$*)

clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------- later stages and tests
include flow/backend.mk
include flow/fix.mk
include flow/eco.mk
include flow/views.mk
include flow/project.mk
include flow/span_fix.mk
