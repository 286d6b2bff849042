#!/bin/bash
# ============================================================================
# run.sh : bad inputs that the back-end checks must reject
# ============================================================================
set -uo pipefail

build=${BUILD:-build/flow}
out=$build/checks
mkdir -p "$out"
failures=0

# The groups to run, all by default. The scan group needs the routed
# netlist and its chain file, the clock group a built tree and the views
# group the base revision's views, the eco group the revision's repaired
# database and the reset group the final database with the sign-off
# command's extraction, so CI, which stops at placement, leaves them to
# make signoff.
groups=${*:-scan clock four_state antenna npc sram views eco reset}
wanted() {
  [[ " $groups " == *" $1 "* ]]
}

# Runs a command that must fail with the given line in its output.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL $name: the bad input was accepted"
    failures=$((failures + 1))
  elif grep -q "$pattern" "$out/$name.log"; then
    echo "PASS $name: rejected ($(grep -m1 "$pattern" "$out/$name.log"))"
  else
    echo "FAIL $name: stopped without '$pattern' (see $out/$name.log)"
    failures=$((failures + 1))
  fi
}

# ---------------------------------------------------------------- scan shift
# A chain file one flop short on chain 0: the pattern leaves one shift late.
if wanted scan; then
netlist=$build/final/$DESIGN.v
chains=$build/scan_chains.txt
awk '$1 == "chain" && $2 == 0 { $5 = $5 - 1 } { print }' "$chains" > "$out/short_chain.txt"
expect_failure scan_short_chain '^FAIL scan shift' \
  scripts/scan_shift_sim.sh "$netlist" "$out/short_chain.txt" "$out/scan_short_chain"

# A netlist in which the first flop of chain 3 loses its scan input.
first=$(awk '$1 == "chain" { chain = $2; next } chain == 3 { print; exit }' "$chains")
python3 - "$netlist" "$first" "$out/broken_chain.v" <<'PYTHON'
import re, sys
netlist, first, broken = sys.argv[1:]
text = open(netlist).read()
name = first.replace("\\", "")
start = text.find(" \\" + name + " ")
if start < 0:
    start = text.find(" " + name + " (")
if start < 0:
    sys.exit(f"no instance {name} in {netlist}")
end = text.find(");", start)
cell = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end], count=1)
if cell == text[start:end]:
    sys.exit(f"{name} has no SCD pin")
open(broken, "w").write(text[:start] + cell + text[end:])
PYTHON
expect_failure scan_broken_chain '^FAIL scan shift' \
  scripts/scan_shift_sim.sh "$out/broken_chain.v" "$chains" "$out/scan_broken_chain"
fi

# ---------------------------------------------------------------- scan chains in the layout
# The final database with one scan flop's scan input taken off its chain
# and tied to the flop's own data net: the floorplan check must find a
# chain cut short.
if wanted scan; then
cat > "$out/cut_chain.tcl" <<TCL
read_db $build/final/$DESIGN.odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  set scan_input [\$inst findITerm SCD]
  if {\$scan_input eq "NULL"} continue
  set data [[\$inst findITerm D] getNet]
  \$scan_input disconnect
  \$scan_input connect \$data
  puts "cut at [\$inst getName]"
  break
}
write_db $out/cut_chain.odb
TCL
openroad -exit -no_init "$out/cut_chain.tcl" > "$out/cut_chain_make.log" 2>&1
expect_failure floorplan_cut_chain '^FAIL scan_chains' \
  env CHECK_DATABASE="$out/cut_chain.odb" openroad -exit -no_init scripts/check_floorplan.tcl
fi

# ---------------------------------------------------------------- clock root
# The tree's root buffers, behind the clock pin's buffer where there is
# one, moved to the die's south-west corner.
if wanted clock; then
tree=${CLOCK_ODB:-$build/final/$DESIGN.odb}
cat > "$out/move_root.tcl" <<TCL
read_db $tree
set block [ord::get_db_block]
set net [[\$block findBTerm clk] getNet]
set pin_buffer [\$block findInst clkbuf_pin]
if {\$pin_buffer ne "NULL"} { set net [[\$pin_buffer findITerm X] getNet] }
foreach iterm [\$net getITerms] {
  set root [\$iterm getInst]
  if {[\$iterm isInputSignal] && [string match *clkbuf* [[\$root getMaster] getName]]} {
    \$root setLocation [[\$block getCoreArea] xMin] [[\$block getCoreArea] yMin]
  }
}
write_db $out/moved_root.odb
TCL
openroad -exit -no_init "$out/move_root.tcl" > "$out/move_root.log" 2>&1
expect_failure clock_root_in_corner 'FAIL clock root' \
  env CLOCK_ODB="$out/moved_root.odb" CLOCK_CORNER=slow openroad -exit -no_init scripts/clock_report.tcl
fi

# ---------------------------------------------------------------- four-state
# A bench that never resets leaves the control outputs unknown.
if wanted four_state; then
expect_failure four_state_no_reset '^FAIL four-state' \
  scripts/four_state_sim.sh "$out/four_state_no_reset" tests/checks/four_state_no_reset.sv
fi

# ---------------------------------------------------------------- SRAM antenna view
# A LEF without input pins gives no gate area, which the copy rule rejects.
if wanted antenna; then
mkdir -p "$out/lef_in/lef"
grep -v "DIRECTION INPUT" "$SRAM_DIR/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef" > "$out/lef_in/lef/no_inputs.lef"
expect_failure antenna_view_no_inputs 'Error' \
  make -f flow/backend.mk SRAM_DIR="$PWD/$out/lef_in" BUILD="$out" "$out/lef/no_inputs_antenna.lef"
fi

# ---------------------------------------------------------------- npc abutment
# With and2_0 back in use, its abutment faults are left untreated.
if wanted npc; then
expect_failure npc_and2_in_use 'UNTREATED' \
  env DONT_USE_CELLS="sky130_fd_sc_hd__lpflow_*" "$PYTHON_EXE" flow/scripts/npc_pairs.py
fi

# ---------------------------------------------------------------- SRAM port-1 tie-off
# clk1 held low with the select flop powered up selected: wl_en follows cs
# and holds a wordline on.
if wanted sram; then
expect_failure sram_port1_clock_low '^FAIL sram port1: wl_en above' \
  env PORT1_CLK=0 PORT1_CS=1 scripts/sram_port1_sim.sh "$out/sram_port1_clock_low"
fi

# ---------------------------------------------------------------- hand-off views
# Copies of the base revision's views with one file replaced, checked at
# the slow corner only: an abstract with sample_valid one slot east; a
# netlist whose first SRAM takes its power from VGND; the flow's own SDC,
# which needs the sign-off command's helper; the hand-off SDC naming a port
# that does not exist; the plain model, written without the derates, in
# place of both models of the pair; a max model whose setup arcs on
# sample_data[5] are 0.1 ns early; a min model whose hold arcs on scan_in[3]
# are 0.1 ns early, which the shift comparison must reject too; a min model
# whose clock-to-output arcs on scan_out[6] are 0.1 ns late; a max model
# without the arc of scan_out[5]; and a max model whose setup arc on rst_n
# is 0.1 ns early.
if wanted views; then
views=$build/views_out
slow_corner=${VIEW_CORNERS%% *}
copy_views() {
  rm -rf "$out/$1"
  mkdir -p "$out/$1"
  ln -s "$PWD/$views"/* "$out/$1/"
  rm "$out/$1/checks"
  mkdir "$out/$1/checks"
  ln -s "$PWD/$views/checks/${DESIGN}_model.sdc" "$out/$1/checks/"
  rm "$out/$1/$2"
}

database=$build/final/$DESIGN.odb

copy_views views_moved_pin $DESIGN.lef
awk '/PIN sample_valid/ { pin = 1 } pin && $1 == "RECT" { $2 += 0.92; $4 += 0.92; pin = 0 } { print }' \
  "$views/$DESIGN.lef" > "$out/views_moved_pin/$DESIGN.lef"
expect_failure views_lef_moved_pin '^FAIL lef' \
  env VIEW_CORNERS=$slow_corner scripts/check_views.sh "$out/views_moved_pin" "$database"

copy_views views_supply ${DESIGN}_pg.v
sed '0,/\.vccd1(VPWR)/s//.vccd1(VGND)/' "$views/${DESIGN}_pg.v" > "$out/views_supply/${DESIGN}_pg.v"
expect_failure views_pg_supply '^FAIL netlists' \
  env VIEW_CORNERS=$slow_corner scripts/check_views.sh "$out/views_supply" "$database"

copy_views views_helper ${DESIGN}_func.sdc
cp flow/constraints/func.sdc "$out/views_helper/${DESIGN}_func.sdc"
expect_failure views_sdc_helper '^FAIL sdc' \
  env VIEW_CORNERS=$slow_corner scripts/check_views.sh "$out/views_helper" "$database"

copy_views views_unmatched ${DESIGN}_func.sdc
sed 's/get_ports {sample_valid}/get_ports {sample_strobe}/' "$views/${DESIGN}_func.sdc" > "$out/views_unmatched/${DESIGN}_func.sdc"
expect_failure views_sdc_unmatched '^FAIL sdc' \
  env VIEW_CORNERS=$slow_corner scripts/check_views.sh "$out/views_unmatched" "$database"

copy_views views_no_derates ${DESIGN}_${slow_corner}_max.lib
rm "$out/views_no_derates/${DESIGN}_${slow_corner}_min.lib"
for side in max min; do
  cp "$views/checks/${DESIGN}_${slow_corner}_plain.lib" "$out/views_no_derates/${DESIGN}_${slow_corner}_$side.lib"
done
expect_failure views_no_derates '^FAIL arcs [A-Za-z0-9_]* max: [0-9][0-9]* arcs' \
  env VIEW_CORNERS=$slow_corner scripts/check_views.sh "$out/views_no_derates" "$database"

copy_views views_early_setup ${DESIGN}_${slow_corner}_max.lib
python3 - "$views/${DESIGN}_${slow_corner}_max.lib" "$out/views_early_setup/${DESIGN}_${slow_corner}_max.lib" <<'PYTHON'
import re, sys
source, moved = sys.argv[1:]
text = open(source).read()
pin = text.index('pin("sample_data[5]")')
arc = text.index("timing_type : setup_rising;", pin)
values = re.compile(r'values\("(-?[0-9.]+)"\)')
for edge in ("rise", "fall"):
    value = values.search(text, text.index(edge + "_constraint", arc))
    earlier = "%.5f" % (float(value.group(1)) - 0.1)
    text = text[:value.start(1)] + earlier + text[value.end(1):]
open(moved, "w").write(text)
PYTHON
expect_failure views_early_setup '^FAIL arcs [A-Za-z0-9_]* max: [0-9][0-9]* arcs' \
  env VIEW_CORNERS=$slow_corner scripts/check_views.sh "$out/views_early_setup" "$database"

# move_arc SOURCE COPY PIN TIMING_TYPE NS: every delay or constraint table of
# one timing group of one pin moved by NS, slew tables left alone
move_arc() {
  python3 - "$@" <<'PYTHON'
import re, sys
source, moved, pin, timing_type, amount = sys.argv[1:]
text = open(source).read()
start = text.index(f'pin("{pin}")')
arc = text.index(f"timing_type : {timing_type};", start)
end = min([place for place in (text.find("timing()", arc), text.find("pin(", arc)) if place > 0] + [len(text)])
table = re.compile(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\)\s*\{[^}]*?values\(")([^"]*)')
def move(match):
    numbers = re.sub(r"-?[0-9]+\.[0-9]+", lambda number: "%.5f" % (float(number.group(0)) + float(amount)), match.group(2))
    return match.group(1) + numbers
segment, count = table.subn(move, text[arc:end])
if count == 0:
    sys.exit(f"no table in the {timing_type} arc of {pin}")
open(moved, "w").write(text[:arc] + segment + text[end:])
PYTHON
}

copy_views views_scan_in_hold ${DESIGN}_${slow_corner}_min.lib
move_arc "$views/${DESIGN}_${slow_corner}_min.lib" "$out/views_scan_in_hold/${DESIGN}_${slow_corner}_min.lib" \
  'scan_in[3]' hold_rising -0.1
expect_failure views_scan_in_hold '^FAIL arcs [A-Za-z0-9_]* min shift: [0-9][0-9]* arcs' \
  env VIEW_CORNERS=$slow_corner scripts/check_views.sh "$out/views_scan_in_hold" "$database"

copy_views views_scan_out_early ${DESIGN}_${slow_corner}_min.lib
move_arc "$views/${DESIGN}_${slow_corner}_min.lib" "$out/views_scan_out_early/${DESIGN}_${slow_corner}_min.lib" \
  'scan_out[6]' rising_edge 0.1
expect_failure views_scan_out_early '^FAIL arcs [A-Za-z0-9_]* min: [0-9][0-9]* arcs' \
  env VIEW_CORNERS=$slow_corner scripts/check_views.sh "$out/views_scan_out_early" "$database"

copy_views views_scan_out_missing ${DESIGN}_${slow_corner}_max.lib
python3 - "$views/${DESIGN}_${slow_corner}_max.lib" "$out/views_scan_out_missing/${DESIGN}_${slow_corner}_max.lib" <<'PYTHON'
import sys
source, cut = sys.argv[1:]
text = open(source).read()
start = text.index("timing()", text.index('pin("scan_out[5]")'))
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(cut, "w").write(text[:start] + text[end + 1:])
PYTHON
expect_failure views_scan_out_missing 'no max path rise_to scan_out\[5\]' \
  env VIEW_CORNERS=$slow_corner scripts/check_views.sh "$out/views_scan_out_missing" "$database"

copy_views views_reset_early ${DESIGN}_${slow_corner}_max.lib
move_arc "$views/${DESIGN}_${slow_corner}_max.lib" "$out/views_reset_early/${DESIGN}_${slow_corner}_max.lib" \
  rst_n setup_rising -0.1
expect_failure views_reset_early '^  rst_n setup [a-z]*: model' \
  env VIEW_CORNERS=$slow_corner scripts/check_views.sh "$out/views_reset_early" "$database"
fi

# ---------------------------------------------------------------- revision's change bound
# The base cell list with every master renamed: each cell then counts as
# resized, and the final stage of the revision must stop above 800.
if wanted eco; then
awk 'NF == 4 { $2 = $2 "_renamed" } { print }' "$build/eco/base_cells.txt" > "$out/renamed_base_cells.txt"
expect_failure eco_over_bound 'touches more than 800 cells' \
  env FINISH_FROM=eco/2_fix FINISH_TO=checks/eco_over_bound FINISH_BASE_CELLS="$out/renamed_base_cells.txt" \
  openroad -exit -no_init -threads "$THREADS" flow/scripts/finish.tcl
fi

# ---------------------------------------------------------------- reset assertion
# The reset assertion timing with the clear arcs left out of the path
# search, which then finds no path to a pin register, and with a 1 ns
# clock, whose setup check at the slow corner fails.
if wanted reset; then
# reset_timing REPORT SDC SCRIPT: one run of the script on the final database
reset_timing() {
  env RESET_ODB="${RESET_ODB:-$build/final/$DESIGN.odb}" RESET_SPEFS="${RESET_SPEFS:-build/signoff/$DESIGN/parasitics}" \
    RESET_ESTIMATE=0 RESET_REPORT="$1" SDC_FUNC="$2" openroad -exit -no_init -threads "$THREADS" "$3"
}
sed 's/^set ::sta_preset_clear_arcs_enabled 1$/set ::sta_preset_clear_arcs_enabled 0/' \
  scripts/reset_assert_timing.tcl > "$out/reset_no_clear_arcs.tcl"
expect_failure reset_no_clear_arcs '^FAIL reset assertion slow setup: no path' \
  reset_timing "$out/reset_no_clear_arcs" "$SDC_FUNC" "$out/reset_no_clear_arcs.tcl"

sed 's/^create_clock -name clk -period 12.5 /create_clock -name clk -period 1.0 /' "$SDC_FUNC" > "$out/reset_short_clock.sdc"
expect_failure reset_short_clock '^FAIL reset assertion slow setup  *slack  *-[0-9]' \
  reset_timing "$out/reset_short_clock" "$out/reset_short_clock.sdc" scripts/reset_assert_timing.tcl
fi

echo "$failures check(s) accepted a bad input"
test "$failures" -eq 0
