#!/usr/bin/env bash
# ==========================================================================
# run.sh : lost-reset mutant proofs and their failing inputs
# ==========================================================================

# Passes when both proofs pass and every failing input fails with a
# counterexample. A time-out, an undecided proof, an error or a missing
# tool counts as a failure.

set -uo pipefail

cd "$(dirname "$0")/../.."
PROJECT=$PWD

WORK=${FORMAL_DIR:-$PROJECT/build/formal}
RUNS=$WORK/run

# sby stops each task at 150 s; this stops a hung front end
TIME_LIMIT=200

PROOFS="bank:proof fill:proof"
FAILING="bank:free_release fill:valid_reset bank:unqualified"

total=$(($(wc -w <<<"$PROOFS $FAILING")))

fail_all() {
  echo "formal: FAIL: $1"
  echo "0 passed, $total failed"
  exit 1
}

# --------------------------------------------------------------------------
# Tools and sources
# --------------------------------------------------------------------------

for tool in python3 yosys yosys-abc sby timeout; do
  command -v $tool >/dev/null || fail_all "$tool is not installed"
done

rm -rf "$WORK/src" "$RUNS"
mkdir -p "$RUNS"
python3 tests/formal/make_miters.py --rtl rtl --out "$WORK/src" >"$WORK/make_miters.log" 2>&1 || {
  cat "$WORK/make_miters.log"
  fail_all "no miters were made"
}

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# One thread each: the two proofs side by side, the failing inputs in turn
run() {
  local unit=${1%:*} task=${1#*:}
  (
    cd tests/formal
    # -d gives each task a folder and status database of its own: with
    # --prefix, sby keeps one database for all tasks of a file and -f
    # removes it, so a proof and a failing input of the same file, run side
    # by side, could remove it under each other (the proof then wrote no
    # status, which counts as a failure)
    timeout $TIME_LIMIT sby -f -d "$RUNS/${unit}_$task" $unit.sby $task >"$RUNS/${unit}_$task.log" 2>&1
  )
}

started=$SECONDS
for job in $PROOFS; do
  run $job &
done
(
  for job in $FAILING; do
    run $job
  done
) &
wait

# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

passed=0
failed=0
seen=""

status_of() {
  local folder=$RUNS/${1%:*}_${1#*:}
  if [ -f "$folder/status" ]; then
    read -r status _ seconds <"$folder/status"
    echo "$status ${seconds:-?}"
  else
    echo "MISSING ?"
  fi
}

for job in $PROOFS; do
  read -r status seconds <<<"$(status_of $job)"
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
    echo "formal: $job PASS in $seconds s"
  else
    failed=$((failed + 1))
    echo "formal: $job FAIL, prover status $status (see $RUNS/${job%:*}_${job#*:}.log)"
  fi
done

for job in $FAILING; do
  read -r status seconds <<<"$(status_of $job)"
  log=$RUNS/${job%:*}_${job#*:}/logfile.txt
  assertion=$(grep -m1 -o 'failed assertion [^ ]*_miter\.a_[a-z_]*' "$log" 2>/dev/null | sed 's/.*\.//')
  if [ "$status" = FAIL ] && grep -q 'counterexample trace' "$log" && [ -n "$assertion" ]; then
    passed=$((passed + 1))
    seen="$seen $job"
    echo "formal: $job seen to fail, counterexample on $assertion"
  else
    failed=$((failed + 1))
    echo "formal: $job NOT seen to fail, prover status $status (see $RUNS/${job%:*}_${job#*:}.log)"
  fi
done

echo "formal: functional mode only (test_se low, core reset from the synchronizer)"
echo "formal: seen to fail:${seen:- none}"
echo "formal: $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
