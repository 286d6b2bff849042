#!/bin/bash
# ============================================================================
# check_views.sh : checks of one revision's hand-off views
# ============================================================================
set -uo pipefail

views=$1
database=$2
checks=$views/checks
mkdir -p "$checks"
failures=0

# How far a model may be optimistic against the block's derated timing.
tolerance=0.005

sram_libs=""
for cell in $SRAM_CELLS; do
  sram_libs="$sram_libs $SRAM_DIR/lib/${cell}_TT_1p8V_25C.lib"
done
slow_corner=${VIEW_CORNERS%% *}

# ---------------------------------------------------------------- abstract
if CHECK_DATABASE=$database CHECK_LEF=$views/$DESIGN.lef \
   openroad -exit -no_init scripts/check_lef.tcl > "$checks/lef.log" 2>&1; then
  grep "^PASS" "$checks/lef.log"
else
  grep -A20 "^FAIL" "$checks/lef.log" || { echo "FAIL lef: openroad stopped"; tail -5 "$checks/lef.log"; }
  failures=$((failures + 1))
fi

# ---------------------------------------------------------------- netlists
if ! scripts/check_netlists.py "$views/$DESIGN.v" "$views/${DESIGN}_pg.v" | tee "$checks/netlists.log"; then
  failures=$((failures + 1))
fi

# ---------------------------------------------------------------- SDC read alone
for mode in func shift; do
  if CHECK_SDC=$views/${DESIGN}_$mode.sdc CHECK_NETLIST=$views/$DESIGN.v \
     CHECK_LIBS="$CELL_LIB_DIR/sky130_fd_sc_hd__$slow_corner.lib $sram_libs" \
     sta -exit -no_init scripts/check_sdc.tcl > "$checks/sdc_$mode.log" 2>&1; then
    grep "^PASS" "$checks/sdc_$mode.log"
  else
    grep -A20 "^FAIL" "$checks/sdc_$mode.log" || { echo "FAIL sdc $mode: sta stopped"; tail -5 "$checks/sdc_$mode.log"; }
    failures=$((failures + 1))
  fi
done

# ---------------------------------------------------------------- model arcs
# Each corner's max model is compared with the block's derated timing on
# setup and late arrivals, its min model on hold and early arrivals; both
# must be optimistic by at most 5 ps on every arc (scripts/compare_arcs.py).
for corner in $VIEW_CORNERS; do
  block=$checks/arcs_block_$corner.tsv
  rm -f "$block"
  ARC_SIDE=block ARC_NETLIST=$views/$DESIGN.v ARC_SPEF=$views/${DESIGN}_$corner.spef \
    ARC_SDC=$checks/${DESIGN}_model.sdc ARC_OUT=$block \
    ARC_LIBS="$CELL_LIB_DIR/sky130_fd_sc_hd__$corner.lib $sram_libs" \
    sta -exit -no_init scripts/view_arcs.tcl > "$checks/arcs_block_$corner.log" 2>&1
  for side in max min; do
    lib=$views/${DESIGN}_${corner}_$side.lib
    model=$checks/arcs_model_${corner}_$side.tsv
    rm -f "$model"
    if [ -s "$lib" ]; then
      ARC_SIDE=model ARC_NETLIST=$views/$DESIGN.v ARC_LIBS=$lib ARC_OUT=$model \
        sta -exit -no_init scripts/view_arcs.tcl > "$checks/arcs_model_${corner}_$side.log" 2>&1
    fi
    if [ ! -s "$model" ] || [ ! -s "$block" ]; then
      echo "FAIL arcs $corner $side: no figures (see $checks/arcs_*_$corner*.log)"
      failures=$((failures + 1))
      continue
    fi
    if ! scripts/compare_arcs.py $side $corner "$lib" "$model" "$block" $tolerance \
         | tee "$checks/arcs_${corner}_$side.txt"; then
      failures=$((failures + 1))
    fi
  done
done

echo "$failures view check(s) failed"
test "$failures" -eq 0
