#!/usr/bin/env bash
# ==========================================================================
# bad_reset.sh : four-state check on a netlist with a lost reset
# ==========================================================================

# Passes only when the gate-level run fails on the copy for the expected
# reason, an unknown divided clock.

set -uo pipefail

NETLIST=${1:-build/flow/final/namaka_sds.v}
[ -f "$NETLIST" ] || { echo "bad_reset: FAIL: netlist $NETLIST is missing"; echo "0 passed, 1 failed"; exit 1; }
NETLIST=$(cd "$(dirname "$NETLIST")" && pwd -L)/$(basename "$NETLIST")

cd "$(dirname "$0")/../.."

WORK=${BAD_RESET_DIR:-build/fourstate_bad}
rm -rf "$WORK"
mkdir -p "$WORK"

# --------------------------------------------------------------------------
# Broken copy
# --------------------------------------------------------------------------

python3 tests/fourstate/tie_reset.py "$NETLIST" "$WORK/tied.v" || {
  echo "bad_reset: FAIL: no copy was made"
  echo "0 passed, 1 failed"
  exit 1
}

# --------------------------------------------------------------------------
# Run and expected verdict
# --------------------------------------------------------------------------

FOURSTATE_DIR=$WORK/run tools/fourstate.sh --netlist "$WORK/tied.v" | tee "$WORK/fourstate.txt"
status=${PIPESTATUS[0]}

expected="unknown divided clock"
if [ "$status" -ne 0 ] && grep -q "^fourstate: netlist FAIL" "$WORK/fourstate.txt" \
   && grep -q "$expected" "$WORK/run/netlist/sim.log"; then
  echo "bad_reset: PASS: the copy fails with '$expected'"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "bad_reset: FAIL: the copy did not fail with '$expected' (exit $status)"
echo "0 passed, 1 failed"
exit 1
