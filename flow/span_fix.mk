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

.PHONY: fix-src fix-synth fix-function fix-sweep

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
