#!/bin/bash
# ============================================================================
# scan_shift_sim.sh : Icarus shift simulation of the final netlist
# ============================================================================
set -euo pipefail

netlist=$1
chains=$2
out=${3:-build/scan_shift_sim}
mkdir -p "$out"

# chain lengths as plusargs, from the stitching's chain file
lengths=$(awk '$1 == "chain" { printf "+chain%d=%d ", $2, $5 }' "$chains")
test "$(wc -w <<< "$lengths")" -eq 8

# SRAM models with their per-access messages off. Icarus wants the memory
# array declared ahead of the messages that read it.
sram_models=()
for cell in $SRAM_CELLS; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
    "$SRAM_DIR/verilog/$cell.v" > "$out/$cell.v"
  test "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$out/$cell.v")" -eq 1
  sram_models+=("$out/$cell.v")
done

# Functional cell models without power pins. Flops take a unit delay, so
# that a clock buffered after the launching flop's never races its data.
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/scan_shift.vvp" -s scan_shift_sim \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${sram_models[@]}" \
  "$netlist" scripts/scan_shift_sim.sv 2>&1 | tee "$out/compile.log"
vvp -n "$out/scan_shift.vvp" $lengths | tee "$out/run.log"
grep -q '^PASS scan shift' "$out/run.log"
