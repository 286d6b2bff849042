# ============================================================================
# project.mk : test, sign-off and unit bench targets
# ============================================================================

SIGNOFF_CONFIG := signoff/kohat_acq.toml
SIGNOFF_CORES  ?= 8
CI_OUT         := build/ci
UNIT_BENCHES   := tests/unit/fft/fft_unit.py tests/unit/magnitude/magnitude_unit.py \
                  tests/unit/resampler/run_resampler.py tests/unit/peak/run_peak.py

.PHONY: test model-test case-check function early own-checks unit signoff unit-map npc-pairs sram-port1-sim

# ---------------------------------------------------------------- CI test
# Every step runs, and the last line counts the steps that passed and failed.
TEST_STEPS := model-test case-check function ci-flow early own-checks unit fix-test

test:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "==== $$step FAILED"; fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

model-test:
	python3 -m pytest -q model/test_model.py model/test_span_sweep.py

case-check:
	python3 tests/gen_cases.py --check

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

early: $(BUILD)/5_global_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/5_global_place.odb --out $(CI_OUT)/early

# The scan shift checks need the routed netlist, so make signoff runs them.
own-checks:
	$(MAKE) --no-print-directory four-state-sim
	$(MAKE) --no-print-directory npc-pairs
	$(MAKE) --no-print-directory sram-port1-sim
	$(MAKE) --no-print-directory test-backend-checks CHECK_GROUPS="four_state antenna npc sram"

# Abutments that break npc.2, each to be held off by the flow's settings.
npc-pairs:
	$(PYTHON_EXE) $(SCRIPTS)/npc_pairs.py

# Port 1's control logic of both SRAM netlists with clk1 and csb1 tied high.
sram-port1-sim:
	scripts/sram_port1_sim.sh $(BUILD)/sram_port1

unit:
	@for bench in $(UNIT_BENCHES); do \
	  echo "---- $$bench"; python3 $$bench || exit 1; \
	done
	$(MAKE) --no-print-directory -C tests/unit/control

# ---------------------------------------------------------------- sign-off
# From a clean checkout, both delivered levels in one run: the base to GDS
# and its views, then the base's sign-off while the I/O revision is built
# on it, and the revision's sign-off. Each level's own checks run once its
# sign-off has given the extraction that they read. Each sign-off run
# writes its figures to runs/signoff.csv (--record), which is committed
# with the run's record. The span fix's levels (kohat_acq_fix and
# kohat_acq_fix_eco) are built and signed off by their own targets.
ECO_CONFIG     := signoff/kohat_acq_eco.toml
FIX_ECO_CONFIG := signoff/kohat_acq_fix_eco.toml
SIGNOFF_LOGS   := $(BUILD)/logs/signoff.log $(BUILD)/logs/signoff_eco.log
CHECK_LOGS     := $(BUILD)/logs/checks_base.log $(BUILD)/logs/checks_eco.log

.PHONY: signoff-base signoff-eco signoff-fix signoff-fix-eco signoff-checks checks-base checks-eco checks-fix checks-fix-eco

signoff:
	$(MAKE) --no-print-directory view-files
	$(MAKE) --no-print-directory -j2 checks-base checks-eco
	$(MAKE) --no-print-directory signoff-checks

signoff-base: view-files
	@mkdir -p $(BUILD)/logs
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record 2>&1 | tee $(BUILD)/logs/signoff.log

signoff-eco: eco-view-files
	@mkdir -p $(BUILD)/logs
	-signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --record 2>&1 | tee $(BUILD)/logs/signoff_eco.log

signoff-fix: fix-views
	@mkdir -p $(FIX_BUILD)/logs
	-signoff run $(FIX_CONFIG) -j $(SIGNOFF_CORES) --record 2>&1 | tee $(FIX_BUILD)/logs/signoff.log

signoff-fix-eco: fix-eco-views
	@mkdir -p $(FIX_BUILD)/logs
	-signoff run $(FIX_ECO_CONFIG) -j $(SIGNOFF_CORES) --record 2>&1 | tee $(FIX_BUILD)/logs/signoff_eco.log

# own_checks,NAME,STEPS: every step runs, its log counts those that
# failed, and the target fails on any failure.
define own_checks
	@mkdir -p $(BUILD)/logs
	@failed=0; \
	for step in $(2); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed+1)); echo "==== $$step FAILED"; }; \
	done > $(BUILD)/logs/checks_$(1).log 2>&1; \
	echo "own checks of $(1): $$failed failed" >> $(BUILD)/logs/checks_$(1).log; \
	tail -1 $(BUILD)/logs/checks_$(1).log; test $$failed -eq 0
endef

checks-base: signoff-base
	$(call own_checks,base,views clock-report scan-shift-sim four-state-sim sram-port1-sim final-floorplan reset-assert)

# The backend checks' bad inputs read both levels' databases and the
# base's extraction, so they wait for both sign-off runs.
checks-eco: signoff-eco signoff-base
	$(call own_checks,eco,eco-views clock-report-eco eco-floorplan reset-assert-eco test-backend-checks)

checks-fix: signoff-fix
	$(call own_checks,fix,fix-failing-frozen fix-failing-fixed fix-views-check fix-clock-report \
	  fix-scan-shift-sim fix-four-state-sim fix-floorplan)

checks-fix-eco: signoff-fix-eco
	$(call own_checks,fix_eco,fix-eco-views-check fix-eco-clock-report fix-eco-floorplan)

# The own checks' counts and the verdicts of both levels.
signoff-checks:
	@tail -q -n 1 $(CHECK_LOGS)
	@tail -q -n 1 $(SIGNOFF_LOGS)
	@! grep -q "FAILED$$" $(CHECK_LOGS)
	@for log in $(SIGNOFF_LOGS); do tail -1 $$log | grep -q "SIGNOFF PASS" || exit 1; done

.PHONY: clock-report-eco reset-assert-eco final-floorplan eco-floorplan
clock-report-eco:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(ECO).odb CLOCK_REPORT=$(BUILD)/reports/clock_eco.rpt \
	  CLOCK_SPEFS=build/signoff/$(DESIGN)_eco/parasitics

# Reset assertion from the synchronizer through the clear arcs to the SRAM
# pin registers, func mode, on the sign-off run's extraction.
RESET_ODB     ?= $(FINAL).odb
RESET_REPORT  ?= $(BUILD)/reports/reset_assert
RESET_SPEFS   ?= build/signoff/$(DESIGN)/parasitics
RESET_BUDGETS ?=
.PHONY: reset-assert
reset-assert:
	@mkdir -p $(BUILD)/logs
	RESET_ODB=$(RESET_ODB) RESET_REPORT=$(RESET_REPORT) RESET_SPEFS=$(RESET_SPEFS) RESET_BUDGETS="$(RESET_BUDGETS)" \
	  RESET_ESTIMATE=0 $(OPENROAD) scripts/reset_assert_timing.tcl > $(BUILD)/logs/$(notdir $(RESET_REPORT)).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(notdir $(RESET_REPORT)).log; exit 1; }
	cat $(RESET_REPORT).rpt

reset-assert-eco:
	$(MAKE) --no-print-directory reset-assert RESET_ODB=$(ECO).odb RESET_REPORT=$(BUILD)/reports/reset_assert_eco \
	  RESET_SPEFS=build/signoff/$(DESIGN)_eco/parasitics RESET_BUDGETS="$(ECO_BUDGETS)"

final-floorplan:
	CHECK_DATABASE=$(FINAL).odb $(OPENROAD) scripts/check_floorplan.tcl

eco-floorplan:
	CHECK_DATABASE=$(ECO).odb PIN_ORDER=$(ECO_PIN_ORDER) $(OPENROAD) scripts/check_floorplan.tcl

# ---------------------------------------------------------------- pictures
# Placement picture with flops coloured by unit, of any database.
MAP_ODB ?= $(BUILD)/6_place.odb
unit-map:
	@mkdir -p $(BUILD)/reports
	openroad -python -exit $(SCRIPTS)/unit_map.py $(MAP_ODB) $(BUILD)/reports/unit_map.png
