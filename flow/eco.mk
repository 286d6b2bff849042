# ============================================================================
# eco.mk : I/O revision on the routed base database
# ============================================================================

# ---------------------------------------------------------------- settings
# Pin order and port budgets (ns) of the revision.
export ECO_PIN_ORDER = flow/pins/eco.pins
export ECO_BUDGETS   = sample_budget 5.6 packet_in_budget 6.25 packet_out_budget 6.8

ECO       := $(BUILD)/eco/$(DESIGN)
ECO_VIEWS := $(BUILD)/eco/views_out

SOURCES_eco := $(SCRIPTS)/eco.tcl $(SCRIPTS)/tables.tcl $(SDC_FUNC) $(COMMON) $(ECO_PIN_ORDER) flow/config.mk flow/eco.mk

.PHONY: eco eco-views

# ---------------------------------------------------------------- database and GDS
# A script on the routed base database: pins, port cells and repair only.
eco: $(ECO).gds

$(ECO).odb $(ECO).def $(ECO).v &: $(FINAL).odb $(call stamp,eco)
	$(call run_openroad,eco)

$(ECO).gds: $(ECO).def $(call stamp,gds) $(ANTENNA_LEFS)
	@mkdir -p $(BUILD)/logs
	GDS_STEM=$(ECO) $(PYTHON_EXE) $(SCRIPTS)/gds.py 2>&1 | tee $(BUILD)/logs/gds_eco.log; test $${PIPESTATUS[0]} -eq 0

eco-views: $(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN)_slow.lib $(ECO_VIEWS)/$(DESIGN)_fast.lib $(ECO).gds

$(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN).sdc &: $(ECO).odb $(call stamp,views_out)
	@mkdir -p $(BUILD)/logs
	VIEW_CORNER=abstract VIEW_STEM=$(ECO) VIEW_OUT=$(ECO_VIEWS) VIEW_BUDGETS="$(ECO_BUDGETS)" \
	  $(OPENROAD) $(SCRIPTS)/views_out.tcl 2>&1 | tee $(BUILD)/logs/views_out_eco_abstract.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_VIEWS)/$(DESIGN)_%.lib $(ECO_VIEWS)/$(DESIGN)_%.spef: $(ECO).odb $(call stamp,views_out)
	@mkdir -p $(BUILD)/logs
	VIEW_CORNER=$* VIEW_STEM=$(ECO) VIEW_OUT=$(ECO_VIEWS) VIEW_BUDGETS="$(ECO_BUDGETS)" \
	  $(OPENROAD) $(SCRIPTS)/views_out.tcl 2>&1 | tee $(BUILD)/logs/views_out_eco_$*.log; test $${PIPESTATUS[0]} -eq 0

