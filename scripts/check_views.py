#!/usr/bin/env python3
# ==========================================================================
# check_views.py : agreement of the hand-off views with one another
# ==========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_files import (Objects, SdcReader, ViewError, lef_signal_bits, liberty_cell, liberty_pins,  # noqa: E402
                        match_ports, read_def, read_lef, read_liberty, read_verilog_ports, table_values)

DESIGN = "namaka_sds"
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
HELPER = "/sdc.tcl"

SESSION = Path(__file__).resolve().parent / "check_views.tcl"

# TopMetal2 is left to the top for its supply straps.
BLOCK_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

# A model figure may differ from the routed block's own by the larger of
# these, which are half the 50 ps of hold uncertainty and under half the 5%
# derate of the block's constraints.
TOLERANCE_NS = 0.025
TOLERANCE_SHARE = 0.02


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def item(self, passed, text):
        print(f"{'ok  ' if passed else 'FAIL'} {text}")
        if passed:
            self.passes += 1
        else:
            self.failures += 1
        return passed

    def note(self, text):
        print(f"     {text}")


def model_name(mode, corner):
    return f"{DESIGN}_{corner}.lib" if mode == "func" else f"{DESIGN}_{mode}_{corner}.lib"


# ==========================================================================
# Inputs
# ==========================================================================

def inputs(arguments):
    handoff = Path(arguments.handoff)
    views = Path(arguments.views)
    files = {
        "lef": handoff / f"{DESIGN}.lef",
        "netlist": views / f"{DESIGN}.v",
        "def": Path(arguments.def_file),
    }
    for mode in MODES:
        files[f"sdc {mode}"] = views / "sdc" / f"{DESIGN}_{mode}.sdc"
        files[f"model sdc {mode}"] = views / "sdc" / f"model_{mode}.sdc"
        files[f"top sdc {mode}"] = handoff / f"{DESIGN}_{mode}.sdc"
        for corner in CORNERS:
            files[f"lib {mode} {corner}"] = handoff / model_name(mode, corner)
    for corner, name in CORNERS.items():
        files[f"spef {corner}"] = views / "spef" / f"{name}.spef"
    return files


# ==========================================================================
# Ports
# ==========================================================================

def compare_ports(report, bits, ports, name, view):
    """Bit by bit, so that a renamed or dropped bus bit shows as such."""
    missing = sorted(set(bits) - set(view))
    extra = sorted(set(view) - set(bits))
    differing = sorted(bit for bit in set(bits) & set(view) if bits[bit] != view[bit])
    lines = [f"missing {bit}" for bit in missing] + [f"extra {bit}" for bit in extra]
    lines += [f"{bit} is {view[bit]}, the netlist has {bits[bit]}" for bit in differing]
    report.item(not lines, f"ports: {name} has the netlist's {len(ports)} ports ({len(bits)} bits), "
                f"directions and widths" + ("" if not lines else ": " + "; ".join(lines[:6])
                                            + (" ..." if len(lines) > 6 else "")))


def sdc_roles(path):
    """(pattern, role, command) of each port that a block SDC names, the role input, output or any."""
    reader = SdcReader(path, helpers=(HELPER,)).read()
    roles = []
    for command in reader.commands:
        for objects in command.objects():
            if objects.kind != "port":
                continue
            role = {
                "create_clock": "input",
                "set_input_delay": "input",
                "set_case_analysis": "input",
                "set_output_delay": "output",
                "create_generated_clock": "output" if objects in command.arguments else "input",
            }.get(command.name)
            if command.name in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
                role = {id(command.option("-from")): "input", id(command.option("-to")): "output"}.get(id(objects), "any")
            for pattern in objects.patterns:
                roles.append((pattern, role or "any", command))
    return roles


def check_sdc(report, path, bits, timed):
    try:
        roles = sdc_roles(path)
    except ViewError as error:
        report.item(False, f"ports: {path} cannot be read: {error}")
        return
    named = set()
    problems = []
    for pattern, role, command in roles:
        for _, matched in match_ports([pattern], bits):
            if not matched:
                problems.append(f"line {command.line}: {pattern} matches no port")
            for bit in matched:
                named.add(bit)
                direction = bits[bit]
                if role in ("input", "output") and direction != role:
                    problems.append(f"line {command.line}: {command.name} takes {bit} as {role}, "
                                    f"the netlist has {direction}")
    unnamed = sorted(set(timed) - named)
    if unnamed:
        problems.append(f"{len(unnamed)} ports with arcs in the model are not constrained: {', '.join(unnamed[:5])}")
    report.item(not problems, f"ports: {path} names {len(named)} port bits, each as the netlist's direction, "
                f"and every port that the model times"
                + ("" if not problems else ": " + "; ".join(problems[:6])))


def check_top_sdc(report, path, bits):
    try:
        text = Path(path).read_text()
    except OSError as error:
        report.item(False, f"ports: {path} cannot be read: {error}")
        return
    problems = []
    found = 0
    for line_number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern in re.findall(r"\$sds/((?:\\.|[^\s\]\}\"\\])+)", line):
            pattern = pattern.replace("\\", "")
            found += 1
            if not match_ports([pattern], bits)[0][1]:
                problems.append(f"line {line_number}: $sds/{pattern} names no port")
    if not found:
        problems.append("names no pin of the macro")
    report.item(not problems, f"ports: {path} names only ports of the macro ({found} references)"
                + ("" if not problems else ": " + "; ".join(problems[:6])))


def check_ports(report, files):
    reference = read_verilog_ports(files["netlist"], DESIGN)
    bits = {}
    for port, (direction, width) in reference.items():
        if width == 1:
            bits[port] = direction
        else:
            bits.update({f"{port}[{index}]": direction for index in range(width)})

    lef = read_lef(files["lef"])
    compare_ports(report, bits, reference, files["lef"], lef_signal_bits(lef))

    timed = {mode: set() for mode in MODES}
    for mode in MODES:
        for corner in CORNERS:
            library = read_liberty(files[f"lib {mode} {corner}"])
            cell = liberty_cell(library, DESIGN)
            pins = liberty_pins(library, cell)
            compare_ports(report, bits, reference, files[f"lib {mode} {corner}"],
                          {name: direction for name, (direction, _) in pins.items()})
            timed[mode] |= {name for name, (_, pin) in pins.items() if pin is not None and pin.all("timing")}

    for mode in MODES:
        check_sdc(report, files[f"sdc {mode}"], bits, timed[mode])
        check_top_sdc(report, files[f"top sdc {mode}"], bits)
    return lef


def check_outline(report, files, lef):
    layout = read_def(files["def"])
    x1, y1, x2, y2 = layout["die"]
    width, height = lef["size"]
    report.item(abs(width - (x2 - x1)) < 0.001 and abs(height - (y2 - y1)) < 0.001 and (x1, y1) == (0, 0)
                and lef["origin"] == (0.0, 0.0),
                f"outline: LEF {width:.2f} x {height:.2f} um, DEF die ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}) um")

    moved = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        placed = layout["pins"].get(name)
        if not placed or placed["box"] is None or len(pin["shapes"]) != 1:
            moved.append(f"{name} has no single placed shape")
            continue
        layer, *box = pin["shapes"][0]
        if layer != placed["layer"] or any(abs(a - b) > 0.001 for a, b in zip(box, placed["box"])):
            moved.append(f"{name} on {layer} {box} against {placed['layer']} {list(placed['box'])}")
    report.item(not moved, f"outline: every LEF pin has the layer and shape of its DEF pin"
                + ("" if not moved else ": " + "; ".join(moved[:4])))

    corner = [box for kind, soft, box in layout["blockages"]
              if kind == "PLACEMENT" and not soft and abs(box[2] - x2) < 0.001 and abs(box[3] - y2) < 0.001]
    if len(corner) != 1:
        report.item(False, f"keep-out: the DEF has {len(corner)} hard blockages at the northeast corner, not one")
        return
    keepout = corner[0]
    shapes = [(f"obstruction on {layer}", (a, b, c, d)) for layer, a, b, c, d in lef["obstructions"]]
    shapes += [(f"pin {name}", tuple(shape[1:])) for name, pin in lef["pins"].items() for shape in pin["shapes"]]
    inside = [f"{what} {box}" for what, box in shapes if overlap(box, keepout) > 1e-6]
    report.item(not inside, f"keep-out: no LEF shape in ({keepout[0]:.2f}, {keepout[1]:.2f}) to "
                f"({keepout[2]:.2f}, {keepout[3]:.2f}) um" + ("" if not inside else ": " + "; ".join(inside[:4])))
    top = sorted({layer for layer, *_ in lef["obstructions"]} - BLOCK_LAYERS)
    report.item(not top, f"layers: the LEF obstructs only {', '.join(sorted(BLOCK_LAYERS))}"
                + ("" if not top else f", and also {', '.join(top)}"))


def overlap(one, other):
    width = min(one[2], other[2]) - max(one[0], other[0])
    height = min(one[3], other[3]) - max(one[1], other[1])
    return max(0.0, width) * max(0.0, height)


# ==========================================================================
# Timing
# ==========================================================================

def clock_ports(sdc_path):
    """{clock: port that it comes from}, following generated clocks to their master."""
    reader = SdcReader(sdc_path, helpers=(HELPER,)).read()
    sources = {}
    masters = {}
    for command in reader.commands:
        name = command.option("-name")
        if command.name == "create_clock":
            ports = [objects for objects in command.arguments if isinstance(objects, Objects)]
            sources[name] = ports[0].patterns[0]
        elif command.name == "create_generated_clock":
            master = command.option("-master_clock")
            source = command.option("-source")
            if master:
                masters[name] = master
            elif isinstance(source, Objects) and source.kind == "port":
                sources[name] = source.patterns[0]
            else:
                raise ViewError(f"{sdc_path}:{command.line}: generated clock {name} has no master clock or port")
    for name in masters:
        master = name
        for _ in range(len(masters) + 1):
            if master in sources:
                sources[name] = sources[master]
                break
            master = masters.get(master)
        else:
            raise ViewError(f"{sdc_path}: clock {name} leads to no port")
    return sources


def run_session(files, mode, corner, folder):
    sdc = folder / f"model_{mode}.sdc"
    # The model's tables start at no external load, so the session reads its
    # constraints without set_load. A later set_load 0 left the load in place
    # in OpenROAD.
    lines = Path(files[f"model sdc {mode}"]).read_text().splitlines()
    sdc.write_text("\n".join(line for line in lines if not line.lstrip().startswith("set_load")) + "\n")
    out = folder / f"{mode}_{corner}.txt"
    log = folder / f"{mode}_{corner}.log"
    environment = dict(os.environ, VIEWS_DEF=str(Path(files["def"]).resolve()),
                       VIEWS_SPEF=str(Path(files[f"spef {corner}"]).resolve()),
                       VIEWS_SDC=str(sdc.resolve()), VIEWS_CORNER=corner, VIEWS_OUT=str(out.resolve()))
    with open(log, "w") as handle:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SESSION)], cwd=folder,
                              stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=1800)
    if done.returncode or not out.exists():
        tail = log.read_text().strip().splitlines()[-1:] or ["no output"]
        raise ViewError(f"timing session {mode} {corner} ended with status {done.returncode}: {tail[0]}")
    measured = {}
    trees = {}
    for number, line in enumerate(out.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise ViewError(f"{out}:{number}: cannot read '{line}'")
        port, edge, kind, clock, value = words
        if port.startswith("tree:"):
            trees.setdefault(clock, {"sinks": int(port[5:])})[kind] = float(value)
        else:
            measured.setdefault((port, edge, kind), []).append((clock, float(value)))
    return measured, trees


def model_arcs(library_path):
    """{(port, edge, kind): (related pin, value at zero slew and least load)}."""
    library = read_liberty(library_path)
    cell = liberty_cell(library, DESIGN)
    pins = liberty_pins(library, cell)
    clocks = {name for name, (_, pin) in pins.items() if pin is not None and pin.attributes.get("clock") == "true"}
    arcs = {}
    for name, (direction, pin) in pins.items():
        if pin is None:
            continue
        for timing in pin.all("timing"):
            early = "sdf_cond" in timing.attributes
            related = timing.attributes.get("related_pin")
            through = "clock" if related in clocks else "through"
            kind = {
                "setup_rising": "setup", "hold_rising": "hold",
                "rising_edge": "early" if early else "late",
                "combinational": f"{through}_early" if early else f"{through}_late",
                "min_clock_tree_path": "tree_early", "max_clock_tree_path": "tree_late",
            }.get(timing.attributes.get("timing_type"))
            if timing.attributes.get("timing_type") in ("min_pulse_width", "minimum_period"):
                continue
            if kind is None:
                raise ViewError(f"{library_path}: {name} has an arc of type {timing.attributes.get('timing_type')}, "
                                "which this check does not compare")
            if kind.startswith("tree"):
                related = name
            for table in timing.groups:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if edge is None or (kind.startswith("tree") and edge == "fall"):
                    continue
                values = table_values(table)
                if not values:
                    raise ViewError(f"{library_path}: {name} {table.kind} has no values")
                key = (name, edge, kind)
                if key in arcs and arcs[key][0] != related:
                    raise ViewError(f"{library_path}: {name} has {kind} arcs from {arcs[key][0]} and {related}")
                pick = min if kind.endswith("early") else max
                arcs[key] = (related, pick(values[0], arcs.get(key, (related, values[0]))[1]))
    return arcs


def compare_timing(report, label, measured, arcs, clocks):
    kinds = {}
    problems = []
    unmodelled = []
    for key in sorted(set(measured) | set(arcs)):
        port, edge, kind = key
        pick = min if kind.endswith("early") else max
        if key not in arcs and kind.startswith("clock"):
            unmodelled.append(f"{port} {edge} {kind.split('_')[1]} {pick(time for _, time in measured[key]):.3f}")
            continue
        if key not in arcs:
            problems.append(f"{port} {edge} {kind} is timed in the block but has no arc in the model")
            continue
        related, value = arcs[key]
        if key not in measured:
            problems.append(f"{port} {edge} {kind} has an arc in the model but no timed path in the block")
            continue
        found = [(clocks.get(clock, clock), time) for clock, time in measured[key]]
        sources = {source for source, _ in found}
        if sources != {related}:
            problems.append(f"{port} {edge} {kind} is related to {related} in the model and to "
                            f"{', '.join(sorted(str(source) for source in sources))} in the block")
            continue
        block = pick(time for _, time in found)
        difference = value - block
        entry = kinds.setdefault(kind, {"count": 0, "beyond": 0, "low": None, "high": None})
        entry["count"] += 1
        if abs(difference) > max(TOLERANCE_NS, TOLERANCE_SHARE * abs(block)):
            entry["beyond"] += 1
        for side, better in (("low", min), ("high", max)):
            if entry[side] is None or better(difference, entry[side][0]) != entry[side][0]:
                entry[side] = (difference, f"{port} {edge}")

    beyond = sum(entry["beyond"] for entry in kinds.values())
    compared = sum(entry["count"] for entry in kinds.values())
    report.item(compared > 0 and not beyond and not problems,
                f"timing {label}: {compared} figures compared, {beyond} beyond {TOLERANCE_NS * 1000:.0f} ps "
                f"or {TOLERANCE_SHARE:.0%} of the block's own, {len(problems)} without a counterpart")
    for kind, entry in sorted(kinds.items()):
        low, high = entry["low"], entry["high"]
        report.note(f"{kind:13s} {entry['count']:4d} compared, {entry['beyond']:4d} beyond; model less block "
                    f"{low[0] * 1000:+7.1f} ps ({low[1]}) to {high[0] * 1000:+7.1f} ps ({high[1]})")
    for problem in problems[:8]:
        report.note(problem)
    if len(problems) > 8:
        report.note(f"and {len(problems) - 8} more without a counterpart")
    if unmodelled:
        report.note(f"no arc in the model to these clock outputs; the block's own arrival from the clock pin "
                    f"(ns): " + ", ".join(unmodelled))


def check_timing(report, files, jobs, keep):
    folder = Path(tempfile.mkdtemp(prefix="check_views_", dir=keep))
    pairs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pair: pool.submit(run_session, files, *pair, folder) for pair in pairs}
    for mode, corner in pairs:
        label = f"{mode} {corner}"
        try:
            measured, trees = futures[(mode, corner)].result()
            arcs = model_arcs(files[f"lib {mode} {corner}"])
            clocks = clock_ports(files[f"model sdc {mode}"])
        except (ViewError, OSError, subprocess.SubprocessError) as error:
            report.item(False, f"timing {label}: cannot run: {error}")
            continue
        # A model's clock tree paths reach every register behind its clock pin,
        # those of the divided clocks included.
        figures = []
        for clock, tree in sorted(trees.items()):
            for kind in ("tree_early", "tree_late"):
                measured.setdefault((clocks[clock], "rise", kind), []).append((clock, tree[kind]))
            figures.append(f"{clock} {tree['sinks']} sinks, {tree['tree_early']:.3f} to {tree['tree_late']:.3f}, "
                           f"mean {tree['tree_mean']:.3f}")
        compare_timing(report, label, measured, arcs, clocks)
        report.note(f"clock latency of the registers in {label} (ns): " + "; ".join(figures))
    if keep is None:
        shutil.rmtree(folder, ignore_errors=True)
    else:
        report.note(f"sessions kept in {folder}")


# ==========================================================================
# Damaged copies
# ==========================================================================

def damage(files, kind, folder):
    """A copy of one view with its first bus bit or port renamed or removed."""
    copies = dict(files)
    if kind == "lef-rename":
        source = files["lef"]
        text = source.read_text()
        target = re.search(r"^\s*PIN (fill_data\[5\])\s*$", text, re.M).group(1)
        text = text.replace(f"PIN {target}", "PIN fill_date[5]").replace(f"END {target}", "END fill_date[5]")
        copies["lef"] = folder / source.name
    elif kind == "lib-remove":
        source = files["lib func slow"]
        text = source.read_text()
        start = text.index('pin("hresp")')
        depth = 0
        for end in range(text.index("{", start), len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        text = text[:start] + text[end + 1:]
        copies["lib func slow"] = folder / source.name
    else:
        raise ViewError(f"unknown damage {kind}")
    (folder / source.name).write_text(text)
    print(f"     damaged copy: {kind} in {folder / source.name}")
    return copies


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/flow/views")
    parser.add_argument("--handoff", default="handoff")
    parser.add_argument("--def", dest="def_file", default="build/flow/final/namaka_sds.def")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--damage", choices=["lef-rename", "lib-remove"],
                        help="check a copy with one port renamed or removed, which must fail")
    parser.add_argument("--no-timing", action="store_true", help="ports and outline only")
    parser.add_argument("--keep", help="folder for the timing sessions, which are then kept")
    arguments = parser.parse_args()

    report = Report()
    files = inputs(arguments)
    scratch = None
    if arguments.damage:
        scratch = Path(tempfile.mkdtemp(prefix="check_views_damage_"))
    try:
        if scratch:
            files = damage(files, arguments.damage, scratch)
        missing = [f"{key} ({path})" for key, path in files.items() if not Path(path).is_file()]
        report.item(not missing, "files: every view is there" + ("" if not missing else ": missing " + ", ".join(missing)))
        if not missing:
            lef = check_ports(report, files)
            check_outline(report, files, lef)
            if arguments.no_timing:
                report.note("timing not compared (--no-timing)")
            elif not shutil.which("openroad"):
                report.item(False, "timing: openroad is not on the path")
            else:
                check_timing(report, files, arguments.jobs, arguments.keep)
    except (ViewError, OSError, ValueError, AttributeError) as error:
        report.item(False, f"cannot run: {error}")
    finally:
        if scratch:
            shutil.rmtree(scratch, ignore_errors=True)

    verdict = "PASS" if report.failures == 0 and report.passes > 0 else "FAIL"
    print(f"{verdict} check_views: {report.passes} passed, {report.failures} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
