#!/usr/bin/env python3
# ==========================================================================
# run_flush.py : scan shift simulation through every chain
# ==========================================================================

import argparse
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import traceback

PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH_DIR = os.path.join(PROJECT, "tests", "scan")
BENCH = os.path.join(BENCH_DIR, "scan_flush_tb.sv")
CLOCK_GATE_MODEL = os.path.join(BENCH_DIR, "sg13g2_slgcp_1.v")

TOP = "namaka_sds"
CHAINS = 8
SCAN_IN = "test_si"
SCAN_OUT = "test_so"
BALANCE = 0.05
THREADS = 4

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Chains that the broken copies change, away from the chain ends
CUT_CHAIN = 2
SWAP_CHAINS = (1, 5)

START = time.monotonic()


class FlushError(Exception):
    pass


def result(status, text):
    print("scan flush: %s %s (%.0f s)" % (status, text, time.monotonic() - START))


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{
    | (?P<complex>\w+)\s*\((?P<complex_args>(?:"[^"]*"|[^;"])*?)\)\s*;?
    | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n"]*?)[ \t]*(?:;|(?=\n)|$)
    | (?P<close>\})
    )""", re.X | re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args.strip().strip('"')
        self.attrs = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " \n", text)

    root = Group("root", "")
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        token = LIBERTY_TOKEN.match(text, position)
        if not token:
            raise FlushError("cannot read %s at line %d" % (path, line_of(text, position)))
        if token.group("group"):
            group = Group(token.group("group"), token.group("group_args"))
            stack[-1].children.append(group)
            stack.append(group)
        elif token.group("close"):
            if len(stack) == 1:
                raise FlushError("unbalanced brace in %s at line %d" % (path, line_of(text, position)))
            stack.pop()
        elif token.group("simple"):
            stack[-1].attrs[token.group("simple")] = token.group("value").strip('"')
        position = token.end()
    if len(stack) != 1:
        raise FlushError("%s ends inside a group" % path)
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise FlushError("%s holds %d libraries" % (path, len(libraries)))
    return libraries[0]


class LibraryCell:
    def __init__(self, group):
        self.name = group.args
        self.inputs = []
        self.outputs = {}
        self.three_state = set()
        self.scan_in = None
        self.scan_outputs = {}
        self.state = None
        self.data_in = None
        self.clear = None
        for pin in group.groups("pin") + group.groups("bus"):
            direction = pin.attrs.get("direction", "").strip('"')
            if direction == "input":
                self.inputs.append(pin.args)
            elif direction == "output":
                self.outputs[pin.args] = pin.attrs.get("function")
                if "three_state" in pin.attrs:
                    self.three_state.add(pin.args)
        for kind in ("ff", "latch", "statetable"):
            if group.groups(kind):
                self.state = kind
                storage = group.groups(kind)[0]
                self.data_in = storage.attrs.get("data_in")
                self.clear = storage.attrs.get("clear")
        for test_cell in group.groups("test_cell"):
            for pin in test_cell.groups("pin"):
                signal_type = pin.attrs.get("signal_type")
                if signal_type == "test_scan_in":
                    self.scan_in = pin.args
                elif signal_type == "test_scan_out":
                    self.scan_outputs[pin.args] = False
                elif signal_type == "test_scan_out_inverted":
                    self.scan_outputs[pin.args] = True

    # A single-input cell whose output is its input or its complement
    def pass_through(self, pin):
        if self.state or len(self.inputs) != 1 or pin in self.three_state:
            return None
        function = bare(self.outputs.get(pin))
        source = self.inputs[0]
        if function == source:
            return False
        if function in ("!" + source, source + "'"):
            return True
        return None


def bare(expression):
    if expression is None:
        return None
    expression = expression.replace(" ", "")
    while True:
        match = re.fullmatch(r"(!?)\((\w+)\)('?)", expression)
        if not match:
            return expression
        expression = match.group(1) + match.group(2) + match.group(3)


def read_cells(paths):
    cells = {}
    for path in paths:
        for group in parse_liberty(path).groups("cell"):
            cells[group.args] = LibraryCell(group)
    return cells


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(?:\{(?P<bus>[^{}]*)\}|(?P<net>\\\S+|[^()\s,{}]+))?\s*\)\s*(?:,|$)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;\s*$", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire|reg|supply0|supply1|tri)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*);\s*$", re.S)
NET = re.compile(r"\\\S+|[^\s,{}]+")


def net_name(text):
    if text.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", text[1:]):
        return text[1:]
    return text


class Instance:
    def __init__(self, cell, name, pins, raw, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.raw = raw
        self.span = span


class Netlist:
    def __init__(self):
        self.instances = []
        self.drivers = {}
        self.inputs = set()


def read_netlist(text, cells):
    header = re.search(r"^\s*module\s+%s\b" % TOP, text, re.M)
    if not header:
        raise FlushError("no module %s in the netlist" % TOP)
    end = text.find("endmodule", header.end())
    if end < 0:
        raise FlushError("module %s has no endmodule" % TOP)
    others = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if others != [TOP]:
        raise FlushError("the netlist holds modules %s, not %s alone" % (" ".join(others), TOP))

    netlist = Netlist()
    body_start = text.find(";", header.end()) + 1
    position = body_start
    for match in STATEMENT.finditer(text, body_start, end):
        if text[position:match.start()].strip():
            raise FlushError("cannot read the netlist at line %d" % line_of(text, position))
        position = match.end()
        lines = [line for line in match.group().splitlines() if not line.strip().startswith("//")]
        statement = "\n".join(lines)
        words = statement.split(None, 1)
        if not words or words[0] == ";":
            continue

        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) == "input":
                for name in declaration.group(5).split(","):
                    name = net_name(name.strip())
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            netlist.inputs.add("%s[%d]" % (name, bit))
                    else:
                        netlist.inputs.add(name)
            continue

        if words[0] == "assign":
            assign = ASSIGN.match(statement)
            if not assign:
                raise FlushError("cannot read the assignment at line %d" % line_of(text, match.start()))
            target = net_name(assign.group(1))
            if target in netlist.drivers:
                netlist.drivers[target] = ("multiple", None, None)
            else:
                netlist.drivers[target] = ("assign", net_name(assign.group(2)), None)
            continue

        found = INSTANCE.match(statement)
        if not found:
            raise FlushError("cannot read the statement at line %d" % line_of(text, match.start()))
        cell = cells.get(found.group(1))
        if cell is None:
            raise FlushError("cell %s of %s at line %d is in no Liberty file"
                             % (found.group(1), found.group(2), line_of(text, match.start())))
        pins = {}
        raw = {}
        connections = found.group(3)
        offset = 0
        while offset < len(connections.rstrip()):
            pin = CONNECTION.match(connections, offset)
            if not pin:
                raise FlushError("cannot read the pins of %s at line %d"
                                 % (found.group(2), line_of(text, match.start())))
            offset = pin.end()
            if pin.group("bus") is not None:
                pins[pin.group(1)] = [net_name(net) for net in NET.findall(pin.group("bus"))]
            elif pin.group("net") is not None:
                pins[pin.group(1)] = net_name(pin.group("net"))
                raw[pin.group(1)] = pin.group("net")
        instance = Instance(found.group(1), found.group(2), pins, raw, match.span())
        netlist.instances.append(instance)

        for pin, net in pins.items():
            if pin not in cell.outputs:
                continue
            bits = [(net, pin)] if isinstance(net, str) else [
                (bit_net, "%s[%d]" % (pin, len(net) - 1 - index)) for index, bit_net in enumerate(net)]
            for bit_net, bit_pin in bits:
                if bit_net in netlist.drivers:
                    netlist.drivers[bit_net] = ("multiple", None, None)
                else:
                    netlist.drivers[bit_net] = ("cell", instance, bit_pin)

    if text[position:end].strip():
        raise FlushError("cannot read the netlist at line %d" % line_of(text, position))
    return netlist


# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.lockups = []
        self.passes = {}
        self.inverted = False
        self.start = None
        self.error = None


def constant(net, netlist, cells):
    if re.fullmatch(r"1'[bB]1", net):
        return "1"
    if re.fullmatch(r"1'[bB]0", net):
        return "0"
    driver = netlist.drivers.get(net)
    if driver and driver[0] == "cell":
        function = bare(cells[driver[1].cell].outputs.get(driver[2]))
        if function in ("0", "1") and not cells[driver[1].cell].inputs:
            return function
    return None


def trace_chain(index, netlist, cells):
    chain = Chain(index)
    net = "%s[%d]" % (SCAN_OUT, index)
    seen = set()
    while True:
        port = re.fullmatch(r"%s\[(\d+)\]" % SCAN_IN, net)
        if port:
            chain.start = int(port.group(1))
            if chain.start != index:
                chain.error = "starts at %s" % net
            break
        if re.fullmatch(r"\d*'[bBhHdD]\w+", net):
            chain.error = "is tied to %s" % net
            break
        if net in netlist.inputs:
            chain.error = "starts at input %s" % net
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            chain.error = "%s has no driver" % net
            break
        if driver[0] == "multiple":
            chain.error = "%s has more than one driver" % net
            break
        if driver[0] == "assign":
            net = driver[1]
            continue

        kind, instance, pin = driver
        if instance.name in seen:
            chain.error = "loops at %s" % instance.name.strip()
            break
        seen.add(instance.name)
        cell = cells[instance.cell]
        where = "%s %s pin %s" % (instance.cell, instance.name.strip(), pin)
        inverting = cell.pass_through(pin)

        if cell.state == "ff" and cell.scan_in and pin in cell.scan_outputs:
            chain.flops.append(instance)
            chain.inverted ^= cell.scan_outputs[pin]
            source = cell.scan_in
        elif cell.state == "latch" and cell.data_in in cell.inputs and bare(cell.outputs.get(pin)) in ("IQ", "IQN"):
            chain.lockups.append(instance)
            chain.inverted ^= bare(cell.outputs[pin]) == "IQN"
            source = cell.data_in
        elif inverting is not None:
            chain.passes[instance.cell] = chain.passes.get(instance.cell, 0) + 1
            chain.inverted ^= inverting
            source = cell.inputs[0]
        elif bare(cell.outputs.get(pin)) in ("0", "1"):
            chain.error = "is tied to %s by %s" % (bare(cell.outputs[pin]), where)
            break
        else:
            chain.error = "runs into %s" % where
            break

        net = instance.pins.get(source)
        if not isinstance(net, str):
            chain.error = "%s of %s is not connected" % (source, instance.name.strip())
            break
    chain.flops.reverse()
    chain.lockups.reverse()
    return chain


def trace_chains(netlist, cells):
    return [trace_chain(index, netlist, cells) for index in range(CHAINS)]


# Every register but the spare flops must sit on a chain, and a lockup latch
# must never clear.
SPARE = re.compile(r"\\?spare_[a-z0-9]+_\d+_")


def coverage_problems(chains, netlist, cells):
    problems = []
    on_chains = {id(flop) for chain in chains for flop in chain.flops}
    off_chain = []
    no_scan = []
    for instance in netlist.instances:
        cell = cells[instance.cell]
        if cell.state != "ff" or SPARE.match(instance.name.strip()):
            continue
        if not cell.scan_in:
            no_scan.append(instance)
        elif id(instance) not in on_chains:
            off_chain.append(instance)
    for group, text in ((no_scan, "registers without scan"), (off_chain, "scan registers on no chain")):
        if group:
            names = ", ".join(instance.name.strip() for instance in group[:3])
            problems.append("%d %s (%s%s)" % (len(group), text, names, ", ..." if len(group) > 3 else ""))

    for chain in chains:
        for latch in chain.lockups:
            clear = re.fullmatch(r"!(\w+)", bare(cells[latch.cell].clear) or "")
            if clear and constant(latch.pins.get(clear.group(1), ""), netlist, cells) != "1":
                problems.append("lockup latch %s has %s on %s, not tied high"
                                % (latch.name.strip(), clear.group(1), latch.pins.get(clear.group(1))))
    return problems


# --------------------------------------------------------------------------
# Broken copies
# --------------------------------------------------------------------------

def replace_scan_input(text, instance, pin, new_net):
    start, end = instance.span
    statement = text[start:end]
    pattern = re.compile(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(instance.raw[pin])))
    changed, count = pattern.subn(lambda match: ".%s(%s)" % (pin, new_net), statement, count=1)
    if count != 1:
        raise FlushError("cannot find the scan input of %s" % instance.name)
    return changed


def break_netlist(text, chains, cells, mode):
    edits = []
    if mode == "cut":
        chain = chains[CUT_CHAIN]
        if chain.error or len(chain.flops) < 3:
            raise FlushError("chain %d cannot be cut: %s" % (CUT_CHAIN, chain.error))
        flop = chain.flops[len(chain.flops) // 2]
        edits.append((flop, "1'b0"))
        print("broken copy: chain %d cut at %s (scan input tied low)" % (CUT_CHAIN, flop.name.strip()))
    else:
        first, second = (chains[index] for index in SWAP_CHAINS)
        if first.error or second.error:
            raise FlushError("chains %d and %d must trace before a swap" % SWAP_CHAINS)
        flop_a = first.flops[len(first.flops) // 2]
        flop_b = second.flops[len(second.flops) // 3]
        edits.append((flop_a, flop_b.raw[cells[flop_b.cell].scan_in]))
        edits.append((flop_b, flop_a.raw[cells[flop_a.cell].scan_in]))
        print("broken copy: scan inputs of %s (chain %d) and %s (chain %d) swapped"
              % (flop_a.name.strip(), SWAP_CHAINS[0], flop_b.name.strip(), SWAP_CHAINS[1]))

    # Escaped names end at white space, so a space closes the new net name.
    pieces = []
    position = 0
    for flop, net in sorted(edits, key=lambda edit: edit[0].span[0]):
        start, end = flop.span
        pieces.append(text[position:start])
        pieces.append(replace_scan_input(text, flop, cells[flop.cell].scan_in,
                                         net if net.endswith(" ") else net + " "))
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


# --------------------------------------------------------------------------
# Models and build
# --------------------------------------------------------------------------

def kit_files(pdk_root):
    kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    stdcell_lib = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_lib = os.path.join(kit, "sg13g2_sram", "lib", SRAM + "_typ_1p20V_25C.lib")
    sram_dir = os.path.join(kit, "sg13g2_sram", "verilog")
    sram_models = [os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                   os.path.join(sram_dir, SRAM + ".v")]
    for path in [stdcell_lib, sram_lib] + sram_models:
        if not os.path.isfile(path):
            raise FlushError("kit file %s is missing" % path)
    return stdcell_lib, sram_lib, sram_models


def run(command, log_path, deadline, cwd=None):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise FlushError("time limit reached before %s" % os.path.basename(command[0]))
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            return process.wait(timeout=remaining)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise FlushError("%s timed out, see %s" % (os.path.basename(command[0]), log_path))


def tail(path, count=15):
    with open(path, errors="replace") as log:
        return "".join(log.readlines()[-count:])


# Liberty covers every cell but the clock gate, whose state table the
# conversion skips, so the harness brings its own model of that one.
def make_cell_models(stdcell_lib, work, deadline):
    models = os.path.join(work, "cells.v")
    log = os.path.join(work, "cells.log")
    command = ["yosys", "-q", "-p",
               "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (stdcell_lib, models)]
    if run(command, log, deadline) != 0 or not os.path.isfile(models):
        raise FlushError("cell models from %s failed:\n%s" % (stdcell_lib, tail(log)))
    return models


def check_models(instances, models):
    with open(models) as handle:
        known = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    known.update({"sg13g2_slgcp_1", SRAM})
    missing = sorted({instance.cell for instance in instances} - known)
    if missing:
        raise FlushError("no simulation model for %s" % " ".join(missing))


def build_model(files, work, deadline):
    model_dir = os.path.join(work, "model")
    binary = os.path.join(model_dir, "Vscan_flush_tb")
    stamp = os.path.join(model_dir, "inputs.sha256")

    digest = hashlib.sha256()
    for path in files:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    digest = digest.hexdigest()
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest:
        print("model: up to date in %s" % model_dir)
        return binary

    # The model needs no speed, so the C++ is compiled without optimization
    # to halve the build time.
    shutil.rmtree(model_dir, ignore_errors=True)
    log = os.path.join(work, "build.log")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
               "--top-module", "scan_flush_tb", "--timescale", "1ns/1ps",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "-DFUNCTIONAL", "--Mdir", model_dir,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + files
    started = time.monotonic()
    if run(command, log, deadline) != 0 or not os.path.isfile(binary):
        raise FlushError("the simulator build failed:\n%s" % tail(log))
    with open(stamp, "w") as handle:
        handle.write(digest)
    print("model: built in %.0f s" % (time.monotonic() - started))
    return binary


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shift a PRBS through every scan chain of a netlist.")
    parser.add_argument("netlist", help="placed or routed Verilog netlist of %s" % TOP)
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "scan"),
                        help="folder for the model and logs")
    parser.add_argument("--break", dest="broken", choices=("cut", "swap"),
                        help="simulate a copy with chain %d cut or two scan inputs swapped" % CUT_CHAIN)
    parser.add_argument("--seed", type=int, default=1, help="PRBS and start-state seed")
    parser.add_argument("--timeout", type=float, default=240, help="limit in seconds for the whole run")
    options = parser.parse_args()
    deadline = START + options.timeout

    # Inputs
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            raise FlushError("%s is not on PATH" % tool)
    for path in (BENCH, CLOCK_GATE_MODEL):
        if not os.path.isfile(path):
            raise FlushError("%s is missing" % path)
    if not os.path.isfile(options.netlist):
        raise FlushError("netlist %s is missing" % options.netlist)
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    stdcell_lib, sram_lib, sram_models = kit_files(pdk_root)
    cells = read_cells([stdcell_lib, sram_lib])

    work = os.path.abspath(options.work)
    if options.broken:
        work = os.path.join(work, options.broken)
    os.makedirs(work, exist_ok=True)

    # Netlist copy, broken on request
    with open(options.netlist) as handle:
        text = handle.read()
    netlist = read_netlist(text, cells)
    if options.broken:
        text = break_netlist(text, trace_chains(netlist, cells), cells, options.broken)
        netlist = read_netlist(text, cells)
    netlist_copy = os.path.join(work, "netlist.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text)

    # Chains as the netlist wires them
    chains = trace_chains(netlist, cells)
    problems = []
    for chain in chains:
        if chain.inverted:
            chain.error = (chain.error + ", " if chain.error else "") + "inverts"
        if chain.error:
            problems.append("chain %d %s" % (chain.index, chain.error))
        passed = ", ".join("%s %d" % (cell[len("sg13g2_"):] if cell.startswith("sg13g2_") else cell, count)
                           for cell, count in sorted(chain.passes.items()))
        print("netlist chain %d: %d flops, %d lockup latches, through %s%s"
              % (chain.index, len(chain.flops), len(chain.lockups), passed or "no other cells",
                 ", " + chain.error if chain.error else ""))
    problems += coverage_problems(chains, netlist, cells)

    # Model
    models = make_cell_models(stdcell_lib, work, deadline)
    check_models(netlist.instances, models)
    binary = build_model([BENCH, CLOCK_GATE_MODEL, models] + sram_models + [netlist_copy], work, deadline)

    # Simulation
    traced = [len(chain.flops) if not chain.error else 0 for chain in chains]
    limit = int(1.25 * max(traced + [1024])) + 64
    arguments = [binary, "+limit=%d" % limit, "+seed=%d" % options.seed,
                 "+verilator+rand+reset+2", "+verilator+seed+%d" % options.seed]
    arguments += ["+length%d=%d" % (index, length) for index, length in enumerate(traced)]
    log = os.path.join(work, "flush.log")
    status = run(arguments, log, deadline)
    with open(log, errors="replace") as handle:
        output = handle.read()
    for line in output.splitlines():
        if line.startswith(("chain ", "test_so")):
            print(line)
    measured = re.search(r"^MEASURED((?: \d+){%d})$" % CHAINS, output, re.M)
    if status != 0 or not measured or not re.search(r"^(PASS|FAIL) ", output, re.M):
        raise FlushError("the simulation ended with code %d:\n%s" % (status, tail(log)))
    if re.search(r"^FAIL ", output, re.M):
        problems.append("misses in simulation")

    # Balance
    lengths = [int(word) for word in measured.group(1).split()]
    spread = "unknown"
    if min(lengths) > 0:
        ratio = max(lengths) / min(lengths) - 1
        spread = "%.2f%%" % (100 * ratio)
        if ratio > BALANCE:
            problems.append("chains out of balance by %s" % spread)

    source = options.netlist
    if options.broken:
        source = "%s with a %s" % (source, "cut chain" if options.broken == "cut" else "swap")
    summary = "lengths %s, %d lockup latches, spread %s, netlist %s" % (
        " ".join(str(length) for length in lengths), sum(len(chain.lockups) for chain in chains),
        spread, source)
    if problems:
        result("FAIL", "%s; %s" % ("; ".join(problems), summary))
        return 1
    result("PASS", summary)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FlushError as error:
        result("FAIL", str(error))
        sys.exit(1)
    except KeyboardInterrupt:
        result("FAIL", "interrupted")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        result("FAIL", "the script crashed")
        sys.exit(1)
