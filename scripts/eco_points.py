#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry a signal of the RTL which synthesis left without a name."""

import argparse
import gzip
import random
import re
import sys

PATTERNS = 4096
SB_ENTRIES = 40
TAG_BITS = 26
FRAMES = 16
LINES = 64
HELD = {"u_store_buffer.head_full": 1, "u_promotion.pm_promoting": 0}


def fail(message):
    print(f"POINTS FAIL: {message}")
    sys.exit(1)


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = None
            pin = None
            for line in library:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    return eval(f"lambda v, mask: ({expression}) & mask")


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = re.search(r"^module\s+\w+\s*\(.*?\);(.*)^endmodule", text, re.S | re.M).group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            pins[pin] = net.strip().lstrip("\\")
        cells.append((master, name.lstrip("\\"), pins))
    return ports, cells


def register_name(instance):
    return instance.split("$")[0]


class Patterns:
    """Register values for every pattern, with the store decision's lookup made to hit a frame in most of them."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.values = {}
        self.words = {}

    def bits(self, name):
        if name not in self.values:
            self.values[name] = [self.random.getrandbits(1) for _ in range(PATTERNS)]
        return self.values[name]

    def hot_lookup(self):
        for pattern in range(PATTERNS):
            if pattern % 4 == 0:
                continue
            frame = self.random.randrange(FRAMES)
            for bit in range(2):
                self.bits(f"u_store_buffer.head_addr[{6 + bit}]")[pattern] = (frame >> (2 + bit)) & 1
            for bit in range(TAG_BITS):
                value = self.bits(f"u_store_buffer.head_addr[{8 + bit}]")[pattern]
                self.bits(f"u_hot_pages.frame_tag[{frame * TAG_BITS + bit}]")[pattern] = value
            self.bits(f"u_hot_pages.frame_valid[{frame}]")[pattern] = int(self.random.random() < 0.8)
            if self.random.random() < 0.5:
                for bit in range(4):
                    self.bits(f"u_promotion.frame[{bit}]")[pattern] = (frame >> bit) & 1

    def promoting_page(self):
        """In an eighth of the patterns the head store goes to the promoting page, which a full store to a clean
        line of a hot page reaches through the store buffer instead of its bank."""
        for pattern in range(PATTERNS):
            if pattern % 8 != 3:
                continue
            self.bits("u_promotion.pm_promoting")[pattern] = 1
            for bit in range(28):
                value = self.bits(f"u_store_buffer.head_addr[{6 + bit}]")[pattern]
                self.bits(f"u_promotion.pm_promo_page[{bit}]")[pattern] = value

    def store_hit(self):
        for pattern in range(PATTERNS):
            if pattern % 2 == 0:
                continue
            entry = self.random.randrange(SB_ENTRIES)
            self.bits(f"u_store_buffer.entry_valid[{entry}]")[pattern] = 1
            self.bits(f"u_store_buffer.entry_leaving[{entry}]")[pattern] = 0
            for bit in range(34):
                value = self.bits(f"u_store_buffer.head_addr[{bit}]")[pattern]
                self.bits(f"u_store_buffer.g_tag[{entry}].tag_q[{bit}]")[pattern] = value

    def word(self, name):
        if name not in self.words:
            if name in self.values:
                self.words[name] = int("".join(str(bit) for bit in reversed(self.values[name])), 2)
            else:
                self.words[name] = self.random.getrandbits(PATTERNS)
        return self.words[name]


def hp_sd_hot(patterns):
    """hp_sd_hot of the hot-page store, per pattern."""
    value = 0
    address = lambda bit, pattern: patterns.bits(f"u_store_buffer.head_addr[{bit}]")[pattern]
    for pattern in range(PATTERNS):
        set_index = address(6, pattern) | address(7, pattern) << 1
        index = sum(address(bit, pattern) << bit for bit in range(6))
        demote = patterns.bits("u_promotion.demote")[pattern]
        demoting_frame = sum(patterns.bits(f"u_promotion.frame[{bit}]")[pattern] << bit for bit in range(4))
        hot = 0
        for frame in range(FRAMES):
            if not patterns.bits(f"u_hot_pages.frame_valid[{frame}]")[pattern] or frame >> 2 != set_index:
                continue
            if any(patterns.bits(f"u_hot_pages.frame_tag[{frame * TAG_BITS + bit}]")[pattern] != address(8 + bit, pattern)
                   for bit in range(TAG_BITS)):
                continue
            dirty = patterns.bits(f"u_hot_pages.dirty[{frame * LINES + index}]")[pattern]
            demoting = demote and demoting_frame == frame
            hot |= int(not demoting or dirty)
        value |= hot << pattern
    return value


def simulate(ports, cells, functions, patterns):
    mask = (1 << PATTERNS) - 1
    values = {}
    for name, direction in ports.items():
        if direction == "input":
            values[name] = patterns.word(name)
    gates = []
    for master, name, pins in cells:
        if master.startswith("SDF") or master.startswith("DFF"):
            if "QN" in pins:
                values[pins["QN"]] = ~patterns.word(register_name(name)) & mask
            if "Q" in pins:
                values[pins["Q"]] = patterns.word(register_name(name))
        elif master.startswith("TIEHI"):
            values[pins.get("H", "")] = mask
        elif master.startswith("TIELO"):
            values[pins.get("L", "")] = 0
        elif master in functions and not master.startswith("ICG"):
            gates.append((master, name, pins))
    # every net that no gate drives reads a random value
    driven = set()
    compiled = {}
    values.pop("", None)
    for master, name, pins in gates:
        for pin in functions[master]:
            if pin in pins:
                driven.add(pins[pin])
    for master, name, pins in cells:
        for net in pins.values():
            if net not in values and net not in driven:
                values[net] = patterns.word(f"net {net}")

    # gates in order of their inputs
    waiting = {}
    ready = []
    for index, (master, name, pins) in enumerate(gates):
        outputs = set(functions[master])
        missing = {net for pin, net in pins.items() if pin not in outputs and net not in values}
        if missing:
            for net in missing:
                waiting.setdefault(net, []).append(index)
        else:
            ready.append(index)
        gates[index] = (master, name, pins, len(missing))
    remaining = [gate[3] for gate in gates]
    while ready:
        index = ready.pop()
        master, name, pins, _ = gates[index]
        for pin, text in functions[master].items():
            if pin not in pins:
                continue
            key = (master, pin)
            if key not in compiled:
                inputs = [input_pin for input_pin in pins if input_pin not in functions[master]]
                compiled[key] = compile_function(text, inputs)
            inputs = {input_pin: values[net] for input_pin, net in pins.items() if input_pin not in functions[master]}
            net = pins[pin]
            values[net] = compiled[key](inputs, mask)
            for follower in waiting.pop(net, []):
                remaining[follower] -= 1
                if remaining[follower] == 0:
                    ready.append(follower)
    unsettled = sum(1 for count in remaining if count)
    if unsettled:
        fail(f"{unsettled} gates lie on a combinational loop or read an unknown net")
    return values, {pins[pin]: name for master, name, pins, _ in gates for pin in functions[master] if pin in pins}


# The registers whose value a combinational cell's output can be read from stop a cone.
def is_register(master):
    return master.startswith(("SDF", "DFF", "ICG")) or not master.endswith(("_R", "_L", "_SL"))


def fan_out(register, cells, functions, ports):
    """The combinational fan-out of a register's inverted output: its nets, the loads of every net, and the outputs
    of every gate."""
    outputs_of = {}
    loads = {}
    source = None
    for master, name, pins in cells:
        if register_name(name) == register and "QN" in pins:
            source = pins["QN"]
        outputs = set(functions.get(master, {}))
        for pin, net in pins.items():
            if pin in outputs or (is_register(master) and pin in ("QN", "Q")):
                continue
            loads.setdefault(net, []).append((master, name, pin, pins))
        if not is_register(master):
            outputs_of[name] = [pins[pin] for pin in outputs if pin in pins]
    if source is None:
        fail(f"no register {register} with an inverted output")
    cone = {source}
    ends = set()
    waiting = [source]
    while waiting:
        net = waiting.pop()
        if net in ports:
            ends.add(net)
        for master, name, pin, pins in loads.get(net, []):
            if pin == "SI":
                continue
            if is_register(master):
                ends.add(net)
                continue
            for output in outputs_of[name]:
                if output not in cone:
                    cone.add(output)
                    waiting.append(output)
    return source, cone, ends, loads, outputs_of


def cofactor_copy(held, target, ports, cells, functions, patterns, drivers):
    """A net that carries the target once each held register reads its value, and the gates between them, which a
    copy with the registers' outputs tied turns into the target."""
    mask = (1 << PATTERNS) - 1
    sources = set()
    cone = set()
    for register in held:
        source, register_cone, ends, loads, outputs_of = fan_out(register, cells, functions, ports)
        sources.add(source)
        cone |= register_cone
    kept = {register: patterns.words.get(register) for register in held}
    for register, value in held.items():
        patterns.words[register] = mask if value else 0
    values, _ = simulate(ports, cells, functions, patterns)
    for register in held:
        patterns.words[register] = kept[register]
    inputs_of = {}
    for net in cone:
        for master, name, pin, pins in loads.get(net, []):
            if name in outputs_of:
                inputs_of.setdefault(name, set()).add(net)
    best = None
    for net in cone:
        if values[net] not in (target, ~target & mask) or net not in drivers:
            continue
        gates = []
        waiting = [drivers[net]]
        while waiting:
            gate = waiting.pop()
            if gate in gates:
                continue
            gates.append(gate)
            waiting.extend(drivers[input_net] for input_net in inputs_of.get(gate, ()) if input_net not in sources)
        if best is None or len(gates) < len(best[2]):
            best = (net, 0 if values[net] == target else 1, gates)
    if best is None:
        return None
    net, polarity, gates = best
    # in order of their inputs
    order = []
    while gates:
        for gate in gates:
            if all(input_net in sources or drivers[input_net] in order or drivers[input_net] not in gates
                   for input_net in inputs_of.get(gate, ())):
                order.append(gate)
                gates.remove(gate)
                break
    return net, polarity, order


def cut_points(register, held, ports, cells, functions, patterns, values):
    """Nets where a late condition can take the place of a register's value for every load.

    The nets of the register's combinational fan-out whose value is a constant once the register reads 0 are
    found by simulating the netlist again with the register held at 0. Of those, the nets that drive a register,
    a port or a gate whose output is not such a constant are the last on each path: forcing each of them to its
    constant while the condition holds acts as if the register read 0 there, and leaves them late in the path.
    """
    mask = (1 << PATTERNS) - 1
    source, cone, ends, loads, outputs_of = fan_out(register, cells, functions, ports)

    # nets that reach a register other than the held ones
    relevant = {}

    def reaches(net):
        if net not in relevant:
            relevant[net] = False
            found = net in ports
            for master, name, pin, pins in loads.get(net, []):
                if pin == "SI":
                    continue
                if is_register(master):
                    found = found or not name.startswith(held)
                else:
                    found = any([reaches(output) for output in outputs_of[name]]) or found
            relevant[net] = found
        return relevant[net]

    sys.setrecursionlimit(100000)
    for net in cone:
        reaches(net)

    patterns.words[register] = 0
    cleared, _ = simulate(ports, cells, functions, patterns)
    constant = {net: (0 if cleared[net] == 0 else 1) for net in cone if cleared[net] in (0, mask)}
    points = []
    for net in sorted(constant):
        moved = []
        for master, name, pin, pins in loads.get(net, []):
            if pin == "SI" or (is_register(master) and name.startswith(held)):
                continue
            if is_register(master) or any(relevant[output] and output not in constant for output in outputs_of[name]):
                moved.append((name, pin))
        if moved:
            points.append((net, constant[net], moved))
    print(f"{register}: {len(cone)} nets in its fan-out, {len(constant)} constant once it reads 0, "
          f"{len(points)} of them last on their paths")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file that sets eco_point(NAME)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = read_functions(arguments.lib)
    ports, cells = read_netlist(arguments.netlist)
    patterns = Patterns(arguments.seed)
    patterns.hot_lookup()
    patterns.promoting_page()
    patterns.store_hit()

    # the hot-page lookup, taken before the simulation, which fixes every register that it has not read
    target = hp_sd_hot(patterns)
    values, drivers = simulate(ports, cells, functions, patterns)
    mask = (1 << PATTERNS) - 1
    ones = bin(target).count("1")
    if ones < PATTERNS // 8 or ones > PATTERNS - PATTERNS // 8:
        fail(f"hp_sd_hot is 1 in {ones} of {PATTERNS} patterns, too few to tell nets apart")
    same = sorted(net for net, value in values.items() if net in drivers and value == target)
    inverted = sorted(net for net, value in values.items() if net in drivers and value == ~target & mask)
    print(f"hp_sd_hot: 1 in {ones} of {PATTERNS} patterns, {len(same)} nets carry it, {len(inverted)} its complement")
    for net in same[:5]:
        print(f"  {net} from {drivers[net]}")
    for net in inverted[:5]:
        print(f"  ~{net} from {drivers[net]}")
    copy = []
    if same or inverted:
        net, polarity = (same[0], 0) if same else (inverted[0], 1)
    else:
        # Synthesis may fold the lookup into to_bank_line (hp_sd_hot & (hp_sd_dirty | head_full & !head_promoting)),
        # which is the lookup once head_full reads 1 and pm_promoting 0.
        found = cofactor_copy(HELD, target, ports, cells, functions, patterns, drivers)
        if found is None:
            fail("no net carries hp_sd_hot, nor does one once head_full reads 1 and pm_promoting 0")
        net, polarity, copy = found
        print(f"  ~{net} once head_full reads 1 and pm_promoting 0, through {len(copy)} gates: {' '.join(copy)}"
              if polarity else
              f"  {net} once head_full reads 1 and pm_promoting 0, through {len(copy)} gates: {' '.join(copy)}")

    # where room takes the place of chosen_valid
    points = cut_points("u_store_buffer.chosen_valid", "u_store_buffer.chosen_", ports, cells, functions, patterns,
                        values)
    for point, value, moved in points:
        print(f"  {point} from {drivers.get(point, 'the register')} is {value} for {len(moved)} loads")
    with open(arguments.out, "w") as out:
        out.write(f"set eco_point(hp_sd_hot) [list {{{net}}} {polarity}]\n")
        out.write(f"set eco_point(hp_sd_hot_copy) [list {' '.join('{' + gate + '}' for gate in copy)}]\n")
        out.write("set eco_point(chosen_valid) [list")
        for point, value, moved in points:
            listed = " ".join(f"[list {{{name}}} {pin}]" for name, pin in moved)
            out.write(f" \\\n    [list {{{point}}} {value} [list {listed}]]")
        out.write("]\n")


if __name__ == "__main__":
    main()
