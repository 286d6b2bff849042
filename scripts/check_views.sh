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
# The models are written in the functional mode, and a top level times its
# shift mode with them too, so each is also compared with the block's shift
# timing. The shift SDC is read without its input drivers, as the
# functional one was for the models.
grep -v '^set_driving_cell' "$views/${DESIGN}_shift.sdc" > "$checks/${DESIGN}_shift_arcs.sdc"
for corner in $VIEW_CORNERS; do
  for mode in func shift; do
    sdc=$checks/${DESIGN}_model.sdc
    suffix=""
    if [ "$mode" = shift ]; then
      sdc=$checks/${DESIGN}_shift_arcs.sdc
      suffix=_shift
    fi
    block=$checks/arcs_block_$corner$suffix.tsv
    rm -f "$block"
    ARC_SIDE=block ARC_MODE=$mode ARC_NETLIST=$views/$DESIGN.v ARC_SPEF=$views/${DESIGN}_$corner.spef \
      ARC_SDC=$sdc ARC_OUT=$block \
      ARC_LIBS="$CELL_LIB_DIR/sky130_fd_sc_hd__$corner.lib $sram_libs" \
      sta -exit -no_init scripts/view_arcs.tcl > "$checks/arcs_block_$corner$suffix.log" 2>&1
    for side in max min; do
      lib=$views/${DESIGN}_${corner}_$side.lib
      model=$checks/arcs_model_${corner}_$side$suffix.tsv
      rm -f "$model"
      if [ -s "$lib" ]; then
        ARC_SIDE=model ARC_MODE=$mode ARC_NETLIST=$views/$DESIGN.v ARC_LIBS=$lib ARC_OUT=$model \
          sta -exit -no_init scripts/view_arcs.tcl > "$checks/arcs_model_${corner}_$side$suffix.log" 2>&1
      fi
      if [ ! -s "$model" ] || [ ! -s "$block" ]; then
        echo "FAIL arcs $corner $side${suffix/_/ }: no figures (see $checks/arcs_*_$corner*$suffix.log)"
        grep -h -m1 "^Error" "$checks/arcs_block_$corner$suffix.log" "$checks/arcs_model_${corner}_$side$suffix.log" 2>/dev/null \
          | sed "s/^/  /"
        failures=$((failures + 1))
        continue
      fi
      if ! scripts/compare_arcs.py $side $corner $mode "$lib" "$model" "$block" $tolerance \
           | tee "$checks/arcs_${corner}_$side$suffix.txt"; then
        failures=$((failures + 1))
      fi
    done
  done
done

echo "$failures view check(s) failed"
test "$failures" -eq 0
