#!/usr/bin/env python3
# ==========================================================================
# cut_gate_enables.py : a copy of a routed DEF with the clock gates'
#                       enables cut, for crossing_skew.tcl to fail on
# ==========================================================================

"""Write a copy of a DEF in which no clock gate's GATE pin is on a net.

crossing_skew.tcl measures the skew from the divided registers to the
enables of the core clock gates of the fail counters, and fails when no
divided register drives such an enable. This copy is the bad input that
branch must fail on. Exits 1 when the DEF holds no clock gate or no
connection to cut, so that a copy that is not damaged is never made.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("copy", help="damaged DEF to write")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if not components or not nets:
        sys.exit(f"cut_gate_enables.py: {args.source} has no COMPONENTS or NETS section")

    gates = set(re.findall(r"^\s*- (\S+) sg13g2_\w*lgcp_\d+ ", components.group(1), re.M))
    if not gates:
        sys.exit(f"cut_gate_enables.py: no clock gate in {args.source}")

    cut = 0

    def drop(match):
        nonlocal cut
        if match.group(1) in gates:
            cut += 1
            return ""
        return match.group(0)

    section = re.sub(r"\( (\S+) GATE \) ?", drop, nets.group(1))
    if not cut:
        sys.exit(f"cut_gate_enables.py: no enable of the {len(gates)} clock gates is on a net")

    with open(args.copy, "w") as handle:
        handle.write(text[: nets.start(1)] + section + text[nets.end(1) :])
    print(f"cut_gate_enables.py: cut the enables of {cut} of {len(gates)} clock gates")


if __name__ == "__main__":
    main()
