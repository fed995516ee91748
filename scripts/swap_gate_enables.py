# ==========================================================================
# swap_gate_enables.py : damaged netlist copy for the release proof
# ==========================================================================
#
# python3 scripts/swap_gate_enables.py NETLIST GATE_A GATE_B
#
# Swaps the GATE connections of two clock gate instances in place.

import re
import sys

path, first, second = sys.argv[1:4]
text = open(path).read()


def gate_net(name):
    pattern = re.compile(r"(\\" + re.escape(name) + r"\s*\((?:(?!\);).)*?\.GATE\()([^)]*)(\))", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("swap_gate_enables.py: no clock gate %s in %s" % (name, path))
    return pattern, match.group(2)


pattern_a, net_a = gate_net(first)
pattern_b, net_b = gate_net(second)
if net_a == net_b:
    sys.exit("swap_gate_enables.py: both gates have the enable " + net_a)
text = pattern_a.sub(lambda match: match.group(1) + net_b + match.group(3), text, count=1)
text = pattern_b.sub(lambda match: match.group(1) + net_a + match.group(3), text, count=1)
open(path, "w").write(text)
print("swap_gate_enables.py: %s now on %s, %s on %s" % (first, net_b, second, net_a))
