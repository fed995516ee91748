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
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

# Chains that the broken copies change, away from the chain ends
CUT_CHAIN = 2
SWAP_CHAINS = (1, 5)

START = time.monotonic()


class FlushError(Exception):
    pass


def result(status, text):
    print("scan flush: %s %s (%.0f s)" % (status, text, time.monotonic() - START))


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

STATEMENT = re.compile(r"(?:\\\S*\s|[^;\\])*;")
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;\s*$", re.S)
KEYWORDS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1")


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


def read_netlist(text):
    header = re.search(r"^\s*module\s+%s\b" % TOP, text, re.M)
    if not header:
        raise FlushError("no module %s in the netlist" % TOP)
    end = text.find("endmodule", header.end())
    if end < 0:
        raise FlushError("module %s has no endmodule" % TOP)

    instances = []
    drivers = {}
    body_start = text.find(";", header.end()) + 1
    for match in STATEMENT.finditer(text, body_start, end):
        statement = match.group()
        lines = [line for line in statement.splitlines() if not line.strip().startswith("//")]
        statement = "\n".join(lines)
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] == "assign":
            assign = ASSIGN.match(statement)
            if assign:
                drivers[assign.group(1)] = ("assign", assign.group(2))
            continue
        found = INSTANCE.match(statement)
        if not found:
            continue
        pins = {}
        for pin in PIN.finditer(found.group(3)):
            if "{" not in pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instance = Instance(found.group(1), found.group(2), pins, match.span())
        instances.append(instance)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = ("cell", instance)
    return instances, drivers


# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.lockups = 0
        self.inverted = False
        self.start = None
        self.error = None


def trace_chain(index, drivers):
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
        driver = drivers.get(net)
        if driver is None:
            chain.error = "%s has no driver" % net
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = driver[1]
        if instance.name in seen:
            chain.error = "loops at %s" % instance.name
            break
        seen.add(instance.name)
        cell = instance.cell
        if cell.startswith("sg13g2_sdf"):
            chain.flops.append(instance)
            net = instance.pins.get("SCD", "")
        elif cell.startswith("sg13g2_dllrq"):
            chain.lockups += 1
            net = instance.pins.get("D", "")
        elif cell.startswith("sg13g2_buf"):
            net = instance.pins.get("A", "")
        elif cell.startswith("sg13g2_inv"):
            chain.inverted = not chain.inverted
            net = instance.pins.get("A", "")
        else:
            chain.error = "runs into %s %s" % (cell, instance.name.strip())
            break
    chain.flops.reverse()
    return chain


def trace_chains(drivers):
    return [trace_chain(index, drivers) for index in range(CHAINS)]


# --------------------------------------------------------------------------
# Broken copies
# --------------------------------------------------------------------------

def replace_scan_input(text, instance, new_net):
    start, end = instance.span
    statement = text[start:end]
    pattern = re.compile(r"\.SCD\s*\(\s*%s\s*\)" % re.escape(instance.pins["SCD"]))
    changed, count = pattern.subn(lambda match: ".SCD(%s)" % new_net, statement, count=1)
    if count != 1:
        raise FlushError("cannot find the scan input of %s" % instance.name)
    return changed


def break_netlist(text, chains, mode):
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
        edits.append((flop_a, flop_b.pins["SCD"]))
        edits.append((flop_b, flop_a.pins["SCD"]))
        print("broken copy: scan inputs of %s (chain %d) and %s (chain %d) swapped"
              % (flop_a.name.strip(), SWAP_CHAINS[0], flop_b.name.strip(), SWAP_CHAINS[1]))

    # Escaped names end at white space, so a space closes the new net name.
    pieces = []
    position = 0
    for flop, net in sorted(edits, key=lambda edit: edit[0].span[0]):
        start, end = flop.span
        pieces.append(text[position:start])
        pieces.append(replace_scan_input(text, flop, net if net.endswith(" ") else net + " "))
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


# --------------------------------------------------------------------------
# Models and build
# --------------------------------------------------------------------------

def kit_files(pdk_root):
    stdcell_lib = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                               "sg13g2_stdcell_typ_1p20V_25C.lib")
    sram_dir = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    sram_models = [os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                   os.path.join(sram_dir, SRAM + ".v")]
    for path in [stdcell_lib] + sram_models:
        if not os.path.isfile(path):
            raise FlushError("kit file %s is missing" % path)
    return stdcell_lib, sram_models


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
    stdcell_lib, sram_models = kit_files(pdk_root)

    work = os.path.abspath(options.work)
    if options.broken:
        work = os.path.join(work, options.broken)
    os.makedirs(work, exist_ok=True)

    # Netlist copy, broken on request
    with open(options.netlist) as handle:
        text = handle.read()
    instances, drivers = read_netlist(text)
    if options.broken:
        text = break_netlist(text, trace_chains(drivers), options.broken)
        instances, drivers = read_netlist(text)
    netlist = os.path.join(work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)

    # Chains as the netlist wires them
    chains = trace_chains(drivers)
    problems = []
    for chain in chains:
        if chain.inverted:
            chain.error = (chain.error + ", " if chain.error else "") + "inverts"
        if chain.error:
            problems.append("chain %d %s" % (chain.index, chain.error))
        print("netlist chain %d: %d flops, %d lockup latches%s"
              % (chain.index, len(chain.flops), chain.lockups,
                 ", " + chain.error if chain.error else ""))

    # Model
    models = make_cell_models(stdcell_lib, work, deadline)
    check_models(instances, models)
    binary = build_model([BENCH, CLOCK_GATE_MODEL, models] + sram_models + [netlist], work, deadline)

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
        " ".join(str(length) for length in lengths), sum(chain.lockups for chain in chains),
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
