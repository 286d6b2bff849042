#!/bin/bash
# ============================================================================
# four_state_sim.sh : Icarus four-state run of the RTL top after reset
# ============================================================================
set -euo pipefail

out=${1:-build/four_state_sim}
top=${2:-scripts/four_state_sim.sv}
mkdir -p "$out"

# SRAM models with their per-access messages off. Icarus wants the memory
# array declared ahead of the messages that read it.
sram_models=()
for cell in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$cell.v" > "$out/$cell.v"
  grep -q 'parameter VERBOSE = 0' "$out/$cell.v"
  test "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$out/$cell.v")" -eq 1
  sram_models+=("$out/$cell.v")
done

# RTL_DIR can point at another copy of rtl/, such as a candidate fix, and
# DESIGN_JSON at a patched copy's design.json, whose paths count from here.
design=${DESIGN_JSON:-design.json}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
if [ -n "${RTL_DIR:-}" ]; then
  rtl=$(sed "s|rtl/|$RTL_DIR/|g" <<< "$rtl")
fi

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_sim \
  $rtl "${sram_models[@]}" scripts/clock_gate_cell.v "$top" 2>&1 | tee "$out/compile.log"
vvp -n "$out/four_state.vvp" | tee "$out/run.log"
grep -q '^PASS four-state' "$out/run.log"
