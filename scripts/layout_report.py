# ==========================================================================
# layout_report.py : unit places, densities, hold cells and wires
# ==========================================================================
#
# openroad -python -no_init -exit scripts/layout_report.py -- DEF LEF... [--png FILE]
#
# Reads a placed or routed DEF and prints, by unit, where the cells stand,
# the share of each group's registers inside its area, the spare cells of
# each area, the cell density of the tiles, the hold cells by path class
# and the wire length. A unit is named by its registers, and a logic cell
# belongs to the one unit whose register inputs it reaches (cells that
# reach several are "shared"). Spare cells are counted apart and left out
# of every other table.

import argparse
import collections
import re
import struct
import sys
import zlib

from openroad import Design, Tech

# Group areas of the Namaka-SDS Specification, section 8.3: quarters of the
# east strip's height below the keep-out, reaching this far in from the
# core's east edge.
GROUP_WIDTH_UM = 515.0
GROUP_SHARE_MIN = 0.90
MOUTH_CLEAR_UM = 80.0

TILES_X = 6
TILES_Y = 4

CLOCK_PINS = {"CLK", "GATE_N", "GATE"}
DIVIDERS = {"u_clkrst/div_half_q": "half", "u_clkrst/div_quarter_q": "quarter"}


def arguments():
    argv = sys.argv[1:]
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--png")
    parser.add_argument("--start", help="DEF of the layout before an ECO: the picture shows the cells added since")
    parser.add_argument("--group-width", type=float, default=GROUP_WIDTH_UM)
    parser.add_argument("--max-hold-cells", type=int,
                        help="fail when the layout holds more hold cells than this")
    return parser.parse_args(argv)


def plain(name):
    return name.replace("\\", "")


def is_register(inst):
    master = inst.getMaster()
    if master.isBlock():
        return True
    return any(mterm.getName() in ("CLK", "GATE_N") for mterm in master.getMTerms())


def is_spare(inst):
    return re.match(r"spare_[a-z0-9]+_\d+_", plain(inst.getName())) is not None


def spare_group(inst):
    return re.match(r"spare_[a-z0-9]+_\d+", plain(inst.getName())).group()


def unit_of(name):
    match = re.match(r"(u_group\d|u_bank\d|u_[a-z]+)", plain(name))
    return match.group(1) if match else None


def area_um2(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / float(dbu * dbu)


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


def percentile(values, share):
    values = sorted(values)
    return values[int(share * (len(values) - 1))] if values else float("nan")


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def signal_inputs(inst, clocks=False):
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        if (iterm.getMTerm().getName() in CLOCK_PINS) != clocks:
            continue
        net = iterm.getNet()
        if net is not None and net.getSigType() in ("SIGNAL", "CLOCK"):
            yield iterm, net


# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

def units(block):
    owner = {}
    for inst in block.getInsts():
        if is_register(inst) and not inst.getMaster().isBlock():
            owner[inst.getName()] = unit_of(inst.getName()) or "other"
    reached = collections.defaultdict(set)
    for inst in block.getInsts():
        name = inst.getName()
        if name not in owner:
            continue
        unit = owner[name]
        queue = [net for _, net in signal_inputs(inst)]
        seen = set()
        while queue:
            net = queue.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for driver in drivers(net):
                cell = driver.getInst()
                if is_register(cell) or cell.getMaster().getType() != "CORE":
                    continue
                reached[cell.getName()].add(unit)
                queue.extend(net for _, net in signal_inputs(cell))
    for name, found in reached.items():
        owner[name] = next(iter(found)) if len(found) == 1 else "shared"
    return owner


# --------------------------------------------------------------------------
# Clock domains
# --------------------------------------------------------------------------

def domains(block):
    memo = {}

    def roots(net, depth=0):
        key = net.getId()
        if key in memo:
            return memo[key]
        memo[key] = set()
        found = set()
        for bterm in net.getBTerms():
            found.add("fabric" if bterm.getName() == "hclk" else "core")
        for driver in drivers(net):
            cell = driver.getInst()
            name = plain(cell.getName())
            divider = next((clock for prefix, clock in DIVIDERS.items() if name.startswith(prefix)), None)
            if divider:
                found.add(divider)
                continue
            if "lgcp" in cell.getMaster().getName():
                # a clock gate's enable (GATE) is data, not clock
                inputs = [net for iterm, net in signal_inputs(cell, clocks=True)
                          if iterm.getMTerm().getName() == "CLK"]
            else:
                inputs = [net for iterm, net in signal_inputs(cell, clocks=True)]
            if not inputs:
                inputs = [net for iterm, net in signal_inputs(cell)]
            for upstream in inputs:
                found |= roots(upstream, depth + 1)
        memo[key] = found
        return found

    domain = {}
    for inst in block.getInsts():
        if not is_register(inst) or inst.getMaster().isBlock():
            continue
        clock = inst.findITerm("CLK") or inst.findITerm("GATE_N")
        found = roots(clock.getNet()) if clock and clock.getNet() else set()
        for name in ("half", "quarter", "fabric", "core"):
            if name in found:
                domain[inst.getName()] = name
                break
    return domain


# --------------------------------------------------------------------------
# Hold cells
# --------------------------------------------------------------------------

def is_buffer(inst):
    master = inst.getMaster().getName()
    return bool(re.search(r"_(buf|dlygate|dlyb)", master))


def hold_class(inst, domain):
    sinks = []
    queue = [inst]
    while queue:
        cell = queue.pop()
        for iterm in cell.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            if net.getBTerms():
                sinks.append(("port", None))
            for load in net.getITerms():
                if not load.isInputSignal():
                    continue
                target = load.getInst()
                if is_buffer(target) and not is_register(target):
                    queue.append(target)
                else:
                    sinks.append((load.getMTerm().getName(), target))
    source_domains = set()
    queue = [net for _, net in signal_inputs(inst)]
    seen = set()
    while queue and len(seen) < 500:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if net.getBTerms():
            source_domains.add("port")
        for driver in drivers(net):
            cell = driver.getInst()
            if is_register(cell):
                source_domains.add(domain.get(cell.getName()))
            else:
                queue.extend(net for _, net in signal_inputs(cell))
    for pin, target in sinks:
        if target is not None and target.getMaster().isBlock():
            return "SRAM inputs"
    for pin, target in sinks:
        if pin in ("SCD", "SI"):
            return "scan"
    for pin, target in sinks:
        if target is None:
            return "ports"
        target_domain = domain.get(target.getName())
        if target_domain in ("half", "quarter") and "core" in source_domains:
            return "core to divided"
        if target_domain == "core" and source_domains & {"half", "quarter"}:
            return "divided to core"
    if "port" in source_domains:
        return "ports"
    return "other"


# --------------------------------------------------------------------------
# Group port paths
# --------------------------------------------------------------------------

# Wire from each group port to its register, through the port buffers
def port_paths(block):
    length = 0
    seen = set()
    queue = [bterm.getNet() for bterm in block.getBTerms() if re.match(r"g\d_", bterm.getName())]
    while queue:
        net = queue.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if net.getWire() is not None:
            length += net.getWire().getLength()
        for iterm in net.getITerms():
            cell = iterm.getInst()
            if not is_buffer(cell) or is_register(cell):
                continue
            for other in cell.getITerms():
                if other.getNet() is not None and other.getNet().getSigType() == "SIGNAL":
                    queue.append(other.getNet())
    return length


# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

COLOURS = {"u_group0": (220, 30, 30), "u_group1": (240, 140, 0), "u_group2": (200, 180, 0),
           "u_group3": (150, 60, 200), "u_sched": (30, 90, 220), "u_xbar": (0, 170, 170),
           "u_regs": (40, 160, 40), "u_ahb": (0, 90, 0), "u_failcnt": (255, 0, 200),
           "u_fill": (120, 70, 20), "u_clkrst": (110, 110, 110), "bank": (130, 130, 130),
           "macro": (60, 60, 60)}


def start_cells(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            names.add(line.split()[1].replace("\\", ""))
    return names


def picture(block, owner, path, scale=2.0, start=None):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.xMax() / dbu / scale) + 1
    height = int(die.yMax() / dbu / scale) + 1
    pixels = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]
    spares = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            colour = COLOURS["macro"]
        elif master.getType() != "CORE" or master.isFiller():
            continue
        elif plain(inst.getName()).startswith("spare_"):
            spares.append(inst)
            continue
        elif start is not None:
            colour = (220, 20, 20) if plain(inst.getName()) not in start else (215, 215, 215)
        else:
            unit = owner.get(inst.getName(), "none")
            colour = COLOURS["bank"] if unit.startswith("u_bank") else COLOURS.get(unit, (200, 200, 200))
        box = inst.getBBox()
        for y in range(int(box.yMin() / dbu / scale), int(box.yMax() / dbu / scale) + 1):
            row = pixels[height - 1 - min(y, height - 1)]
            for x in range(int(box.xMin() / dbu / scale), min(int(box.xMax() / dbu / scale) + 1, width)):
                row[3 * x:3 * x + 3] = bytes(colour)

    # Spare cells in black, drawn last and 8 um wider on each side, so that
    # a group of 15 cells shows as a mark
    for inst in spares:
        box = inst.getBBox()
        margin = 8.0 * dbu
        for y in range(int((box.yMin() - margin) / dbu / scale), int((box.yMax() + margin) / dbu / scale) + 1):
            row = pixels[height - 1 - min(max(y, 0), height - 1)]
            x0 = max(0, int((box.xMin() - margin) / dbu / scale))
            x1 = min(int((box.xMax() + margin) / dbu / scale) + 1, width)
            for x in range(x0, x1):
                row[3 * x:3 * x + 3] = b"\x00\x00\x00"
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def main():
    args = arguments()
    tech = Tech()
    for lef in args.lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    if block is None or not block.getInsts():
        sys.exit("layout_report.py: no design read from " + args.def_file)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    owner = units(block)
    domain = domains(block)
    placed = [inst for inst in block.getInsts()
              if inst.getMaster().getType() == "CORE" and not inst.getMaster().isFiller()]
    spares = [inst for inst in placed if is_spare(inst)]
    cells = [inst for inst in placed if not is_spare(inst)]

    # Units
    print("Units")
    print("%-10s %6s %9s   %-17s %-17s" % ("unit", "cells", "area um2", "x 10/50/90 um", "y 10/50/90 um"))
    by_unit = collections.defaultdict(list)
    for inst in cells:
        by_unit[owner.get(inst.getName(), "none")].append(inst)
    for unit in sorted(by_unit):
        members = by_unit[unit]
        xs = [centre(inst, dbu)[0] for inst in members]
        ys = [centre(inst, dbu)[1] for inst in members]
        print("%-10s %6d %9.0f   %5.0f %5.0f %5.0f   %5.0f %5.0f %5.0f" % (
            unit, len(members), sum(area_um2(inst, dbu) for inst in members),
            percentile(xs, 0.1), percentile(xs, 0.5), percentile(xs, 0.9),
            percentile(ys, 0.1), percentile(ys, 0.5), percentile(ys, 0.9)))

    # Group areas
    keepout_south = core.yMax()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMax() >= core.xMax() and box.yMax() >= core.yMax():
            keepout_south = min(keepout_south, box.yMin())
    band = (keepout_south - core.yMin()) / 4.0
    west = core.xMax() - args.group_width * dbu
    print("\nGroup registers inside their areas (x from %.1f um), density without spares" % (west / dbu))
    failed = False
    for group in range(4):
        south = core.yMin() + group * band
        north = south + band
        registers = [inst for inst in cells if is_register(inst) and owner.get(inst.getName()) == "u_group%d" % group]
        inside = 0
        for inst in registers:
            x, y = centre(inst, dbu)
            if x * dbu >= west and south <= y * dbu < north:
                inside += 1
        share = inside / float(len(registers)) if registers else 0.0
        failed |= share < GROUP_SHARE_MIN
        own = other = 0.0
        for inst in cells:
            x, y = centre(inst, dbu)
            if x * dbu >= west and south <= y * dbu < north:
                if owner.get(inst.getName()) == "u_group%d" % group:
                    own += area_um2(inst, dbu)
                else:
                    other += area_um2(inst, dbu)
        box = (core.xMax() - west) * (north - south) / float(dbu * dbu)
        print("group %d  y %7.1f to %7.1f um  %5d of %5d registers inside (%.1f%%), "
              "density %.1f%% (own cells %.1f%%, others %.1f%%)" % (
                  group, south / dbu, north / dbu, inside, len(registers), 100.0 * share,
                  100.0 * (own + other) / box, 100.0 * own / box, 100.0 * other / box))

    # Spare cells, by the area that holds each group's centre
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    spare_areas = []
    if macros:
        columns_west = min(box.xMin() for box in macros)
        columns_east = max(box.xMax() for box in macros)
        columns_south = min(box.yMin() for box in macros)
        spare_areas.append(("south band", (columns_west, core.yMin(), columns_east, columns_south)))
        spare_areas.append(("crossbar", (columns_east + MOUTH_CLEAR_UM * dbu, core.yMin(), west, keepout_south)))
    for group in range(4):
        south = core.yMin() + group * band
        spare_areas.append(("group %d" % group, (west, south, core.xMax(), south + band)))
    members = collections.defaultdict(list)
    for inst in spares:
        members[spare_group(inst)].append(inst)
    found = collections.defaultdict(list)
    for group, insts in members.items():
        x = sum(centre(inst, dbu)[0] for inst in insts) / len(insts) * dbu
        y = sum(centre(inst, dbu)[1] for inst in insts) / len(insts) * dbu
        where = next((name for name, (x0, y0, x1, y1) in spare_areas if x0 <= x < x1 and y0 <= y < y1), "elsewhere")
        found[where].extend(insts)
    print("\nSpare cells by area")
    print("%-12s %6s %6s %9s" % ("area", "groups", "cells", "area um2"))
    for name in [name for name, _ in spare_areas] + ["elsewhere"]:
        insts = found.get(name, [])
        if name == "elsewhere" and not insts:
            continue
        print("%-12s %6d %6d %9.0f" % (name, len({spare_group(inst) for inst in insts}), len(insts),
                                      sum(area_um2(inst, dbu) for inst in insts)))
    spare_area = sum(area_um2(inst, dbu) for inst in spares)
    print("%-12s %6d %6d %9.0f (%.2f%% of the cells, %.2f%% of their area)" % (
        "total", len(members), len(spares), spare_area, 100.0 * len(spares) / max(1, len(placed)),
        100.0 * spare_area / max(1.0, sum(area_um2(inst, dbu) for inst in placed))))

    # Tiles
    print("\nCell density by tile without spares (%d x %d, north row first)" % (TILES_X, TILES_Y))
    tile_w = (core.xMax() - core.xMin()) / float(TILES_X)
    tile_h = (core.yMax() - core.yMin()) / float(TILES_Y)
    used = [[0.0] * TILES_X for _ in range(TILES_Y)]
    count = [[0] * TILES_X for _ in range(TILES_Y)]
    blocked = [[0.0] * TILES_X for _ in range(TILES_Y)]
    for inst in cells:
        x, y = centre(inst, dbu)
        column = min(TILES_X - 1, int((x * dbu - core.xMin()) / tile_w))
        row = min(TILES_Y - 1, int((y * dbu - core.yMin()) / tile_h))
        used[row][column] += area_um2(inst, dbu)
        count[row][column] += 1
    obstacles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    obstacles += [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for row in range(TILES_Y):
        for column in range(TILES_X):
            x0 = core.xMin() + column * tile_w
            y0 = core.yMin() + row * tile_h
            for box in obstacles:
                dx = min(box.xMax(), x0 + tile_w) - max(box.xMin(), x0)
                dy = min(box.yMax(), y0 + tile_h) - max(box.yMin(), y0)
                if dx > 0 and dy > 0:
                    blocked[row][column] += dx * dy / float(dbu * dbu)
    peak = 0.0
    for row in reversed(range(TILES_Y)):
        line = []
        for column in range(TILES_X):
            free = tile_w * tile_h / float(dbu * dbu) - blocked[row][column]
            density = used[row][column] / free if free > 1.0 else 0.0
            peak = max(peak, density)
            line.append("%5d %3.0f%%" % (count[row][column], 100.0 * density))
        print("  ".join(line))
    print("peak tile density %.1f%%" % (100.0 * peak))

    # Hold cells
    holds = [inst for inst in cells if plain(inst.getName()).startswith("hold")]
    classes = collections.Counter()
    areas = collections.Counter()
    for inst in holds:
        kind = hold_class(inst, domain)
        classes[kind] += 1
        areas[kind] += area_um2(inst, dbu)
    total_area = sum(area_um2(inst, dbu) for inst in cells)
    print("\nHold cells by path class")
    for kind in ("SRAM inputs", "core to divided", "divided to core", "scan", "ports", "other"):
        print("%-16s %6d %9.0f um2" % (kind, classes[kind], areas[kind]))
    print("%-16s %6d %9.0f um2 (%.1f%% of cell area %.0f um2)" % (
        "total", len(holds), sum(areas.values()), 100.0 * sum(areas.values()) / total_area, total_area))

    # Wires
    total = sum(net.getWire().getLength() for net in block.getNets() if net.getWire() is not None)
    print("\nWire length: total %.0f um, group port paths %.0f um" % (total / dbu, port_paths(block) / dbu))

    if args.png:
        start = start_cells(args.start) if args.start else None
        if start is not None:
            added = [inst for inst in cells if plain(inst.getName()) not in start]
            print("cells added since the start layout: %d" % len(added))
        picture(block, owner, args.png, start=start)
        print("picture: " + args.png)
    if failed:
        print("note: a group has fewer than %.0f%% of its registers inside its area" % (100 * GROUP_SHARE_MIN))
    if args.max_hold_cells is not None:
        verdict = "PASS" if len(holds) <= args.max_hold_cells else "FAIL"
        print("%s  hold cells   %d (at most %d)" % (verdict, len(holds), args.max_hold_cells))
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
