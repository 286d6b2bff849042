#!/usr/bin/env bash
# ============================================================================
# run.sh : the flow's constraint check (check_constraints in
#          flow/scripts/load.tcl) on the placed design and on a bad input
# ============================================================================
# The placed design must pass; with one tied SRAM clk1 pin cut from its tie
# cell the check must stop on that pin.
set -u
cd "$(dirname "$0")/../../.."

database=${1:-build/flow/5_global_place.odb}
scratch=build/flow/tests
mkdir -p "$scratch"
log=$scratch/check_constraints.log

CHECK_DATABASE="$database" openroad -exit -no_init tests/cases/check_constraints/cut_tie.tcl > "$log" 2>&1
status=$?
grep "^RESULT" "$log"
if [ "$status" -ne 0 ]; then
  echo "wrong: the session stopped with exit $status (see $log)"
  exit 1
fi
if grep -q "^RESULT placed accepted" "$log" && grep -q "^RESULT cut rejected: .*clk1 has no clock and no constant value" "$log"; then
  echo "ok    check_constraints: placed design accepted, cut tie rejected"
  exit 0
fi
echo "wrong check_constraints: wanted the placed design accepted and the cut tie rejected"
exit 1
