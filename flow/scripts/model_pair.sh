#!/bin/bash
# ============================================================================
# model_pair.sh : the max and min timing models of one revision at one corner
# ============================================================================
# model_pair.sh VIEWS CORNER
# Times the port arcs of the plain model (checks/DESIGN_CORNER_plain.lib,
# from write_timing_model) and of the block (netlist, the corner's SPEF and
# the SDC that the model was written from), then writes DESIGN_CORNER_max.lib
# and DESIGN_CORNER_min.lib with flow/scripts/model_pair.py.
set -euo pipefail

views=$1
corner=$2
checks=$views/checks
plain=$checks/${DESIGN}_${corner}_plain.lib

sram_libs=""
for cell in $SRAM_CELLS; do
  sram_libs="$sram_libs $SRAM_DIR/lib/${cell}_TT_1p8V_25C.lib"
done

test -s "$plain" || { echo "no plain model $plain"; exit 1; }
ARC_SIDE=model ARC_NETLIST=$views/$DESIGN.v ARC_LIBS=$plain ARC_OUT=$checks/pair_model_$corner.tsv \
  sta -exit -no_init scripts/view_arcs.tcl > "$checks/pair_model_$corner.log" 2>&1 \
  || { tail -5 "$checks/pair_model_$corner.log"; exit 1; }
ARC_SIDE=block ARC_NETLIST=$views/$DESIGN.v ARC_SPEF=$views/${DESIGN}_$corner.spef \
  ARC_SDC=$checks/${DESIGN}_model.sdc ARC_OUT=$checks/pair_block_$corner.tsv \
  ARC_LIBS="$CELL_LIB_DIR/sky130_fd_sc_hd__$corner.lib $sram_libs" \
  sta -exit -no_init scripts/view_arcs.tcl > "$checks/pair_block_$corner.log" 2>&1 \
  || { tail -5 "$checks/pair_block_$corner.log"; exit 1; }
python3 flow/scripts/model_pair.py "$plain" "$checks/pair_model_$corner.tsv" "$checks/pair_block_$corner.tsv" \
  "$views/${DESIGN}_${corner}_max.lib" "$views/${DESIGN}_${corner}_min.lib"
