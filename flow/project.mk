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
# From a clean checkout: every stage of the base revision to GDS and its
# views; then the whole command on the base revision while the I/O revision
# is built on it, and the whole command on that; then the project's own
# checks on both routed designs, the checks of both revisions' views among
# them. The verdicts are the last lines of the two
# sign-off logs. Each run writes its figures to runs/signoff.csv (--record),
# which is committed with the run's record.
ECO_CONFIG := signoff/kohat_acq_eco.toml

.PHONY: signoff-base signoff-eco signoff-checks

signoff:
	$(MAKE) --no-print-directory view-files
	$(MAKE) --no-print-directory -j2 signoff-base signoff-eco
	$(MAKE) --no-print-directory signoff-checks

signoff-base: view-files
	@mkdir -p $(BUILD)/logs
	-signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record 2>&1 | tee $(BUILD)/logs/signoff.log

signoff-eco: eco-view-files
	@mkdir -p $(BUILD)/logs
	-signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --record 2>&1 | tee $(BUILD)/logs/signoff_eco.log

# Every check runs, and the last line counts those that passed and failed.
SIGNOFF_CHECKS := views eco-views clock-report clock-report-eco scan-shift-sim four-state-sim sram-port1-sim \
                  test-backend-checks final-floorplan eco-floorplan

signoff-checks:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
	  else failed=$$((failed+1)); echo "==== $$step FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	tail -1 $(BUILD)/logs/signoff.log; tail -1 $(BUILD)/logs/signoff_eco.log; \
	test $$failed -eq 0 && tail -1 $(BUILD)/logs/signoff.log | grep -q "SIGNOFF PASS" \
	  && tail -1 $(BUILD)/logs/signoff_eco.log | grep -q "SIGNOFF PASS"

.PHONY: clock-report-eco final-floorplan eco-floorplan
clock-report-eco:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(ECO).odb CLOCK_REPORT=$(BUILD)/reports/clock_eco.rpt \
	  CLOCK_SPEFS=build/signoff/$(DESIGN)_eco/parasitics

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
