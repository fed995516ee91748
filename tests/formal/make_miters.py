#!/usr/bin/env python3
# ==========================================================================
# make_miters.py : original and mutant copies of a unit, with miters
# ==========================================================================

import argparse
import os
import re
import sys

HEADER = re.compile(r"^module (\w+)\s*(?:import [\w:*]+;\s*)?\(\n(.*?)\n\);\n", re.S | re.M)
PORT = re.compile(r"\s*(input|output)\s+(.*?)\s*\b(\w+)\s*,?")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*([\w.\[\]']+)\s*\),?")

CLOCK = "clk_core"
RESET = "core_rst_n"
SCAN_ENABLE = "test_se"

CELL_MODEL = """\
// ==========================================================================
// sg13g2_slgcp_1.sv : latch clock gate model for the proofs
// ==========================================================================

// The latch is open while CLK is low, as in the kit's cell model.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
"""


def fail(message):
    sys.exit("make_miters: " + message)


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        fail("%s: expected exactly one of %r, found %d" % (where, old, count))
    return text.replace(old, new)


def require(text, needle, where):
    if text.count(needle) != 1:
        fail("%s: expected exactly one of %r" % (where, needle))


def read(path):
    with open(path) as handle:
        return handle.read()


def header_ports(text, where):
    match = HEADER.search(text)
    if not match:
        fail("%s: no module header" % where)
    ports = []
    for line in match.group(2).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        port = PORT.fullmatch(line)
        if not port:
            fail("%s: unparsed port line %r" % (where, line))
        ports.append(port.groups())
    return ports


def rtl_line(rtl, path, text, count):
    """Line of the consumer that reads a port, which must be its only reader."""
    source = read(os.path.join(rtl, path))
    lines = [number for number, line in enumerate(source.splitlines(), 1) if text in line]
    if len(lines) != 1:
        fail("%s: expected exactly one line with %r, found %d" % (path, text, len(lines)))
    name, expected = count
    uses = len(re.findall(r"\b%s\b" % name, source))
    if uses != expected:
        fail("%s: %s is named %d times, expected %d" % (path, name, uses, expected))
    return lines[0]


# --------------------------------------------------------------------------
# Mutations
# --------------------------------------------------------------------------

def lose_reset(text, register, reset_value, data, after, where):
    """Move one register out of its reset block into a plain flop."""
    for value in (reset_value, data):
        line = re.compile(r"^[ \t]*%s\s*<=\s*%s;\n" % (register, re.escape(value)), re.M)
        text, count = line.subn("", text)
        if count != 1:
            fail("%s: expected exactly one %s <= %s, found %d" % (where, register, value, count))
    block = ("\n  // Mutant: %s has lost its reset\n"
             "  always_ff @(posedge %s) begin\n"
             "    %s <= %s;\n"
             "  end\n" % (register, CLOCK, register, data))
    return replace_once(text, after, after + block, where)


def bank_valid(text, where):
    """sram_tag_q.valid without reset, other fields with it (mutant 7)"""
    require(text, ".enable      (sram_tag_q.valid),", where)
    text = replace_once(text, "  read_tag_t             sram_tag_q;\n",
                        "  read_tag_t             sram_tag_q;\n"
                        "  read_tag_t             sram_tag_reset_q;\n"
                        "  logic                  sram_valid_q;\n", where)
    text = replace_once(text, "      sram_tag_q   <= '0;\n", "      sram_tag_reset_q <= '0;\n", where)
    text = replace_once(text, "      sram_tag_q   <= access_tag_q;\n", "      sram_tag_reset_q <= access_tag_q;\n", where)
    block = ("  // Mutant: sram_tag_q.valid has lost its reset\n"
             "  always_ff @(posedge clk_core) begin\n"
             "    sram_valid_q <= access_tag_q.valid;\n"
             "  end\n"
             "\n"
             "  always_comb begin\n"
             "    sram_tag_q       = sram_tag_reset_q;\n"
             "    sram_tag_q.valid = sram_valid_q;\n"
             "  end\n"
             "\n")
    return replace_once(text, "  sds_clkgate u_wdata_gate (\n", block + "  sds_clkgate u_wdata_gate (\n", where)


FILL_DATA_FLOP = "  always_ff @(posedge clk_core) begin\n    input_data_q <= fill_data;\n  end\n"


def fill_address(text, where):
    """input_addr_q without reset (mutant 10)"""
    return lose_reset(text, "input_addr_q", "'0", "fill_addr", FILL_DATA_FLOP, where)


def fill_valid(text, where):
    """input_valid_q without reset, which must be caught"""
    return lose_reset(text, "input_valid_q", "1'b0", "fill_valid", FILL_DATA_FLOP, where)


# --------------------------------------------------------------------------
# SRAM cut
# --------------------------------------------------------------------------

def cut_sram(text, rtl, where):
    """Replace the SRAM by ports named macro_<pin> on the unit."""
    instance = re.search(r"\n  sds_sram_512x64 u_sram \((.*?)\n  \);\n", text, re.S)
    if not instance:
        fail("%s: no sds_sram_512x64 u_sram instance" % where)
    wrapper = read(os.path.join(rtl, "sds_sram_512x64.sv"))
    pins = {name: (direction, kind) for direction, kind, name in header_ports(wrapper, "sds_sram_512x64.sv")}

    ports = []
    assigns = []
    for line in instance.group(1).strip().splitlines():
        connection = CONNECTION.fullmatch(line)
        if not connection:
            fail("%s: unparsed SRAM connection %r" % (where, line))
        pin, net = connection.groups()
        if pin not in pins:
            fail("%s: SRAM pin %s is not on the wrapper" % (where, pin))
        direction, kind = pins.pop(pin)
        if pin == "clk":
            if net != CLOCK:
                fail("%s: SRAM clock is %s, not %s" % (where, net, CLOCK))
            continue
        if direction == "input":
            ports.append("  output %s macro_%s" % (kind, pin))
            assigns.append("  assign macro_%s = %s;" % (pin, net))
        else:
            ports.append("  input  %s macro_%s" % (kind, pin))
            assigns.append("  assign %s = macro_%s;" % (net, pin))
    if pins:
        fail("%s: SRAM pins left unconnected: %s" % (where, ", ".join(sorted(pins))))

    cut = "\n  // SRAM cut out: its pins are ports of the copy\n" + "\n".join(assigns) + "\n"
    text = text[:instance.start()] + cut + text[instance.end():]
    header = HEADER.search(text)
    ports_text = header.group(2) + ",\n\n  // SRAM pins\n" + ",\n".join(ports)
    return text[:header.start(2)] + ports_text + text[header.end(2):]


# --------------------------------------------------------------------------
# Units and cases
# --------------------------------------------------------------------------

# Each output that a consumer reads only under a qualifier: the qualifier
# in terms of the original copy's outputs, the consumer's file, the text of
# its only reading line, and the port's name with the number of times the
# file names it.
UNITS = {
    "sds_bank": {
        "cut_sram": True,
        "unreset": ["wdata_q", "read_data"],
        "qualified": {
            "read_data": ("original_read_tag.valid", "sds_xbar.sv",
                          "(select[l][b] ? read_data[b] : '0)", ("read_data", 2)),
        },
    },
    "sds_fill": {
        "cut_sram": False,
        "unreset": ["input_data_q", "write_data"],
        "qualified": {
            "write_row": ("|original_write_enable", "sds_bank.sv",
                          "write_enable ? write_row : grant_row", ("write_row", 2)),
            "write_next_bank": ("original_write_next", "sds_sched.sv",
                                "(write_next & (write_next_bank == lane_bank_q[l]))", ("write_next_bank", 2)),
        },
    },
}

# Case: unit, mutation, reset environment, outputs compared under their
# qualifiers. The last three cases must fail.
CASES = {
    "bank_valid":              ("sds_bank", bank_valid, "core_reset_sync", True),
    "fill_address":            ("sds_fill", fill_address, "core_reset_sync", True),
    "bank_valid_free_release": ("sds_bank", bank_valid, "core_reset_free", True),
    "fill_valid":              ("sds_fill", fill_valid, "core_reset_sync", True),
    "bank_valid_unqualified":  ("sds_bank", bank_valid, "core_reset_sync", False),
}


# --------------------------------------------------------------------------
# Miter
# --------------------------------------------------------------------------

def miter(unit, settings, ports, reset_module, qualify, rtl, mutation):
    names = [name for _, _, name in ports]
    for name in (CLOCK, RESET, SCAN_ENABLE):
        if name not in names:
            fail("%s: no %s port" % (unit, name))
    inputs = [(kind, name) for direction, kind, name in ports
              if direction == "input" and name not in (CLOCK, RESET, SCAN_ENABLE)]
    outputs = [(kind, name) for direction, kind, name in ports if direction == "output"]
    for name in settings["qualified"]:
        if name not in [output for _, output in outputs]:
            fail("%s: qualified output %s is not a port" % (unit, name))

    width = max(len(kind) for kind, _ in inputs + outputs)
    lines = []
    add = lines.append

    add("// " + "=" * 74)
    add("// %s_miter.sv : %s against its mutant" % (unit, unit))
    add("// " + "=" * 74)
    add("")
    add("// Mutant: %s" % mutation.__doc__)
    add("// Functional mode only: test_se is held low and %s gives the" % reset_module)
    add("// reset environment. Test mode bypasses the synchronizer in sds_clkrst.")
    add("")
    add("module %s_miter" % unit)
    add("  import sds_pkg::*;")
    add("(")
    add("  input  logic %s," % CLOCK)
    add("  input  logic %s," % RESET)
    add(",\n".join("  input  %-*s %s_any" % (width, kind, name) for kind, name in inputs))
    add(");")
    add("")

    add("  // " + "-" * 74)
    add("  // Environment")
    add("  // " + "-" * 74)
    add("")
    add("  logic first_step;")
    add("")
    add("  %s u_environment (" % reset_module)
    add("    .clk   (%s)," % CLOCK)
    add("    .rst_n (%s)," % RESET)
    add("    .first (first_step)")
    add("  );")
    add("")
    for kind, name in inputs:
        add("  %-*s %s;" % (width, kind, name))
    add("")
    add("  // The inputs come from registers of other units, which change just after")
    add("  // a rising clock edge, or at any time in reset, since they are reset")
    add("  // asynchronously.")
    if settings["cut_sram"]:
        add("  // The SRAM read data is an input like the others, so both copies read")
        add("  // the same data.")
    add("  always_ff @(posedge %s or negedge %s) begin" % (CLOCK, RESET))
    add("    if (!%s) begin" % RESET)
    for kind, name in inputs:
        add("      %s <= %s_any;" % (name, name))
    add("    end else begin")
    for kind, name in inputs:
        add("      %s <= %s_any;" % (name, name))
    add("    end")
    add("  end")
    add("")

    add("  // " + "-" * 74)
    add("  // Copies")
    add("  // " + "-" * 74)
    add("")
    for copy in ("original", "mutant"):
        for kind, name in outputs:
            add("  %-*s %s_%s;" % (width, kind, copy, name))
        add("")
    name_width = max(len(name) for name in names)
    for copy in ("original", "mutant"):
        connections = []
        for direction, kind, name in ports:
            if name == SCAN_ENABLE:
                net = "1'b0"
            elif direction == "output":
                net = "%s_%s" % (copy, name)
            else:
                net = name
            connections.append("    .%-*s (%s)" % (name_width, name, net))
        add("  %s_%s %s (" % (unit, copy, copy))
        add(",\n".join(connections))
        add("  );")
        add("")

    add("  // " + "-" * 74)
    add("  // Checks")
    add("  // " + "-" * 74)
    add("")
    add("  // Registers without reset power up alike in both copies")
    add("  always_comb begin")
    add("    if (first_step) begin")
    for register in settings["unreset"]:
        add("      assume (original.%s == mutant.%s);" % (register, register))
    add("    end")
    add("  end")
    add("")
    add("  always_comb begin")
    for kind, name in outputs:
        check = "a_%s : assert (original_%s == mutant_%s);" % (name, name, name)
        if name in settings["qualified"]:
            qualifier, path, text, count = settings["qualified"][name]
            reader = rtl_line(rtl, path, text, count)
        if name in settings["qualified"] and qualify:
            add("    // %s reads %s only at line %s, under this qualifier" % (path, name, reader))
            add("    if (%s) begin" % qualifier)
            add("      " + check)
            add("    end")
        else:
            add("    " + check)
    add("  end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n"


def copy_unit(unit, suffix, text):
    return replace_once(text, "\nmodule %s\n" % unit, "\nmodule %s_%s\n" % (unit, suffix), unit)


def main():
    parser = argparse.ArgumentParser(description="Write original, mutant and miter of each case.")
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--out", default="build/formal/src", help="folder for the generated sources")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "sg13g2_slgcp_1.sv"), "w") as handle:
        handle.write(CELL_MODEL)

    for case, (unit, mutation, reset_module, qualify) in CASES.items():
        settings = UNITS[unit]
        source = read(os.path.join(options.rtl, unit + ".sv"))
        where = "%s.sv (%s)" % (unit, case)
        if settings["cut_sram"]:
            source = cut_sram(source, options.rtl, where)
        original = copy_unit(unit, "original", source)
        mutant = copy_unit(unit, "mutant", mutation(source, where))
        ports = header_ports(original, where)
        if header_ports(mutant, where) != ports:
            fail("%s: the mutation changed the ports" % where)

        folder = os.path.join(options.out, case)
        os.makedirs(folder, exist_ok=True)
        files = {
            unit + "_original.sv": original,
            unit + "_mutant.sv": mutant,
            unit + "_miter.sv": miter(unit, settings, ports, reset_module, qualify, options.rtl, mutation),
        }
        for name, text in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        print("make_miters: %s: %s" % (case, mutation.__doc__))


if __name__ == "__main__":
    main()
