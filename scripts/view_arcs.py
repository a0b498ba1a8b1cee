#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
LOAD_UNITS = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.DOTALL)

parser = argparse.ArgumentParser(description="Read setup, hold and clock-to-output figures from a Liberty view.")
parser.add_argument("--lib", required=True)
parser.add_argument("--cell")
parser.add_argument("--input", action="append", default=[], metavar="PORT:CLOCK")
parser.add_argument("--output", action="append", default=[], metavar="PORT:CLOCK")
loads = parser.add_mutually_exclusive_group()
loads.add_argument("--load", type=float, help="total output net capacitance in fF")
loads.add_argument("--port-load", type=float, help="load outside the block in fF, to which the pin's own is added")
args = parser.parse_args()
if args.output and args.load is None and args.port_load is None:
    parser.error("--output needs --load or --port-load")
path = Path(args.lib)
faults = []


class Fault(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.lines = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def read_text(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("ascii", "replace")


# tokens with their line numbers
def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Fault(f"{path.name} line {line}: cannot read {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word[0].isspace() or word.startswith("/*") or word.startswith("//") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()
    yield None, line


# groups, simple attributes (name : value ;) and complex attributes (name (list) ;)
def parse(text):
    stream = tokens(text)
    root = Group("file", [], 1)
    stack = [root]
    word, line = next(stream)
    while word is not None:
        if word == "}":
            if len(stack) == 1:
                raise Fault(f"{path.name} line {line}: a closing brace without a group")
            stack.pop()
            word, line = next(stream)
            if word == ";":
                word, line = next(stream)
            continue
        name, start = word, line
        word, line = next(stream)
        if word == ":":
            value, line = next(stream)
            if value is None or value in "(){}:;,":
                raise Fault(f"{path.name} line {start}: {name} has no value")
            word, line = next(stream)
            if word == ";":
                word, line = next(stream)
            stack[-1].attributes[name] = unquote(value)
            stack[-1].lines[name] = start
            continue
        if word != "(":
            raise Fault(f"{path.name} line {start}: {name} is neither an attribute nor a group")
        values = []
        word, line = next(stream)
        while word != ")":
            if word is None or word in "{};":
                raise Fault(f"{path.name} line {start}: the list of {name} is not closed")
            if word != ",":
                values.append(unquote(word))
            word, line = next(stream)
        word, line = next(stream)
        if word == "{":
            group = Group(name, values, start)
            stack[-1].groups.append(group)
            stack.append(group)
            word, line = next(stream)
        else:
            stack[-1].attributes[name] = values
            stack[-1].lines[name] = start
            if word == ";":
                word, line = next(stream)
    if len(stack) > 1:
        raise Fault(f"{path.name}: the group {stack[-1].kind} of line {stack[-1].line} is not closed")
    return root


def numbers(group, name, text):
    try:
        return [float(field) for part in text for field in part.split(",") if field.strip()]
    except ValueError:
        raise Fault(f"{path.name} line {group.lines.get(name, group.line)}: the {name} of {group.kind} "
                    f"are not numbers") from None


# linear along each index in turn, extrapolated past either end
def interpolate(axes, values, point):
    if not axes:
        return values[0]
    index, rest = axes[0], axes[1:]
    stride = len(values) // len(index)
    rows = [interpolate(rest, values[i * stride:(i + 1) * stride], point[1:]) for i in range(len(index))]
    if len(index) == 1:
        return rows[0]
    lower = 0
    while lower < len(index) - 2 and point[0] > index[lower + 1]:
        lower += 1
    span = index[lower + 1] - index[lower]
    return rows[lower] + (rows[lower + 1] - rows[lower]) * (point[0] - index[lower]) / span


def lookup(table, templates, point, where):
    name = table.names[0] if table.names else ""
    if name == "scalar":
        template = Group("lu_table_template", [name], table.line)
    elif name in templates:
        template = templates[name]
    else:
        raise Fault(f"{where}: {table.kind} uses a template {name!r} that the library does not define")
    variables = [template.attributes[f"variable_{number}"] for number in range(1, 4)
                 if f"variable_{number}" in template.attributes]
    indices = {}
    for key in ["index_1", "index_2", "index_3"]:
        if key in table.attributes:
            indices[key] = numbers(table, key, table.attributes[key])
        elif key in template.attributes:
            indices[key] = numbers(template, key, template.attributes[key])
    axes = []
    coordinates = []
    for number, variable in enumerate(variables, 1):
        if variable not in point:
            raise Fault(f"{where}: {table.kind} varies with {variable}, which is not read here")
        if f"index_{number}" not in indices:
            raise Fault(f"{where}: {table.kind} has no index_{number}")
        axes.append(indices[f"index_{number}"])
        coordinates.append(point[variable])
    if "values" not in table.attributes:
        raise Fault(f"{where}: {table.kind} has no values")
    values = numbers(table, "values", table.attributes["values"])
    size = 1
    for axis in axes:
        size *= len(axis)
    if len(values) != size:
        raise Fault(f"{path.name} line {table.lines['values']}: {where} {table.kind} has {len(values)} values "
                    f"for a {'x'.join(str(len(axis)) for axis in axes) or 'scalar'} table")
    for axis, coordinate, variable in zip(axes, coordinates, variables):
        if len(axis) > 1 and not axis[0] <= coordinate <= axis[-1]:
            print(f"note {where}: {table.kind} extrapolated to {variable} {coordinate:g}, "
                  f"outside {axis[0]:g} to {axis[-1]:g}", file=sys.stderr)
    return interpolate(axes, values, coordinates)


def arcs(pin, clock, timing_type):
    return [timing for timing in pin.children("timing")
            if timing.attributes.get("timing_type") == timing_type
            and clock in str(timing.attributes.get("related_pin", "")).split()]


def table(timing, kind, where):
    found = timing.children(kind)
    if len(found) != 1:
        raise Fault(f"{where}: the {timing.attributes['timing_type']} arc of line {timing.line} has "
                    f"{'no' if not found else len(found)} {kind} table{'s' if found else ''}")
    return found[0]


def request(text, option):
    port, separator, clock = text.rpartition(":")
    if not separator or not port or not clock:
        raise SystemExit(f"FAIL {option} {text} is not PORT:CLOCK")
    return port, clock


# library, units and templates
try:
    root = parse(read_text(path))
except OSError as error:
    print(f"FAIL cannot read {path}: {error.strerror}")
    sys.exit(1)
except Fault as error:
    print(f"FAIL {error}")
    sys.exit(1)

libraries = root.children("library")
if len(libraries) != 1:
    print(f"FAIL {path.name} holds {len(libraries)} library groups, not one")
    sys.exit(1)
library = libraries[0]

match = re.fullmatch(r"\s*([\d.]+)\s*([a-z]+)\s*", str(library.attributes.get("time_unit", "")).lower())
if not match or match.group(2) not in TIME_UNITS:
    print(f"FAIL {path.name} gives no time_unit that is read here")
    sys.exit(1)
time_scale = float(match.group(1)) * TIME_UNITS[match.group(2)]

unit = library.attributes.get("capacitive_load_unit")
if not isinstance(unit, list) or len(unit) != 2 or unit[1].lower() not in LOAD_UNITS:
    print(f"FAIL {path.name} gives no capacitive_load_unit that is read here")
    sys.exit(1)
load_scale = float(unit[0]) * LOAD_UNITS[unit[1].lower()]

templates = {template.names[0]: template for template in library.children("lu_table_template") if template.names}

cells = [cell for cell in library.children("cell") if not args.cell or cell.names == [args.cell]]
if len(cells) != 1:
    print(f"FAIL {path.name} holds {len(cells)} cells{' named ' + args.cell if args.cell else ''}, not one")
    sys.exit(1)
cell = cells[0]

pins = {}
for pin in cell.children("pin") + [member for bus in cell.children("bus") for member in bus.children("pin")]:
    for name in pin.names:
        pins[name] = pin


def port(name, direction):
    if name not in pins:
        raise Fault(f"{path.name}: cell {cell.names[0]} has no pin {name}")
    pin = pins[name]
    if pin.attributes.get("direction") != direction:
        raise Fault(f"{path.name}: pin {name} is {pin.attributes.get('direction', 'without a direction')}, "
                    f"not {direction}")
    return pin


# setup and hold checks at a clock and data transition of 0
for text in args.input:
    name, clock = request(text, "--input")
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    try:
        pin = port(name, "input")
    except Fault as error:
        fail(error)
        continue
    for check, timing_type in [("setup", "setup_rising"), ("hold", "hold_rising")]:
        where = f"{name} {check} {clock}"
        try:
            found = arcs(pin, clock, timing_type)
            if len(found) != 1:
                raise Fault(f"{where}: pin {name} has {len(found) or 'no'} {timing_type} arc"
                            f"{'s' if found else ''} related to {clock}")
            rise = lookup(table(found[0], "rise_constraint", where), templates, point, where)
            fall = lookup(table(found[0], "fall_constraint", where), templates, point, where)
            print(f"{name} {check} {clock} {max(rise, fall) * time_scale:.1f}")
        except Fault as error:
            fail(error)

# clock to output at a clock transition of 0 and the given load
# The view writer keeps the early arc in a second rising_edge group marked with an sdf_cond, so the late figure
# comes from the unmarked group and the early one from the marked group when there is one.
for text in args.output:
    name, clock = request(text, "--output")
    try:
        pin = port(name, "output")
        load = args.load / load_scale if args.load is not None else 0.0
        if args.port_load is not None:
            if "capacitance" not in pin.attributes:
                raise Fault(f"{path.name}: pin {name} gives no capacitance to add to the port load")
            load = args.port_load / load_scale + numbers(pin, "capacitance", [pin.attributes["capacitance"]])[0]
            print(f"note {name}: total load {load * load_scale:.4g} fF", file=sys.stderr)
        point = {"input_net_transition": 0.0, "related_pin_transition": 0.0, "total_output_net_capacitance": load}
        found = arcs(pin, clock, "rising_edge")
        late = [timing for timing in found if "sdf_cond" not in timing.attributes]
        early = [timing for timing in found if "sdf_cond" in timing.attributes] or late
        if not found:
            raise Fault(f"{name} clock_to_output {clock}: pin {name} has no rising_edge arc related to {clock}")
        if len(late) != 1 or len(early) != 1:
            raise Fault(f"{name} clock_to_output {clock}: pin {name} has {len(late) or 'no'} late and "
                        f"{len(early) or 'no'} early rising_edge arcs related to {clock}, not one of each")
    except Fault as error:
        fail(error)
        continue
    for figure, timing, choose in [("clock_to_output_late", late[0], max),
                                   ("clock_to_output_early", early[0], min)]:
        where = f"{name} {figure} {clock}"
        try:
            rise = lookup(table(timing, "cell_rise", where), templates, point, where)
            fall = lookup(table(timing, "cell_fall", where), templates, point, where)
            print(f"{name} {figure} {clock} {choose(rise, fall) * time_scale:.1f}")
        except Fault as error:
            fail(error)

if faults:
    print(f"view_arcs: {len(faults)} faults in {path.name}")
    sys.exit(1)
