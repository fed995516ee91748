# ==========================================================================
# compare_lef.py : a block abstract against an earlier release's
# ==========================================================================
#
# python3 scripts/compare_lef.py NEW.lef OLD.lef
#
# Fails unless the macro's size, its pins (names, directions, uses, layers
# and shapes) and its obstructions are equal. Antenna figures and other
# lines may differ, and are counted.

import re
import sys


def read(path):
    try:
        lines = [line.strip() for line in open(path)]
    except OSError as error:
        sys.exit("compare_lef.py: %s" % error)
    size = None
    pins = {}
    obstructions = []
    others = []
    pin = None
    in_obs = False
    layer = None
    for line in lines:
        if not line or line.startswith("#"):
            continue
        match = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            continue
        match = re.match(r"PIN\s+(\S+)$", line)
        if match and not in_obs:
            pin = match.group(1)
            pins[pin] = {"shapes": [], "kind": []}
            continue
        if pin is not None and line == "END " + pin:
            pin = None
            continue
        if line == "OBS":
            in_obs = True
            continue
        if in_obs and line == "END":
            in_obs = False
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;", line)
        if match and (pin is not None or in_obs):
            layer = match.group(1)
            continue
        match = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and (pin is not None or in_obs):
            rect = (layer,) + tuple(round(float(value), 4) for value in match.groups())
            (pins[pin]["shapes"] if pin is not None else obstructions).append(rect)
            continue
        if pin is not None and re.match(r"(DIRECTION|USE|SHAPE)\s", line):
            pins[pin]["kind"].append(line)
            continue
        others.append(line)
    if size is None or not pins:
        sys.exit("compare_lef.py: no macro size or no pin in " + path)
    return size, pins, sorted(obstructions), others


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py NEW.lef OLD.lef")
    new, old = (read(path) for path in sys.argv[1:3])
    failed = []
    if new[0] != old[0]:
        failed.append("size %s against %s" % (new[0], old[0]))
    names_new, names_old = set(new[1]), set(old[1])
    for name in sorted(names_new ^ names_old):
        failed.append("pin %s only in %s" % (name, sys.argv[1] if name in names_new else sys.argv[2]))
    for name in sorted(names_new & names_old):
        if sorted(new[1][name]["shapes"]) != sorted(old[1][name]["shapes"]):
            failed.append("pin %s has other shapes" % name)
        if new[1][name]["kind"] != old[1][name]["kind"]:
            failed.append("pin %s has another direction or use" % name)
    if new[2] != old[2]:
        failed.append("obstructions differ (%d rectangles against %d)" % (len(new[2]), len(old[2])))
    other_new = set(new[3])
    other_old = set(old[3])
    print("size %.2f x %.2f um, %d pins, %d obstruction rectangles" % (new[0][0], new[0][1], len(new[1]), len(new[2])))
    print("other lines: %d only in the new abstract, %d only in the old (antenna figures and the like)" % (
        len(other_new - other_old), len(other_old - other_new)))
    kinds = sorted(set(line.split()[0] for line in other_new ^ other_old))
    if kinds:
        print("differing keywords: " + ", ".join(kinds))
    for item in failed[:20]:
        print("FAIL  " + item)
    if failed:
        print("FAIL  %d differences in size, pins or obstructions" % len(failed))
        sys.exit(1)
    print("PASS  size, pins and obstructions equal")


if __name__ == "__main__":
    main()
