#!/usr/bin/env bash
# ==========================================================================
# fourstate.sh : four-state reset check in Poppy
# ==========================================================================

set -uo pipefail

result() {
  echo "fourstate: $*"
}

die() {
  result "FAIL: $*"
  exit 1
}

# --------------------------------------------------------------------------
# Arguments
# --------------------------------------------------------------------------

# --netlist FILE (or FOURSTATE_NETLIST) adds a run of that gate netlist to
# the RTL run. An argument RTL_FILE=OTHER compiles OTHER in place of that
# design file, to try the check on a changed unit.
NETLIST=${FOURSTATE_NETLIST:-}
SWAPS=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)
      [ $# -ge 2 ] && [ -n "$2" ] || die "--netlist needs a file"
      NETLIST=$2
      shift 2
      ;;
    --netlist=*)
      NETLIST=${1#--netlist=}
      [ -n "$NETLIST" ] || die "--netlist needs a file"
      shift
      ;;
    *=*)
      SWAPS+=("$1")
      shift
      ;;
    *)
      die "unknown argument $1"
      ;;
  esac
done

NETLIST_NAME=$NETLIST
if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || die "netlist $NETLIST is missing"
  NETLIST=$(cd "$(dirname "$NETLIST")" && pwd -L)/$(basename "$NETLIST")
fi

cd "$(dirname "$0")/.."

DESIGN_JSON=${DESIGN_JSON:-design.json}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
OUT=${FOURSTATE_DIR:-build/fourstate}
BENCH=tests/fourstate/fourstate_tb.sv
SEED=${FOURSTATE_SEED:-1}
TIME_LIMIT=${FOURSTATE_TIMEOUT:-900}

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
mkdir -p "$OUT/rtl"

# Design files, include folders and defines
python3 - "$DESIGN_JSON" "$OUT/rtl/design.f" "${SWAPS[@]}" <<'EOF' || die "cannot build the file list"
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
  cat "$OUT/rtl/design.f"
  echo "+define+FUNCTIONAL"
  for file in $KIT_FILES; do
    echo "-v $file"
  done
  echo "$BENCH"
} >"$OUT/rtl/files.f"

# --------------------------------------------------------------------------
# Gate netlist
# --------------------------------------------------------------------------

# The netlist is flat, so the divided clocks are taken at the clock mux
# outputs and the core reset at the reset pin of the half-rate divider
# register. A copy is simulated, because the layout flow may rewrite the
# file during the run.
if [ -n "$NETLIST" ]; then
  mkdir -p "$OUT/netlist"
  cp "$NETLIST" "$OUT/netlist/namaka_sds.v" || die "cannot copy $NETLIST"

  python3 - "$OUT/netlist/namaka_sds.v" "$OUT/netlist/fourstate_probes.svh" <<'EOF' || die "cannot find the clock and reset probes in $NETLIST"
import re, sys

text = open(sys.argv[1]).read()
instances = {}
for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
    instances.setdefault(name.lstrip("\\"), []).append(cell)

def single(pattern, what):
    found = [name for name in instances if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit("fourstate: %d instances for the %s (%s)" % (len(found), what, pattern))
    return found[0]

half_mux = single(r"u_clkrst/u_half_mux/u_cell", "half-rate clock mux")
quarter_mux = single(r"u_clkrst/u_quarter_mux/u_cell", "quarter-rate clock mux")
divider = single(r"u_clkrst/div_half_q\$\S*", "half-rate divider register")

probes = [
    ("FOURSTATE_HALF_CLK", half_mux, "X"),
    ("FOURSTATE_QUARTER_CLK", quarter_mux, "X"),
    ("FOURSTATE_CORE_RST_N", divider, "RESET_B"),
]
with open(sys.argv[2], "w") as handle:
    for macro, instance, pin in probes:
        handle.write("`define %-22s dut.\\%s .%s\n" % (macro, instance, pin))
EOF

  {
    echo "+define+FUNCTIONAL"
    echo "+define+FOURSTATE_PROBES"
    echo "+incdir+$(realpath "$OUT/netlist")"
    for file in $KIT_FILES; do
      echo "-v $file"
    done
    echo "$(realpath "$OUT/netlist/namaka_sds.v")"
    echo "$BENCH"
  } >"$OUT/netlist/files.f"
fi

# --------------------------------------------------------------------------
# Simulation and verdict
# --------------------------------------------------------------------------

simulate() {
  local name=$1
  local folder=$OUT/$1
  local started=$SECONDS
  local status summary first_error

  timeout "$TIME_LIMIT" poppy sim -f "$folder/files.f" --top fourstate_tb --seed "$SEED" --threads 2 \
    --timescale 1ns/1ps -nospecify >"$folder/sim.log" 2>&1
  status=$?

  summary=$(grep -m1 -E '^FOURSTATE (PASS|FAIL)' "$folder/sim.log")
  first_error=$(grep -m1 -E '^fourstate: |ERROR|Error|error:' "$folder/sim.log")
  local took="$((SECONDS - started)) s, log $folder/sim.log"

  if [ "$status" -eq 124 ]; then
    result "$name FAIL: poppy timed out after $TIME_LIMIT s ($took)"
    return 1
  fi
  if [ "$status" -ne 0 ]; then
    result "$name FAIL: poppy exited with $status: ${first_error:-${summary:-no result line}} ($took)"
    grep -E '^fourstate: [0-9]' "$folder/sim.log" | sed "s/^fourstate: /fourstate:   /"
    return 1
  fi
  case "$summary" in
    "FOURSTATE PASS"*)
      result "$name PASS: ${summary#FOURSTATE PASS } ($took)"
      ;;
    *)
      result "$name FAIL: ${first_error:-${summary:-no result line}} ($took)"
      return 1
      ;;
  esac
}

status=0
simulate rtl || status=1
if [ -n "$NETLIST" ]; then
  simulate netlist || status=1
  result "netlist $NETLIST_NAME"
fi
exit $status
