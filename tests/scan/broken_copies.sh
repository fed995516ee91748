#!/usr/bin/env bash
# ==========================================================================
# broken_copies.sh : scan flush on a netlist and two broken copies
# ==========================================================================

# The netlist itself must pass. The copy with chain 2 cut and the copy with
# two scan inputs swapped are made by run_flush.py and must fail, each for
# its own reason.

set -uo pipefail

NETLIST=${1:-build/flow/final/namaka_sds.v}
[ -f "$NETLIST" ] || { echo "broken_copies: FAIL: netlist $NETLIST is missing"; echo "0 passed, 3 failed"; exit 1; }
NETLIST=$(cd "$(dirname "$NETLIST")" && pwd -L)/$(basename "$NETLIST")

cd "$(dirname "$0")/../.."

WORK=${2:-build/scan_copies}
mkdir -p "$WORK"

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

python3 scripts/scan/run_flush.py "$NETLIST" --work "$WORK" >"$WORK/real.txt" 2>&1
echo $? >"$WORK/real.status"
for mode in cut swap; do
  {
    python3 scripts/scan/run_flush.py "$NETLIST" --work "$WORK" --break $mode >"$WORK/$mode.txt" 2>&1
    echo $? >"$WORK/$mode.status"
  } &
done
wait

# --------------------------------------------------------------------------
# Expected verdicts
# --------------------------------------------------------------------------

passed=0
failed=0

expect() {
  local name=$1 status=$2
  shift 2
  local verdict ok=1
  verdict=$(grep -m1 '^scan flush: ' "$WORK/$name.txt")
  [ "$(cat "$WORK/$name.status")" = "$status" ] || ok=0
  for words in "$@"; do
    grep -qF -- "$words" "$WORK/$name.txt" || ok=0
  done
  if [ $ok -eq 1 ]; then
    passed=$((passed + 1))
    echo "broken_copies: $name as expected: $verdict"
  else
    failed=$((failed + 1))
    echo "broken_copies: $name NOT as expected (exit $(cat "$WORK/$name.status")): ${verdict:-no verdict}"
    tail -n 20 "$WORK/$name.txt"
  fi
}

expect real 0 "scan flush: PASS"
expect cut 1 "scan flush: FAIL chain 2 is tied to 1'b0" "chain 2: FAIL no marker"
expect swap 1 "scan flush: FAIL chain 1 starts at test_si[5]; chain 5 starts at test_si[1]" "chain 1: FAIL"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
