#!/usr/bin/env bash
# ==========================================================================
# copy.sh : release 1.2's RTL, copied from the repository's history
# ==========================================================================
#
# Writes rtl/ from commit fb4e839, the merge of release 1.2 into rtl/, which
# holds release 1.2's RTL: that of commit e92de2e with its eco/rtl.patch
# applied. The files here were written by this script and are committed, so
# that the proof needs no history.
set -euo pipefail
cd "$(dirname "$0")"
commit=fb4e839
mkdir -p rtl
for file in $(git show "$commit:design.json" | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))") \
            rtl/sds_defines.svh; do
  git show "$commit:$file" >"$file"
done
