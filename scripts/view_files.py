# ==========================================================================
# view_files.py : readers for LEF, DEF, Liberty, Verilog and SDC views
# ==========================================================================

import fnmatch
import re
from pathlib import Path


class ViewError(Exception):
    pass


def bus_name(name):
    """fill_addr[3] gives ('fill_addr', 3), clk_core gives ('clk_core', None)."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# ==========================================================================
# LEF
# ==========================================================================

def read_lef(path):
    """The first macro: {'name', 'size': (w, h), 'origin', 'pins': {name: {'direction', 'use', 'shapes'}},
    'obstructions': [(layer, x1, y1, x2, y2)]}."""
    macro = None
    pin = None
    layer = None
    in_port = False
    in_obstruction = False
    for raw in Path(path).read_text().splitlines():
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}, "class": None,
                         "obstructions": []}
            continue
        if in_obstruction:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                macro["obstructions"].append((layer, *(float(word) for word in words[1:5])))
            elif keyword == "END":
                in_obstruction = False
            continue
        if pin is None:
            if keyword == "OBS":
                in_obstruction = True
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                break
            continue
        if in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [float(word) for word in words[1:5]]
                pin["shapes"].append((layer, *values))
            elif keyword == "END":
                in_port = False
            continue
        if keyword == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif keyword == "USE":
            pin["use"] = words[1].upper()
        elif keyword == "PORT":
            in_port = True
        elif keyword == "END":
            pin = None
    if macro is None:
        raise ViewError(f"{path}: no MACRO")
    if macro["size"] is None:
        raise ViewError(f"{path}: macro {macro['name']} has no SIZE")
    return macro


def lef_signal_bits(macro):
    return {name: pin["direction"] for name, pin in macro["pins"].items()
            if pin["use"] not in ("POWER", "GROUND")}


# ==========================================================================
# DEF
# ==========================================================================

def read_def(path):
    """{'units', 'die': (x1, y1, x2, y2) in um, 'pins': {name: {'direction', 'use', 'layer', 'box'}},
    'blockages': [(kind, soft, box)]}."""
    units = None
    die = None
    pins = {}
    text = Path(path).read_text()
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if match:
        units = int(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if match:
        points = [tuple(int(value) for value in point)
                  for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        die = (min(xs), min(ys), max(xs), max(ys))
    if units is None or die is None:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    die = tuple(value / units for value in die)

    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if len(words) > 1 and match:
            box = tuple(int(value) / units for value in match.groups())
            blockages.append((words[1], "SOFT" in words, box))

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ViewError(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"direction": None, "use": "SIGNAL", "layer": None, "box": None}
        for position, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[position + 1].lower()
            elif word == "USE":
                pin["use"] = words[position + 1].upper()
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if layer and placed:
            x1, y1, x2, y2 = (int(layer.group(index)) for index in range(2, 6))
            x, y = int(placed.group(1)), int(placed.group(2))
            box = _orient((x1, y1, x2, y2), placed.group(3))
            pin["layer"] = layer.group(1)
            pin["box"] = tuple(value / units for value in (x + box[0], y + box[1], x + box[2], y + box[3]))
        pins[words[1]] = pin
    return {"units": units, "die": die, "pins": pins, "blockages": blockages}


def _orient(box, orientation):
    x1, y1, x2, y2 = box
    corners = {
        "N": [(x1, y1), (x2, y2)],
        "S": [(-x1, -y1), (-x2, -y2)],
        "E": [(-y1, x1), (-y2, x2)],
        "W": [(y1, -x1), (y2, -x2)],
        "FN": [(-x1, y1), (-x2, y2)],
        "FS": [(x1, -y1), (x2, -y2)],
        "FE": [(y1, x1), (y2, x2)],
        "FW": [(-y1, -x1), (-y2, -x2)],
    }.get(orientation)
    if corners is None:
        raise ViewError(f"unknown DEF orientation {orientation}")
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


# ==========================================================================
# Liberty
# ==========================================================================

class Group:
    def __init__(self, kind, names, parent):
        self.kind = kind
        self.names = names
        self.parent = parent
        self.attributes = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.names[0] if self.names else ""

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


_LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|//[^\n]*|\\\n|("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)', re.S)


def read_liberty(path):
    """The library group of a Liberty file."""
    tokens = [token for token in _LIBERTY_TOKEN.findall(Path(path).read_text()) if token]
    root = Group("file", [], None)
    group = root
    at = 0

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    while at < len(tokens):
        word = tokens[at]
        at += 1
        if word == ";":
            continue
        if word == "}":
            if group.parent is None:
                raise ViewError(f"{path}: unbalanced braces")
            group = group.parent
            continue
        if at >= len(tokens):
            raise ViewError(f"{path}: ends inside a statement")
        if tokens[at] == ":":
            group.attributes[word] = value(tokens[at + 1])
            at += 2
            continue
        if tokens[at] != "(":
            raise ViewError(f"{path}: cannot read near '{word} {tokens[at]}'")
        at += 1
        arguments = []
        while tokens[at] != ")":
            if tokens[at] != ",":
                arguments.append(value(tokens[at]))
            at += 1
        at += 1
        if at < len(tokens) and tokens[at] == "{":
            at += 1
            child = Group(word, arguments, group)
            group.groups.append(child)
            group = child
        else:
            group.complex.setdefault(word, []).append(arguments)
    if group is not root:
        raise ViewError(f"{path}: unbalanced braces")
    libraries = root.all("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_cell(library, name):
    cells = [cell for cell in library.all("cell") if cell.name == name]
    if len(cells) != 1:
        raise ViewError(f"library {library.name} has {len(cells)} cells named {name}")
    return cells[0]


def liberty_pins(library, cell):
    """{bit name: (direction, pin group)} of a cell, with buses split into bits."""
    widths = {}
    for kind in library.all("type"):
        first = int(kind.attributes.get("bit_from", 0))
        last = int(kind.attributes.get("bit_to", 0))
        widths[kind.name] = (first, last)
    bits = {}
    for pin in cell.all("pin"):
        for name in pin.names:
            bits[name] = (pin.attributes.get("direction"), pin)
    for bus in cell.all("bus"):
        kind = bus.attributes.get("bus_type")
        if kind not in widths:
            raise ViewError(f"bus {bus.name} has an unknown bus_type {kind}")
        first, last = widths[kind]
        direction = bus.attributes.get("direction")
        members = {}
        for pin in bus.all("pin"):
            for name in pin.names:
                members[name] = pin
        for index in range(min(first, last), max(first, last) + 1):
            name = f"{bus.name}[{index}]"
            pin = members.get(name) or members.get(str(index))
            bits[name] = (pin.attributes.get("direction", direction) if pin else direction, pin)
    return bits


def table_values(group):
    """Every number of a timing table group."""
    numbers = []
    for row in group.complex.get("values", []):
        for item in row:
            numbers.extend(float(word) for word in re.split(r"[\s,]+", item.strip()) if word)
    return numbers


# ==========================================================================
# Verilog netlist
# ==========================================================================

def read_verilog_ports(path, module):
    """{port: (direction, width)} of one module of a structural netlist."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {module}")
    body = match.group(1)
    header = re.match(r"\s*\((.*?)\)\s*;", body, re.S)
    if not header:
        raise ViewError(f"{path}: module {module} has no port list")
    listed = [name.strip().lstrip("\\") for name in header.group(1).split(",") if name.strip()]
    ports = {}
    for statement in body[header.end():].split(";"):
        words = statement.split(None, 1)
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        declaration = words[1].strip() if len(words) > 1 else ""
        width = 1
        range_match = re.match(r"(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", declaration, re.S)
        if range_match:
            width = abs(int(range_match.group(1)) - int(range_match.group(2))) + 1
            if min(int(range_match.group(1)), int(range_match.group(2))) != 0:
                raise ViewError(f"{path}: bus {range_match.group(3)} does not start at bit 0")
            declaration = range_match.group(3)
        for name in declaration.split(","):
            name = name.strip().lstrip("\\")
            if name:
                ports[name] = (words[0], width)
    missing = [name for name in listed if name not in ports]
    if missing:
        raise ViewError(f"{path}: ports without a declaration: {', '.join(missing[:5])}")
    return ports


# ==========================================================================
# SDC
# ==========================================================================

class Objects:
    """A collection from get_ports and the like: kind and name patterns."""

    def __init__(self, kind, patterns):
        self.kind = kind
        self.patterns = list(patterns)

    def __repr__(self):
        return f"{self.kind}({' '.join(self.patterns)})"


class Command:
    def __init__(self, name, words, comment, line):
        self.name = name
        self.words = words
        self.comment = comment
        self.line = line
        self.options = {}
        self.arguments = []

    def option(self, name, default=None):
        return self.options.get(name, default)

    def objects(self):
        """Every collection among the arguments and option values."""
        found = [word for word in self.arguments if isinstance(word, Objects)]
        found += [value for value in self.options.values() if isinstance(value, Objects)]
        return found


# Options of each command that take a value; the rest are flags.
_SDC_OPTIONS = {
    "create_clock": {"-name", "-period", "-waveform"},
    "create_generated_clock": {"-name", "-source", "-master_clock", "-divide_by", "-multiply_by", "-edges",
                               "-edge_shift"},
    "set_clock_uncertainty": {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
    "set_disable_timing": {"-from", "-to"},
    "set_case_analysis": set(),
    "set_timing_derate": set(),
    "set_max_fanout": set(),
    "set_max_transition": set(),
    "set_driving_cell": {"-lib_cell", "-pin", "-library", "-from_pin", "-input_transition_rise",
                         "-input_transition_fall"},
    "set_load": set(),
    "set_input_delay": {"-clock", "-reference_pin"},
    "set_output_delay": {"-clock", "-reference_pin"},
    "set_max_delay": {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
    "set_min_delay": {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
    "set_false_path": {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
    "set_multicycle_path": {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
    "set_clock_groups": {"-name", "-group"},
    "set_propagated_clock": set(),
}

_SDC_COLLECTIONS = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_clocks": "clock",
                    "get_nets": "net"}


class SdcReader:
    """Reads the Tcl subset of an SDC file: set, $variables, {*}, [get_*] and the commands above.

    Anything else is an error, so that no line passes unread.
    """

    def __init__(self, path, helpers=()):
        self.path = Path(path)
        self.helpers = tuple(helpers)
        self.variables = {}
        self.commands = []
        self.sources = []

    def read(self):
        for text, comment, line in _tcl_commands(self.path.read_text(), self.path):
            words = _tcl_words(text, self.path, line)
            if words:
                self._run(words, comment, line, top=True)
        return self

    def _value(self, word, line):
        kind, text = word
        if kind == "braced":
            return [text]
        if kind == "expand":
            inner = self._value(text, line)[0]
            return list(inner) if isinstance(inner, list) else _tcl_list(inner, self.path, line)
        return [self._substitute(text, line)]

    def _substitute(self, text, line):
        whole = re.fullmatch(r"\$\{?(\w+)\}?", text)
        if whole:
            return self._variable(whole.group(1), line)
        bracket = re.fullmatch(r"\[(.*)\]", text, re.S)
        if bracket and _balanced(bracket.group(1)):
            return self._run(_tcl_words(bracket.group(1), self.path, line), "", line, top=False)
        if "[" in text and not re.fullmatch(r"[\w*?./]*(\[[\w*?]*\])?[\w*?./]*", text):
            raise ViewError(f"{self.path}:{line}: cannot read the substitution in {text}")

        def variable(match):
            value = self._variable(match.group(1), line)
            if not isinstance(value, str):
                raise ViewError(f"{self.path}:{line}: ${match.group(1)} is not a string")
            return value
        return re.sub(r"\$\{?(\w+)\}?", variable, text)

    def _variable(self, name, line):
        if name not in self.variables:
            raise ViewError(f"{self.path}:{line}: ${name} is not set")
        return self.variables[name]

    def _run(self, words, comment, line, top):
        name = words[0][1] if words[0][0] != "expand" else None
        values = []
        for word in words[1:]:
            values.extend(self._value(word, line))
        if name == "source":
            if len(values) != 1 or not str(values[0]).endswith(self.helpers or ("\0",)):
                raise ViewError(f"{self.path}:{line}: sources {values}, which is not a known helper")
            self.sources.append(values[0])
            return ""
        if name == "set":
            if len(values) != 2:
                raise ViewError(f"{self.path}:{line}: set needs a name and a value")
            self.variables[values[0]] = values[1]
            return values[1]
        if name in _SDC_COLLECTIONS:
            patterns = []
            for value in values:
                if isinstance(value, str) and value.startswith("-"):
                    raise ViewError(f"{self.path}:{line}: {name} {value} is not read")
                patterns.extend(_tcl_list(value, self.path, line) if isinstance(value, str) else value)
            return Objects(_SDC_COLLECTIONS[name], patterns)
        if name == "all_clocks":
            return Objects("clock", ["*"])
        if name in ("all_inputs", "all_outputs"):
            return Objects(name, ["*"])
        if name == "current_design":
            return Objects("design", ["*"])
        if name == "at_mean_arrival":
            if len(values) != 1:
                raise ViewError(f"{self.path}:{line}: at_mean_arrival needs one clock")
            return ["-clock", values[0], "-reference_pin", Objects("mean_arrival", [values[0]])]
        if name not in _SDC_OPTIONS:
            raise ViewError(f"{self.path}:{line}: command {name} is not read")
        command = Command(name, values, comment, line)
        takes = _SDC_OPTIONS[name]
        at = 0
        while at < len(values):
            value = values[at]
            if isinstance(value, str) and value.startswith("-") and not re.fullmatch(r"-?[\d.]+(e-?\d+)?", value):
                if value in takes:
                    if at + 1 >= len(values):
                        raise ViewError(f"{self.path}:{line}: {name} {value} has no value")
                    command.options[value] = values[at + 1]
                    at += 2
                else:
                    command.options[value] = True
                    at += 1
            else:
                command.arguments.append(value)
                at += 1
        if top:
            self.commands.append(command)
        return command


def _balanced(text):
    depth = 0
    for character in text:
        depth += {"[": 1, "]": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


def _tcl_commands(text, path):
    """(command text, reason, line number) for each command of a script.

    The reason is the comment above the command, or that of the command before
    it when no blank line stands between them.
    """
    commands = []
    comment = []
    inherited = []
    current = ""
    start = None
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if not current:
            if not stripped:
                comment = []
                inherited = []
                continue
            if stripped.startswith("#"):
                words = stripped.lstrip("#").strip()
                comment = [] if _is_rule(words) else comment + [words]
                continue
            start = number
        current += line + "\n"
        depth = 0
        for character in current:
            depth += {"{": 1, "[": 1, "}": -1, "]": -1}.get(character, 0)
        if depth < 0:
            raise ViewError(f"{path}:{number}: unbalanced brackets")
        if depth or current.rstrip().endswith("\\"):
            continue
        reason = comment or inherited
        for part in _split_semicolons(re.sub(r"\\\n", " ", current)):
            if part.strip():
                commands.append((part.strip(), reason, start))
        inherited = reason
        comment = []
        current = ""
    if current:
        raise ViewError(f"{path}: ends inside a command")
    return commands


def _is_rule(line):
    return bool(re.fullmatch(r"=+|-+", line))


def _split_semicolons(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        if character == ";" and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def _tcl_words(text, path, line):
    """Words of one command as (kind, text): braced, bare or expand."""
    words = []
    at = 0
    text = text.strip()
    while at < len(text):
        if text[at].isspace():
            at += 1
            continue
        expand = text.startswith("{*}", at)
        if expand:
            at += 3
        if text[at] == "{":
            depth = 0
            for end in range(at, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ViewError(f"{path}:{line}: unbalanced braces")
            word = ("braced", text[at + 1:end])
            at = end + 1
        elif text[at] == '"':
            end = text.index('"', at + 1)
            word = ("bare", text[at + 1:end])
            at = end + 1
        else:
            depth = 0
            end = at
            while end < len(text) and (depth or not text[end].isspace()):
                depth += {"[": 1, "]": -1}.get(text[end], 0)
                end += 1
            word = ("bare", text[at:end])
            at = end
        words.append(("expand", word) if expand else word)
    return words


def _tcl_list(value, path, line):
    if not isinstance(value, str):
        raise ViewError(f"{path}:{line}: {value} is not a list")
    return [text for kind, text in _tcl_words(value, path, line)]


def match_ports(patterns, names):
    """Names matched by SDC patterns, in which brackets stand for themselves."""
    found = []
    for pattern in patterns:
        escaped = pattern.replace("[", "\0").replace("]", "[]]").replace("\0", "[[]")
        found.append((pattern, [name for name in names if fnmatch.fnmatchcase(name, escaped)]))
    return found
