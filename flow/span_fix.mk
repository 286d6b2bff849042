# ============================================================================
# span_fix.mk : the refined span rule as a functional ECO of kohat_acq
# ============================================================================
# The frozen RTL, bench and scripts build kohat_acq as before. The change is
# eco/kohat_acq_fix.patch, applied to a copy of the sources in FIX_SRC, and
# the ECO stage splices its new logic into the routed database.

FIX_PATCH  := eco/kohat_acq_fix.patch
FIX_SRC    := build/fix/src
FIX_BUILD  := build/fix/flow
FIX_CONFIG := signoff/kohat_acq_fix.toml
FIX_COPIED := rtl tb model tests design.json

.PHONY: fix-src fix-synth fix-function fix-sweep fix-test

# ---------------------------------------------------------------- patched copy
SOURCES_fix_src := $(FIX_PATCH) scripts/rebase_design.py $(shell git ls-files $(FIX_COPIED) 2>/dev/null)

fix-src: $(FIX_SRC)/design.json

$(FIX_SRC)/design.json: $(call stamp,fix_src)
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r $(FIX_COPIED) $(FIX_SRC)/
	patch -d $(FIX_SRC) -p1 --quiet --no-backup-if-mismatch < $(FIX_PATCH)
	python3 $(FIX_SRC)/tests/gen_cases.py
	python3 scripts/rebase_design.py $(FIX_SRC)

# ---------------------------------------------------------------- synthesis of the patched RTL
# The frozen synthesis script on the copy's sources. Its netlist is the
# fixed level's files.synth, against which the ECO's netlist is proved.
fix-synth: $(FIX_SRC)/design.json
	$(MAKE) --no-print-directory BUILD=$(FIX_BUILD) \
	  RTL_FILES="$$(python3 -c "import json; print(' '.join(json.load(open('$(FIX_SRC)/design.json'))['files']))")" \
	  $(FIX_BUILD)/1_synth.v

# ---------------------------------------------------------------- function of the copy
fix-function: $(FIX_SRC)/design.json
	signoff run $(FIX_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage,mutants --out $(CI_OUT)/fix_function

fix-sweep:
	python3 model/span_sweep.py

# The CI part: the copy's model tests, its peak engine unit bench, its
# testbench through the command, and the model's sweep.
fix-test: $(FIX_SRC)/design.json
	python3 -m pytest -q $(FIX_SRC)/model/test_model.py
	python3 $(FIX_SRC)/tests/unit/peak/run_peak.py --build build/fix/peak
	signoff run $(FIX_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out $(CI_OUT)/fix_bench
	python3 model/span_sweep.py

# ---------------------------------------------------------------- failing case first
# The copy's testbench runs its case span_refined on the RTL that a
# design.json names: release 1.2's (fix-failing-frozen), which must fail on
# the case's result words, and the patched copy's (fix-failing-fixed), which
# must pass. The failing lines are kept in failing.log.
FIX_FAILING   := build/fix/failing
FIX_BENCH_RUN  = +test=span_refined +cases=$(FIX_SRC)/tests/cases/ +period_ns=12.5

.PHONY: fix-failing-frozen fix-failing-fixed

fix-failing-frozen: $(FIX_SRC)/design.json
	$(MAKE) --no-print-directory fix-failing-build FAILING_DESIGN=design.json FAILING_OUT=$(FIX_FAILING)/frozen
	-$(FIX_FAILING)/frozen/obj/Vkohat_acq_tb $(FIX_BENCH_RUN) > $(FIX_FAILING)/frozen/run.log 2>&1
	grep "CHECK:\|BENCH" $(FIX_FAILING)/frozen/run.log > $(FIX_FAILING)/frozen/failing.log || true
	cat $(FIX_FAILING)/frozen/failing.log
	grep -q "^BENCH FAIL" $(FIX_FAILING)/frozen/run.log
	grep -q "result packet of block [0-9]* word" $(FIX_FAILING)/frozen/run.log

fix-failing-fixed: $(FIX_SRC)/design.json
	$(MAKE) --no-print-directory fix-failing-build FAILING_DESIGN=$(FIX_SRC)/design.json FAILING_OUT=$(FIX_FAILING)/fixed
	$(FIX_FAILING)/fixed/obj/Vkohat_acq_tb $(FIX_BENCH_RUN) > $(FIX_FAILING)/fixed/run.log 2>&1
	grep "result block\|BENCH" $(FIX_FAILING)/fixed/run.log
	grep -q "^BENCH PASS" $(FIX_FAILING)/fixed/run.log
	! grep -q "CHECK:\|BENCH FAIL" $(FIX_FAILING)/fixed/run.log

# The SRAM models print every access unless VERBOSE is 0.
.PHONY: fix-failing-build
fix-failing-build:
	rm -rf $(FAILING_OUT)
	mkdir -p $(FAILING_OUT)
	for cell in $(SRAM_CELLS); do \
	  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_DIR)/verilog/$$cell.v > $(FAILING_OUT)/$$cell.v; \
	done
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module kohat_acq_tb --Mdir $(FAILING_OUT)/obj \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $$(python3 -c "import json; print(' '.join(json.load(open('$(FAILING_DESIGN)'))['files']))") \
	  $(foreach cell,$(SRAM_CELLS),$(FAILING_OUT)/$(cell).v) scripts/clock_gate_cell.v \
	  $(FIX_SRC)/tb/kohat_acq_tb.sv > $(FAILING_OUT)/build.log 2>&1 || (tail -20 $(FAILING_OUT)/build.log; false)

# ---------------------------------------------------------------- patch netlist
# The patch's own logic (eco/span_patch.sv on the copy's span_rule) and the
# glue of the new constants (eco/constant_patch.sv), each synthesized alone.
# Their cells are counted here, ahead of the splice.
FIX_PATCH_NETLISTS := $(FIX_BUILD)/patch/span_patch.v $(FIX_BUILD)/patch/constant_patch.v

SOURCES_fix_patch := $(SCRIPTS)/synth_patch.tcl eco/span_patch.sv eco/constant_patch.sv flow/config.mk

.PHONY: fix-patch-netlist fix-splice fix-splice-check

fix-patch-netlist: $(FIX_PATCH_NETLISTS)
	@grep -H -E "^ +[0-9]+ .* cells$$" $(FIX_BUILD)/patch/*_stat.txt

$(FIX_PATCH_NETLISTS) &: $(FIX_SRC)/design.json $(call stamp,fix_patch)
	@mkdir -p $(FIX_BUILD)/logs
	FIX_SRC=$(FIX_SRC) FIX_BUILD=$(FIX_BUILD) yosys -c $(SCRIPTS)/synth_patch.tcl > $(FIX_BUILD)/logs/synth_patch.log 2>&1 \
	  || (tail -20 $(FIX_BUILD)/logs/synth_patch.log; false)
	@grep -A100 "Printing statistics" $(FIX_BUILD)/logs/synth_patch.log | grep -E "^ +[0-9]+ .*(cells|sky130)"

# ---------------------------------------------------------------- splice
# The patch goes into the routed base by register and net names, with the
# fresh synthesis of the copy (make fix-synth) naming the new registers and
# giving the peak engine's state logic. New cells are left unplaced.
FIX_SPLICED := $(FIX_BUILD)/1_spliced

SOURCES_fix_splice := $(SCRIPTS)/fix_splice.py $(SCRIPTS)/netlist_tools.py flow/span_fix.mk

fix-splice: $(FIX_SPLICED).odb

$(FIX_SPLICED).odb $(FIX_SPLICED).v &: $(FINAL).odb $(FINAL).v $(FIX_BUILD)/1_synth.v $(FIX_PATCH_NETLISTS) \
                                       $(call stamp,fix_splice)
	@mkdir -p $(FIX_BUILD)/logs
	FIX_BUILD=$(FIX_BUILD) openroad -python -exit -threads $(THREADS) $(SCRIPTS)/fix_splice.py \
	  > $(FIX_BUILD)/logs/fix_splice.log 2>&1 || (tail -20 $(FIX_BUILD)/logs/fix_splice.log; false)
	@grep "touched cells" $(FIX_BUILD)/logs/fix_splice.log

# ---------------------------------------------------------------- splice check
# The command's equiv check holds the spliced database against the fresh
# synthesis, and its rtl check against the patched RTL, before placement.
FIX_SPLICE_CHECK := build/fix/signoff_splice

fix-splice-check: $(FIX_SPLICED).odb $(FIX_BUILD)/1_synth.v $(FIX_SRC)/design.json
	signoff run $(FIX_CONFIG) -j $(SIGNOFF_CORES) --only equiv,rtl -D layout=$(FIX_SPLICED) --out $(FIX_SPLICE_CHECK)

# ---------------------------------------------------------------- placement and route
# The new cells are placed with every other cell held, and the nets whose
# pins changed against the base are routed again. The result stands in
# the fixed level's build folder as its routed checkpoint, from which the
# base's own repair, finish and view rules build the rest.
SOURCES_fix_route := $(SCRIPTS)/fix_route.tcl $(SCRIPTS)/fix_signatures.tcl $(SCRIPTS)/route_eco.tcl $(COMMON) flow/config.mk

.PHONY: fix-route fix-views fix-eco-views

fix-route: $(FIX_BUILD)/10_route.odb

$(FIX_BUILD)/10_route.odb: $(FIX_SPLICED).odb $(call stamp,fix_route)
	@mkdir -p $(FIX_BUILD)/logs
	BUILD=$(FIX_BUILD) FIX_START=$(FINAL) FIX_SIGNATURES=$(FIX_BUILD)/base.signatures \
	  $(OPENROAD) $(SCRIPTS)/fix_signatures.tcl > $(FIX_BUILD)/logs/fix_signatures.log 2>&1 \
	  || (tail -20 $(FIX_BUILD)/logs/fix_signatures.log; false)
	BUILD=$(FIX_BUILD) FIX_FROM=1_spliced FIX_TO=10_route FIX_SIGNATURES=$(FIX_BUILD)/base.signatures \
	  $(OPENROAD) $(SCRIPTS)/fix_route.tcl > $(FIX_BUILD)/logs/fix_route.log 2>&1 \
	  || (tail -20 $(FIX_BUILD)/logs/fix_route.log; false)
	cp $(FIX_SPLICED).scan_chains.txt $(FIX_BUILD)/scan_chains.txt

# Make in the fixed level's folder, which takes its routed checkpoint (or,
# for the I/O revision, its final database) as given.
FIX_MAKE = $(MAKE) --no-print-directory BUILD=$(FIX_BUILD) FIX_CLOCK_PIN=0 \
             FINISH_BASE_CELLS=$(FIX_BUILD)/base_cells.txt -o $(FIX_BUILD)/10_route.odb

fix-views: $(FIX_BUILD)/10_route.odb
	$(FIX_MAKE) view-files

fix-eco-views: fix-views
	$(FIX_MAKE) -o $(FIX_BUILD)/final/$(DESIGN).odb eco-view-files

# ---------------------------------------------------------------- own checks of the fixed levels
.PHONY: fix-views-check fix-clock-report fix-scan-shift-sim fix-four-state-sim fix-floorplan \
        fix-eco-views-check fix-eco-clock-report fix-eco-floorplan

fix-views-check:
	$(FIX_MAKE) views

fix-clock-report:
	$(FIX_MAKE) clock-report CLOCK_SPEFS=build/signoff/$(DESIGN)_fix/parasitics

fix-scan-shift-sim:
	$(FIX_MAKE) scan-shift-sim

fix-four-state-sim:
	DESIGN_JSON=$(FIX_SRC)/design.json scripts/four_state_sim.sh $(FIX_BUILD)/four_state_sim

fix-floorplan:
	$(FIX_MAKE) final-floorplan

fix-eco-views-check:
	$(FIX_MAKE) -o $(FIX_BUILD)/final/$(DESIGN).odb eco-views

fix-eco-clock-report:
	$(FIX_MAKE) -o $(FIX_BUILD)/final/$(DESIGN).odb clock-report CLOCK_ODB=$(FIX_BUILD)/eco/$(DESIGN).odb \
	  CLOCK_REPORT=$(FIX_BUILD)/reports/clock_eco.rpt CLOCK_SPEFS=build/signoff/$(DESIGN)_fix_eco/parasitics

fix-eco-floorplan:
	$(FIX_MAKE) -o $(FIX_BUILD)/final/$(DESIGN).odb eco-floorplan
