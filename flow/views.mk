# ============================================================================
# views.mk : hand-off views of both revisions and their checks
# ============================================================================
# The views have a makefile of their own because the stages hash the
# makefiles that set their options: a view rule kept in backend.mk or
# eco.mk would rebuild the clock tree or the revision on every change.

# ---------------------------------------------------------------- settings
export TYPICAL_LIB    := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export TYPICAL_CORNER := $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(TYPICAL_LIB)))
export VIEW_CORNERS   := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)

VIEWS_OUT := $(BUILD)/views_out
ECO_VIEWS := $(BUILD)/eco/views_out

SOURCES_views_out := $(SCRIPTS)/views_out.tcl $(SDC_FUNC) $(SDC_FUNC_SCAN) $(SDC_SHIFT) flow/views.mk

# view_files,FOLDER: every view of one revision; each corner has a max
# model for setup and a min model for hold.
view_files = $(addprefix $(1)/$(DESIGN),.gds .lef .v _pg.v _func.sdc _shift.sdc \
               $(foreach corner,$(VIEW_CORNERS),_$(corner)_max.lib _$(corner)_min.lib _$(corner).spef))

# write_view,PART,STEM,FOLDER,BUDGETS,LOG: one session of views_out.tcl
define write_view
	@mkdir -p $(BUILD)/logs
	VIEW_PART=$(1) VIEW_STEM=$(2) VIEW_OUT=$(3) VIEW_BUDGETS="$(4)" \
	  $(OPENROAD) $(SCRIPTS)/views_out.tcl > $(BUILD)/logs/$(5).log 2>&1 || { tail -20 $(BUILD)/logs/$(5).log; false; }
endef

# check_views,FOLDER,DATABASE,LOG: the abstract against its database, the
# two netlists against each other, the SDCs read alone and the model arcs
# against the block; the report is kept only when every check passes.
VIEW_CHECKS := scripts/check_views.sh scripts/check_lef.tcl scripts/check_netlists.py scripts/check_sdc.tcl \
               scripts/view_arcs.tcl scripts/compare_arcs.py

# write_pair,FOLDER,CORNER,LOG: the corner's max and min models from its
# plain model
SOURCES_model_pair := flow/scripts/model_pair.sh flow/scripts/model_pair.py scripts/view_arcs.tcl
define write_pair
	@mkdir -p $(BUILD)/logs
	flow/scripts/model_pair.sh $(1) $(2) > $(BUILD)/logs/$(3).log 2>&1 || { tail -20 $(BUILD)/logs/$(3).log; false; }
endef

define check_views
	@mkdir -p $(BUILD)/logs
	scripts/check_views.sh $(1) $(2) > $(BUILD)/logs/$(3).log 2>&1 || { cat $(BUILD)/logs/$(3).log; false; }
	cp $(BUILD)/logs/$(3).log $(1)/checks/report.txt
	grep -E "^(PASS|FAIL)" $(1)/checks/report.txt
endef

.PHONY: views eco-views view-files eco-view-files

# The views alone, without their checks, which make signoff runs among its
# own checks so that a view check that fails stops no sign-off run.
view-files: $(call view_files,$(VIEWS_OUT)) $(VIEWS_OUT)/base.pins
eco-view-files: $(call view_files,$(ECO_VIEWS)) $(ECO_VIEWS)/eco.pins $(ECO_VIEWS)/$(DESIGN).touched

# ---------------------------------------------------------------- base revision
views: $(call view_files,$(VIEWS_OUT)) $(VIEWS_OUT)/base.pins $(VIEWS_OUT)/checks/report.txt

$(VIEWS_OUT)/$(DESIGN).lef $(VIEWS_OUT)/$(DESIGN).v $(VIEWS_OUT)/$(DESIGN)_pg.v &: $(FINAL).odb $(call stamp,views_out)
	$(call write_view,abstract,$(FINAL),$(VIEWS_OUT),,views_out_abstract)

$(VIEWS_OUT)/$(DESIGN)_%.sdc: $(FINAL).odb $(call stamp,views_out)
	$(call write_view,$*,$(FINAL),$(VIEWS_OUT),,views_out_$*)

# The plain models are kept: make would delete them as intermediate files
# of the model pair, and the views' own tests and the integration notes
# use them (run 019 lost them, and the test views_no_derates could not run).
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/checks/$(DESIGN)_$(corner)_plain.lib \
              $(ECO_VIEWS)/checks/$(DESIGN)_$(corner)_plain.lib)

$(VIEWS_OUT)/checks/$(DESIGN)_%_plain.lib $(VIEWS_OUT)/$(DESIGN)_%.spef: $(FINAL).odb $(VIEWS_OUT)/$(DESIGN)_func.sdc $(call stamp,views_out)
	$(call write_view,$*,$(FINAL),$(VIEWS_OUT),,views_out_$*)

$(VIEWS_OUT)/$(DESIGN)_%_max.lib $(VIEWS_OUT)/$(DESIGN)_%_min.lib: $(VIEWS_OUT)/checks/$(DESIGN)_%_plain.lib $(VIEWS_OUT)/$(DESIGN).v $(call stamp,model_pair)
	$(call write_pair,$(VIEWS_OUT),$*,model_pair_$*)

$(VIEWS_OUT)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/base.pins: $(PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/checks/report.txt: $(call view_files,$(VIEWS_OUT)) $(FINAL).odb $(VIEW_CHECKS)
	$(call check_views,$(VIEWS_OUT),$(FINAL).odb,check_views)

# ---------------------------------------------------------------- I/O revision
# The revision's SDC carries its own port budgets, and the list of cells
# that it added, resized or moved goes with its views.
eco-views: $(call view_files,$(ECO_VIEWS)) $(ECO_VIEWS)/eco.pins $(ECO_VIEWS)/$(DESIGN).touched $(ECO_VIEWS)/checks/report.txt

$(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN)_pg.v &: $(ECO).odb $(call stamp,views_out)
	$(call write_view,abstract,$(ECO),$(ECO_VIEWS),,views_out_eco_abstract)

$(ECO_VIEWS)/$(DESIGN)_%.sdc: $(ECO).odb $(call stamp,views_out)
	$(call write_view,$*,$(ECO),$(ECO_VIEWS),$(ECO_BUDGETS),views_out_eco_$*)

$(ECO_VIEWS)/checks/$(DESIGN)_%_plain.lib $(ECO_VIEWS)/$(DESIGN)_%.spef: $(ECO).odb $(ECO_VIEWS)/$(DESIGN)_func.sdc $(call stamp,views_out)
	$(call write_view,$*,$(ECO),$(ECO_VIEWS),$(ECO_BUDGETS),views_out_eco_$*)

$(ECO_VIEWS)/$(DESIGN)_%_max.lib $(ECO_VIEWS)/$(DESIGN)_%_min.lib: $(ECO_VIEWS)/checks/$(DESIGN)_%_plain.lib $(ECO_VIEWS)/$(DESIGN).v $(call stamp,model_pair)
	$(call write_pair,$(ECO_VIEWS),$*,model_pair_eco_$*)

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO).gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_VIEWS)/eco.pins: $(ECO_PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

# finish.tcl writes the list beside the revision's database.
$(ECO_VIEWS)/$(DESIGN).touched: $(ECO).odb
	@mkdir -p $(@D)
	test -s $(ECO).touched
	cp $(ECO).touched $@

$(ECO_VIEWS)/checks/report.txt: $(call view_files,$(ECO_VIEWS)) $(ECO).odb $(VIEW_CHECKS)
	$(call check_views,$(ECO_VIEWS),$(ECO).odb,check_views_eco)
