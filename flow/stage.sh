#!/usr/bin/env bash
# ==========================================================================
# stage.sh : run a flow stage unless its inputs are unchanged
# ==========================================================================
#
# stage.sh STAMP [-o OUTPUT]... INPUT... -- COMMAND...
#
# An INPUT is a file, a folder (every file below it) or a word KEY=VALUE,
# which stands for a setting. The stage is skipped when the hash of all
# inputs equals the one in STAMP and every OUTPUT exists. The stamp is
# written only after COMMAND has passed, and removed before it starts, so a
# failed stage runs again.

set -euo pipefail

stamp=$1
shift

outputs=()
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  if [[ $1 == "-o" ]]; then
    outputs+=("$2")
    shift 2
  else
    inputs+=("$1")
    shift
  fi
done
if [[ $# -eq 0 ]]; then
  echo "stage.sh: no command after --" >&2
  exit 2
fi
shift

# Hash of the inputs
digest() {
  local input file
  for input in "${inputs[@]}"; do
    if [[ -d $input ]]; then
      find "$input" -type f | LC_ALL=C sort | while read -r file; do
        printf '%s %s\n' "$file" "$(sha256sum <"$file" | cut -d' ' -f1)"
      done
    elif [[ -f $input ]]; then
      printf '%s %s\n' "$input" "$(sha256sum <"$input" | cut -d' ' -f1)"
    elif [[ $input == *=* ]]; then
      printf '%s\n' "$input"
    else
      printf '%s missing\n' "$input"
    fi
  done | sha256sum | cut -d' ' -f1
}

name=$(basename "$stamp" .hash)
hash=$(digest)

built=1
for output in "${outputs[@]}"; do
  [[ -e $output ]] || built=0
done

if [[ $built -eq 1 && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "stage $name: inputs unchanged (${hash:0:12}), skipped"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
echo "stage $name: running (${hash:0:12})"
"$@"
echo "$hash" >"$stamp"
