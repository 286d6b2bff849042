# ============================================================================
# backend.mk : scan stitching, clock tree, routing and final database
# ============================================================================

# ---------------------------------------------------------------- settings
# Timing repair after the tree and after global routing overfixes by these
# margins (ns), which the sign-off extraction then eats into.
export SETUP_MARGIN ?= 0.05
export HOLD_MARGIN  ?= 0.10

FINAL        := $(BUILD)/final/$(DESIGN)
ANTENNA_LEFS := $(foreach cell,$(SRAM_CELLS),$(BUILD)/lef/$(cell)_antenna.lef)
CHECKS       := tests/checks

SOURCES_scan_stitch := $(SCRIPTS)/scan_stitch.tcl $(COMMON) flow/config.mk
SOURCES_cts         := $(SCRIPTS)/cts.tcl $(SDC_FUNC) $(COMMON) flow/config.mk flow/backend.mk
SOURCES_groute      := $(SCRIPTS)/groute.tcl $(COMMON) flow/config.mk flow/backend.mk
SOURCES_route       := $(SCRIPTS)/route.tcl $(SCRIPTS)/route_eco.tcl $(COMMON) flow/config.mk
SOURCES_route_fix   := $(SCRIPTS)/route_fix.tcl $(COMMON) flow/config.mk flow/backend.mk
SOURCES_finish      := $(SCRIPTS)/finish.tcl $(COMMON)
SOURCES_gds         := $(SCRIPTS)/gds.py

.PHONY: stitch cts global-route route route-fix finish gds clock-report \
        scan-shift-sim four-state-sim test-backend-checks

# ---------------------------------------------------------------- SRAM antenna views
# Run-time copies of the kit's SRAM LEFs with a gate area on every input pin,
# which routing, the GDS and sign-off ([[macro]] lef) all read.
$(BUILD)/lef/%_antenna.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.tmp
	test $$(grep -c ANTENNAGATEAREA $@.tmp) -eq $$(grep -c "DIRECTION INPUT" $<) -a $$(grep -c ANTENNAGATEAREA $@.tmp) -gt 0
	mv $@.tmp $@

# ---------------------------------------------------------------- scan chains
stitch: $(BUILD)/7_stitch.odb

$(BUILD)/7_stitch.odb $(BUILD)/scan_chains.txt &: $(BUILD)/6_place.odb $(call stamp,scan_stitch)
	$(call run_openroad,scan_stitch)

# ---------------------------------------------------------------- clock tree
cts: $(BUILD)/8_cts.odb

$(BUILD)/8_cts.odb: $(BUILD)/7_stitch.odb $(call stamp,cts)
	$(call run_openroad,cts)

# ---------------------------------------------------------------- routing
global-route: $(BUILD)/9_groute.odb

$(BUILD)/9_groute.odb: $(BUILD)/8_cts.odb $(call stamp,groute) $(ANTENNA_LEFS)
	$(call run_openroad,groute)

route: $(BUILD)/10_route.odb

$(BUILD)/10_route.odb: $(BUILD)/9_groute.odb $(call stamp,route)
	$(call run_openroad,route)

# Repair with extracted parasitics, and the nets that it changed routed again.
route-fix: $(BUILD)/11_fix.odb

$(BUILD)/11_fix.odb: $(BUILD)/10_route.odb $(call stamp,route_fix)
	$(call run_openroad,route_fix)

# ---------------------------------------------------------------- final database and GDS
finish: $(FINAL).odb

$(FINAL).odb $(FINAL).def $(FINAL).v &: $(BUILD)/11_fix.odb $(call stamp,finish)
	$(call run_openroad,finish)

gds: $(FINAL).gds

$(FINAL).gds: $(FINAL).def $(call stamp,gds) $(ANTENNA_LEFS)
	@mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) $(SCRIPTS)/gds.py 2>&1 | tee $(BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

# ---------------------------------------------------------------- own checks
# Clock skew and insertion delay at the three corners, of any database.
CLOCK_ODB    ?= $(FINAL).odb
CLOCK_REPORT ?= $(BUILD)/reports/clock.rpt
clock-report:
	@mkdir -p $(BUILD)/reports
	for corner in slow typical fast; do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/clock_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/clock_$$corner.log; exit 1; }; \
	done
	for corner in slow typical fast; do sed -n '/^clock tree of/,$$p' $(BUILD)/logs/clock_$$corner.log; done | tee $(CLOCK_REPORT)

scan-shift-sim: $(FINAL).v $(BUILD)/scan_chains.txt
	scripts/scan_shift_sim.sh $(FINAL).v $(BUILD)/scan_chains.txt $(BUILD)/scan_shift_sim

four-state-sim:
	scripts/four_state_sim.sh $(BUILD)/four_state_sim

# CHECK_GROUPS narrows the bad-input tests, for example to those that need
# no routed netlist.
CHECK_GROUPS ?=
test-backend-checks:
	$(CHECKS)/run.sh $(CHECK_GROUPS)
