#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py : changed fan-in cones between two synthesized netlists
# ==========================================================================
"""Writes the fan-in cones of the changed registers of a patched netlist as
a cell list for the layout's ECO script. The changed registers come from an
equivalence check of the frozen design's synthesized netlist against the
patched one, because synthesis restructures unrelated logic as well.

    eco_cones.py --liberty SLOW.lib [--liberty ...] --changed CHANGED.txt OLD.v NEW.v CONES.txt REPORT.txt
"""

import argparse
import collections
import re
import sys

# --------------------------------------------------------------------------
# Liberty pin directions and sequential cells
# --------------------------------------------------------------------------


def read_liberty(paths):
    outputs = collections.defaultdict(set)
    inputs = collections.defaultdict(set)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        pin_depth = None
        for line in open(path, errors="replace"):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match and cell_depth is None:
                cell = match.group(1)
                cell_depth = depth
            match = re.match(r"pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", text)
            if match and cell is not None and pin_depth is None:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None and re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                sequential.add(cell)
            if cell is not None and re.match(r"clock_gating_integrated_cell\s*:", text):
                sequential.add(cell)
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
            if match and pin is not None:
                if match.group(1) == "output":
                    outputs[cell].add(pin)
                elif match.group(1) in ("input", "inout"):
                    inputs[cell].add(pin)
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                cell_depth = None
    return outputs, inputs, sequential


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

Instance = collections.namedtuple("Instance", "name master pins")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    head = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
    if head is None:
        sys.exit(path + ": no module header")
    ports = {"input": set(), "output": set()}
    declarations = r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);"
    for direction, width, names in re.findall(declarations, text, flags=re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = [int(value) for value in re.findall(r"\d+", width)]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["input" if direction != "output" else "output"].add("%s[%d]" % (name, bit))
            else:
                ports["input" if direction != "output" else "output"].add(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            if net.strip():
                pins[pin] = net_name(net)
        instances[net_name(name)] = Instance(net_name(name), master, pins)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        sys.exit(path + ": assign statements are not handled")
    return ports, instances


class Design:
    def __init__(self, path, outputs, inputs, sequential):
        self.ports, self.instances = read_netlist(path)
        self.outputs = outputs
        self.sequential = sequential
        self.driver = {}
        for inst in self.instances.values():
            if inst.master not in outputs and inst.master not in inputs:
                sys.exit("%s: cell %s of %s is in no Liberty file" % (path, inst.master, inst.name))
            for pin, net in inst.pins.items():
                if pin in outputs[inst.master]:
                    if net in self.driver:
                        sys.exit("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (inst.name, pin)
        self.memo = {}

    def is_leaf_cell(self, inst):
        return inst.master in self.sequential or not self.outputs[inst.master] or inst.master.startswith("RM_")

    def endpoints(self):
        points = {}
        for inst in self.instances.values():
            if self.is_leaf_cell(inst):
                for pin, net in inst.pins.items():
                    if pin not in self.outputs[inst.master]:
                        points[(inst.name, pin)] = net
        for port in self.ports["output"]:
            points[("port", port)] = port
        return points

    def cone_cells(self, nets):
        cells = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            source = self.driver.get(net)
            if source is None:
                continue
            inst = self.instances[source[0]]
            if self.is_leaf_cell(inst) or inst.name in seen:
                continue
            seen.add(inst.name)
            cells.append(inst)
            for pin, value in inst.pins.items():
                if pin not in self.outputs[inst.master]:
                    stack.append(value)
        return cells


# --------------------------------------------------------------------------
# Comparison and cone list
# --------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--changed", required=True, help="file of changed endpoints, one INSTANCE PIN a line")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("cones")
    parser.add_argument("report")
    args = parser.parse_args()

    outputs, inputs, sequential = read_liberty(args.liberty)
    old = Design(args.old, outputs, inputs, sequential)
    new = Design(args.new, outputs, inputs, sequential)

    old_points = old.endpoints()
    new_points = new.endpoints()
    problems = []
    for key in sorted(set(old_points) ^ set(new_points)):
        problems.append("endpoint %s/%s is in only one netlist" % key)
    for name in sorted(set(old.ports["input"]) ^ set(new.ports["input"])):
        problems.append("input port %s is in only one netlist" % name)

    changed = []
    for line in open(args.changed):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            problems.append("%s: cannot read '%s'" % (args.changed, line.strip()))
            continue
        key = (words[0], words[1])
        if key not in new_points:
            problems.append("changed endpoint %s/%s is not in the patched netlist" % key)
        elif key[0] == "port" or new.instances[key[0]].master not in sequential or key[1] != "D":
            problems.append("changed endpoint %s/%s is not a register's data pin, which the ECO script does not handle" % key)
        else:
            changed.append(key)
    if not changed:
        problems.append("no endpoint changed")
    if problems:
        sys.exit("eco_cones.py: " + "\n  ".join(problems))

    cells = new.cone_cells([new_points[key] for key in changed])
    cells.sort(key=lambda inst: inst.name)
    new_name = {inst.name: "%scell_%d" % (args.prefix, index) for index, inst in enumerate(cells)}

    # Nets inside the copy get new names, and its inputs name their source
    net_ref = {}
    count = 0

    def reference(net):
        nonlocal count
        if net in net_ref:
            return net_ref[net]
        source = new.driver.get(net)
        if source is None:
            if net not in new.ports["input"]:
                sys.exit("eco_cones.py: net %s of the patched netlist has no driver" % net)
            ref = "port " + net
        elif source[0] in new_name:
            ref = "net %snet_%d" % (args.prefix, count)
            count += 1
        else:
            ref = "pin %s %s" % (source[0], source[1])
        net_ref[net] = ref
        return ref

    lines = []
    for inst in cells:
        lines.append("cell %s %s" % (new_name[inst.name], inst.master))
    for inst in cells:
        for pin in sorted(inst.pins):
            lines.append("connect %s %s %s" % (new_name[inst.name], pin, reference(inst.pins[pin])))
    for inst, pin in changed:
        lines.append("endpoint %s %s %s" % (inst, pin, reference(new_points[(inst, pin)])))
    with open(args.cones, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = collections.Counter(inst.master for inst in cells)
    leaves = sorted({ref for ref in net_ref.values() if not ref.startswith("net ")})
    with open(args.report, "w") as handle:
        handle.write("changed endpoints %d\n" % len(changed))
        for inst, pin in changed:
            handle.write("  %s/%s\n" % (inst, pin))
        handle.write("cone cells %d\n" % len(cells))
        for master, number in sorted(masters.items()):
            handle.write("  %-24s %d\n" % (master, number))
        handle.write("cone inputs %d\n" % len(leaves))
        handle.write("cone nets %d\n" % count)
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
