#!/usr/bin/env bash
# ==========================================================================
# fourstate.sh : four-state reset check in Poppy
# ==========================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

DESIGN_JSON=${DESIGN_JSON:-design.json}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
OUT=${FOURSTATE_DIR:-build/fourstate}
BENCH=tests/fourstate/fourstate_tb.sv
SEED=${FOURSTATE_SEED:-1}

result() {
  echo "fourstate: $*"
}

die() {
  result "FAIL: $*"
  exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

command -v poppy >/dev/null 2>&1 || die "poppy is not on PATH"
[ -f "$DESIGN_JSON" ] || die "$DESIGN_JSON is missing"
[ -f "$BENCH" ] || die "$BENCH is missing"

STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_FILES="$STDCELL/sg13g2_udp.v $STDCELL/sg13g2_stdcell.v
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
for file in $KIT_FILES; do
  [ -f "$file" ] || die "kit model $file is missing"
done

rm -rf "$OUT"
mkdir -p "$OUT"

# Design files, include folders and defines. An argument RTL_FILE=OTHER
# compiles OTHER in place of that design file, to try the check on a
# changed unit.
python3 - "$DESIGN_JSON" "$OUT/design.f" "$@" <<'EOF' || die "cannot build the file list"
import json, os, sys

design = json.load(open(sys.argv[1]))
files = list(design.get("files") or [])
for swap in sys.argv[3:]:
    name, _, other = swap.partition("=")
    if name not in files or not other:
        sys.exit("fourstate: %s names no design file" % swap)
    if not os.path.isfile(other):
        sys.exit("fourstate: %s does not exist" % other)
    files[files.index(name)] = other

defines = design.get("defines") or {}
if isinstance(defines, dict):
    defines = ["%s=%s" % item for item in defines.items()]
lines = ["+incdir+%s" % folder for folder in design.get("inc") or []]
lines += ["+incdir+rtl"]
lines += ["+define+%s" % define for define in defines]
lines += [os.path.abspath(name) for name in files]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF

{
  cat "$OUT/design.f"
  echo "+define+FUNCTIONAL"
  for file in $KIT_FILES; do
    echo "-v $file"
  done
  echo "$BENCH"
} >"$OUT/files.f"

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

timeout 900 poppy sim -f "$OUT/files.f" --top fourstate_tb --seed "$SEED" --threads 2 \
  --timescale 1ns/1ps -nospecify >"$OUT/sim.log" 2>&1
status=$?

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

summary=$(grep -m1 -E '^FOURSTATE (PASS|FAIL)' "$OUT/sim.log")
first_error=$(grep -m1 -E '^fourstate: |ERROR|Error|error:' "$OUT/sim.log")

if [ "$status" -eq 124 ]; then
  die "poppy timed out (log: $OUT/sim.log)"
fi
if [ "$status" -ne 0 ]; then
  die "poppy exited with $status: ${first_error:-${summary:-no result line}} (log: $OUT/sim.log)"
fi
case "$summary" in
  "FOURSTATE PASS"*)
    result "PASS: ${summary#FOURSTATE PASS }"
    ;;
  *)
    die "${first_error:-${summary:-no result line}} (log: $OUT/sim.log)"
    ;;
esac
