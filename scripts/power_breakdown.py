# ==========================================================================
# power_breakdown.py : power, area and wire by unit and cell class
# ==========================================================================
#
# openroad -python -no_init -exit scripts/power_breakdown.py -- DEF INSTANCES LEF... [--synth NETLIST]
#
# INSTANCES is the sign-off power check's power/instances.tsv of the same
# layout. NETLIST, the synthesized netlist, gives the logic's drive
# strengths before the layout's repair.

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_report import (area_um2, domains, hold_class, is_register, plain, units)  # noqa: E402
from openroad import Design, Tech  # noqa: E402

ROOT_CELLS = ("clk_early_", "clk_core_delay_", "clk_fabric_tap_", "clk_balance_", "divider_isolation")
REPAIR_CELLS = ("rebuffer", "split", "fanout", "load_slew", "max_cap", "wire", "input", "output",
                "port_buffer", "scan_out_buffer")
CLOCK_PINS = {"CLK", "GATE_N"}


def arguments():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("instances")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--synth", help="synthesized netlist, for the drive strengths before repair")
    parser.add_argument("--top", type=int, default=12, help="largest consumers listed")
    return parser.parse_args(argv)


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit("power_breakdown.py: %s is not an instance power table" % path)
        total = header.index("total_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit("power_breakdown.py: unread line in %s: %s" % (path, line.strip()))
            power[fields[0].replace("\\", "")] = float(fields[total])
    if not power:
        sys.exit("power_breakdown.py: no instance in " + path)
    return power


def synth_masters(path):
    masters = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def is_sequential(cell):
    return bool(re.search(r"_(s?dfr|sdf|dl|dfr)", cell))


def drive(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else 1


# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------

# Cells between the clock ports and the register clock pins, found backwards
# from every clock pin through gates, buffers, inverters and muxes.
def clock_network(block):
    cells = set()
    nets = set()
    queue = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            is_clock = name in CLOCK_PINS or (inst.getMaster().isBlock() and name.endswith("CLK"))
            if is_clock and iterm.isInputSignal() and iterm.getNet() is not None:
                queue.append(iterm.getNet())
    while queue:
        net = queue.pop()
        if net.getId() in nets or net.getSigType() in ("POWER", "GROUND"):
            continue
        nets.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_register(inst) and not re.search(r"lgcp", inst.getMaster().getName()):
                continue
            cells.add(inst.getName())
            for other in inst.getITerms():
                if other.isInputSignal() and other.getNet() is not None:
                    if re.search(r"lgcp", inst.getMaster().getName()) and other.getMTerm().getName() != "CLK":
                        continue
                    queue.append(other.getNet())
    return cells, nets


def gated(inst, memo):
    clock = inst.findITerm("CLK") or inst.findITerm("GATE_N")
    net = clock.getNet() if clock else None
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        if net.getId() in memo:
            return memo[net.getId()]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if "lgcp" in master:
            memo[net.getId()] = True
            return True
        if not re.search(r"_(buf|inv|mux2)_", master):
            break
        pin = cell.findITerm("A") or cell.findITerm("A0")
        net = pin.getNet() if pin else None
    return False


# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------

def classify(block, masters):
    owner = units(block)
    domain = domains(block)
    clock_cells, clock_nets = clock_network(block)
    memo = {}
    classes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = plain(inst.getName())
        cell = master.getName()
        if master.isFiller() or cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
            continue
        if master.isBlock():
            kind = "SRAM"
        elif name.startswith("spare_"):
            kind = "spare cells"
        elif cell.startswith("sg13g2_antenna"):
            kind = "antenna diodes"
        elif cell.startswith("sg13g2_tie"):
            kind = "tie cells"
        elif "lgcp" in cell:
            kind = "clock gates"
        elif name.startswith("scan_lockup"):
            kind = "lockup latches"
        elif is_register(inst):
            kind = "registers %s %s" % (domain.get(inst.getName(), "unclocked"),
                                        "gated" if gated(inst, memo) else "free")
        elif name.startswith(ROOT_CELLS):
            kind = "clock root delay cells"
        elif inst.getName() in clock_cells:
            kind = "clock tree buffers"
        elif name.startswith("hold"):
            kind = "hold cells, " + hold_class(inst, domain)
        elif name.startswith(REPAIR_CELLS):
            kind = "repair buffers"
        elif drive(cell) > 1:
            kind = "logic, drive 2 and up"
        else:
            kind = "logic"
        unit = owner.get(inst.getName())
        if unit is None:
            unit = "clock tree" if kind.startswith("clock") else "(none)"
        classes[inst.getName()] = (kind, unit)
    return classes, clock_nets, owner


def wire_classes(block, clock_nets, owner):
    lengths = collections.Counter()
    dbu = block.getDbUnitsPerMicron()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        length = wire.getLength() / float(dbu)
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if net.getId() in clock_nets:
            kind = "clock"
        elif loads and all(iterm.getMTerm().getName() in ("SCD", "SCE", "SI", "D") and
                           plain(net.getName()).startswith(("scan", "test_")) for iterm in loads):
            kind = "scan"
        elif loads and all(iterm.getMTerm().getName() == "SCD" for iterm in loads):
            kind = "scan"
        else:
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            unit = owner.get(drivers[0].getInst().getName()) if drivers else None
            kind = "signal, driven by " + (unit or ("port" if net.getBTerms() else "(none)"))
        lengths[kind] += length
    return lengths


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def main():
    args = arguments()
    power = read_power(args.instances)
    masters = synth_masters(args.synth) if args.synth else {}
    if args.synth and not masters:
        sys.exit("power_breakdown.py: no cell read from " + args.synth)
    tech = Tech()
    for lef in args.lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    if block is None or not block.getInsts():
        sys.exit("power_breakdown.py: no design read from " + args.def_file)
    dbu = block.getDbUnitsPerMicron()

    classes, clock_nets, owner = classify(block, masters)
    missing = [name for name in classes if plain(name) not in power]
    if len(missing) > 0.001 * len(classes):
        sys.exit("power_breakdown.py: %d instances have no power, such as %s" % (len(missing), missing[0]))

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_both = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for inst in block.getInsts():
        if inst.getName() not in classes:
            continue
        kind, unit = classes[inst.getName()]
        watts = power.get(plain(inst.getName()), 0.0)
        area = area_um2(inst, dbu)
        for table, key in ((by_class, kind), (by_unit, unit), (by_both, (unit, kind))):
            table[key][0] += 1
            table[key][1] += watts * 1e3
            table[key][2] += area
    total = [sum(row[i] for row in by_class.values()) for i in range(3)]

    def table(title, rows):
        print("\n%s" % title)
        print("%-42s %7s %9s %7s %11s %7s" % ("", "cells", "mW", "share", "area um2", "share"))
        for key, (count, mw, area) in rows:
            print("%-42s %7d %9.3f %6.1f%% %11.0f %6.1f%%" % (
                key, count, mw, 100.0 * mw / total[1], area, 100.0 * area / total[2]))

    print("Layout %s, power from %s" % (args.def_file, args.instances))
    print("total: %d cells, %.3f mW, %.0f um2 (fill cells left out; spare cells counted apart)" % tuple(total))
    non_spare = [sum(row[i] for key, row in by_class.items() if key != "spare cells") for i in range(3)]
    print("without spare cells: %d cells, %.3f mW, %.0f um2" % tuple(non_spare))
    if masters:
        # The layout renumbers unnamed cells, so upsizing shows only in the counts.
        synthesized = collections.Counter()
        for name, cell in masters.items():
            if not is_sequential(cell) and not re.search(r"lgcp|tie", cell):
                synthesized["drive 2 and up" if drive(cell) > 1 else "drive 1"] += 1
        print("synthesized logic: %d of drive 1, %d of drive 2 and up" % (
            synthesized["drive 1"], synthesized["drive 2 and up"]))
    table("By class", sorted(by_class.items(), key=lambda item: -item[1][1]))
    table("By unit", sorted(by_unit.items(), key=lambda item: -item[1][1]))
    largest = sorted(by_both.items(), key=lambda item: -item[1][1])[:args.top]
    table("Largest consumers, unit and class", [("%s: %s" % key, value) for key, value in largest])

    wires = wire_classes(block, clock_nets, owner)
    wire_total = sum(wires.values())
    print("\nWire by net class: total %.0f um" % wire_total)
    for kind, length in sorted(wires.items(), key=lambda item: -item[1]):
        print("%-42s %11.0f um %6.1f%%" % (kind, length, 100.0 * length / wire_total))


if __name__ == "__main__":
    main()
