#!/usr/bin/env bash
# ============================================================================
# run.sh : floorplan check on the placed design and on four bad inputs
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."

here=tests/cases/check_floorplan
database=${1:-build/flow/5_global_place.odb}
scratch=build/flow/tests
mkdir -p "$scratch"
passed=0
failed=0

# expect NAME STATUS TEXT COMMAND...: the command must exit with STATUS and
# print TEXT.
expect() {
  local name=$1 status=$2 text=$3
  shift 3
  local output
  output=$("$@" 2>&1)
  local actual=$?
  echo "$output" | grep -E "^(PASS|FAIL|NOTE|check_floorplan)" > "$scratch/$name.log"
  if [ "$actual" -eq "$status" ] && grep -q -- "$text" "$scratch/$name.log"; then
    echo "ok    $name"
    passed=$((passed + 1))
  else
    echo "wrong $name: exit $actual, wanted $status with '$text'"
    cat "$scratch/$name.log"
    failed=$((failed + 1))
  fi
}

check="openroad -exit -no_init scripts/check_floorplan.tcl"

expect placed 0 "all checks passed" \
  env CHECK_DATABASE="$database" $check

expect swapped_pins 1 "FAIL pin_order" \
  env CHECK_DATABASE="$database" PIN_ORDER=$here/swapped.pins $check

CHECK_DATABASE="$database" TURNED_DATABASE="$scratch/turned.odb" \
  openroad -exit -no_init $here/turn_macro.tcl > "$scratch/turn.log" 2>&1
expect turned_macro 1 "FAIL macro_orientation" \
  env CHECK_DATABASE="$scratch/turned.odb" $check

CHECK_DATABASE="$database" MOVED_DATABASE="$scratch/moved.odb" \
  openroad -exit -no_init $here/move_register.tcl > "$scratch/move.log" 2>&1
expect moved_register 1 "FAIL pin_register_distance" \
  env CHECK_DATABASE="$scratch/moved.odb" $check

CHECK_DATABASE="$database" MOVED_DATABASE="$scratch/moved_port.odb" \
  openroad -exit -no_init $here/move_port_register.tcl > "$scratch/move_port.log" 2>&1
expect moved_port_register 1 "FAIL port_register_distance" \
  env CHECK_DATABASE="$scratch/moved_port.odb" $check

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
