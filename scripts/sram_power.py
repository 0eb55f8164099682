#!/usr/bin/env python3
"""SRAM access power counted from the port states at each clock edge of a dump"""

import argparse
import re
import sys

MACRO = "u_histogram.g_bank[{}].u_bank.u_sram.u_macro"
PORTS = ("A", "B")
CONTROLS = ("MEN", "WEN", "REN")
CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


def fail(message):
    print(f"SRAM POWER FAIL: {message}")
    sys.exit(1)


# Netlist
def tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+(?::\d+)?\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{}(),.;]")
    for match in pattern.finditer(text):
        yield match.group(0)


def macro_instance(netlist, name):
    """Cell name and net of each pin bit of one instance, as {(pin, bit): net}"""
    start = netlist.find("\\" + name + " ")
    if start < 0:
        fail(f"no instance {name} in the netlist")
    line_start = netlist.rfind("\n", 0, start) + 1
    cell = netlist[line_start:start].split()
    if len(cell) != 1:
        fail(f"cannot read the cell of {name}")
    end = netlist.find(");", start)
    body = netlist[netlist.find("(", start) + 1:end + 1]
    connections = {}
    stream = list(tokens(body))
    position = 0
    while position < len(stream):
        if stream[position] != ".":
            position += 1
            continue
        pin = stream[position + 1]
        depth = 0
        parts = []
        position += 2
        while True:
            token = stream[position]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            elif token not in "{},":
                parts.append(token)
            position += 1
        for bit, net in enumerate(reversed(parts)):
            connections[(pin, bit if len(parts) > 1 else None)] = net
    return cell[0], connections


# Liberty
def liberty_tree(text):
    """Groups as (kind, arguments, attributes, children)"""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[A-Za-z0-9_.\-+!&|^\'\[\]:*]+|[(){};:,\n]')
    stream = [match.group(0) for match in pattern.finditer(text)]

    # A simple attribute ends at its semicolon or, where the kit leaves that
    # out, at the end of its line
    stream.append("\n")
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(stream):
        token = stream[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            value = []
            position += 2
            while stream[position] not in (";", "\n"):
                value.append(stream[position])
                position += 1
            stack[-1][2].setdefault(name, []).append(" ".join(value).strip('"'))
            position += 1
        elif following == "(":
            arguments = []
            position += 2
            while stream[position] != ")":
                if stream[position] not in (",", "\n"):
                    arguments.append(stream[position].strip('"'))
                position += 1
            position += 1
            while stream[position] == "\n" and stream[position + 1] == "{":
                position += 1
            if position < len(stream) and stream[position] == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2].setdefault(name, []).append(arguments)
                if position < len(stream) and stream[position] == ";":
                    position += 1
        else:
            position += 1
    if len(stack) != 1:
        fail("unbalanced braces in the Liberty file")
    return root


def find_groups(group, kind, argument=None):
    found = []
    for child in group[3]:
        if child[0] == kind and (argument is None or argument in child[1]):
            found.append(child)
        found.extend(find_groups(child, kind, argument))
    return found


def energy_unit(library):
    load = library[2].get("capacitive_load_unit")
    voltage = library[2].get("voltage_unit")
    if not load or not voltage:
        fail("the Liberty file gives no capacitive_load_unit or voltage_unit")
    scale = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
    value, unit = load[0]
    match = re.fullmatch(r"([0-9.]+)\s*(m?V)", voltage[0])
    if unit.lower() not in scale or not match:
        fail(f"unknown units {load[0]} and {voltage[0]}")
    volts = float(match.group(1)) * (1e-3 if match.group(2) == "mV" else 1.0)
    return float(value) * scale[unit.lower()] * volts * volts


def scalar_energy(group, kind, where):
    tables = [child for child in group[3] if child[0] == kind]
    if len(tables) != 1:
        fail(f"{where}: {len(tables)} {kind} tables")
    table = tables[0]
    values = table[2].get("values")
    if table[1] != ["scalar"] or set(table[2]) != {"values"} or not values or len(values[0]) != 1:
        fail(f"{where}: {kind} is not a scalar table")
    try:
        return float(values[0][0])
    except ValueError:
        fail(f"{where}: {kind} value {values[0][0]}")


class Expression:
    """A Liberty function of pin names, with its value and its probability"""

    def __init__(self, text):
        self.text = text
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()]|\S", text)
        self.position = 0
        self.tree = self.disjunction()
        if self.position != len(self.items):
            raise ValueError(f"unparsed function {text}")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        self.position += 1
        return self.items[self.position - 1]

    def disjunction(self):
        tree = self.exclusive()
        while self.peek() in ("|", "+"):
            self.take()
            tree = ("or", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.conjunction()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.conjunction())
        return tree

    def conjunction(self):
        tree = self.negation()
        while self.peek() is not None and self.peek() not in ("|", "+", "^", ")", "'"):
            if self.peek() in ("&", "*"):
                self.take()
            tree = ("and", tree, self.negation())
        return tree

    def negation(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.negation())
        token = self.take() if self.peek() is not None else None
        if token == "(":
            tree = self.disjunction()
            if self.peek() != ")":
                raise ValueError(f"unbalanced function {self.text}")
            self.take()
        elif token in ("0", "1"):
            tree = ("constant", int(token))
        elif token and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_\[\]]*", token):
            tree = ("pin", token)
        else:
            raise ValueError(f"unparsed function {self.text}")
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def pins(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "pin":
            return {tree[1]}
        if tree[0] == "constant":
            return set()
        return set().union(*(self.pins(branch) for branch in tree[1:]))

    def value(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "constant":
            return tree[1]
        if kind == "not":
            return 1 - self.value(values, tree[1])
        left = self.value(values, tree[1])
        right = self.value(values, tree[2])
        return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]

    # Probability with independent inputs, as a timer takes a when condition
    def probability(self, duties, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            return duties[tree[1]]
        if kind == "constant":
            return float(tree[1])
        if kind == "not":
            return 1.0 - self.probability(duties, tree[1])
        left = self.probability(duties, tree[1])
        right = self.probability(duties, tree[2])
        if kind == "and":
            return left * right
        if kind == "or":
            return left + right - left * right
        return left + right - 2.0 * left * right


def clock_power_groups(liberty_file, cell_name):
    """Energy in joules at the rise and fall of each port's clock, by when condition"""
    with open(liberty_file) as handle:
        root = liberty_tree(handle.read())
    libraries = find_groups(root, "library")
    if len(libraries) != 1:
        fail(f"{liberty_file} holds {len(libraries)} libraries")
    unit = energy_unit(libraries[0])
    cells = find_groups(libraries[0], "cell", cell_name)
    if len(cells) != 1:
        fail(f"{liberty_file} has {len(cells)} cells {cell_name}")
    groups = {}
    for port in PORTS:
        clock = f"{port}_CLK"
        pins = [pin for pin in find_groups(cells[0], "pin", clock) if pin[1] == [clock]]
        if len(pins) != 1:
            fail(f"{cell_name} has {len(pins)} pins {clock}")
        powers = [child for child in pins[0][3] if child[0] == "internal_power"]
        if not powers:
            fail(f"{cell_name}/{clock} has no internal_power group")
        groups[port] = []
        for index, power in enumerate(powers):
            where = f"{cell_name}/{clock} internal_power {index + 1}"
            unknown = set(power[2]) - {"when", "related_pg_pin"}
            if unknown or any(child[0] not in ("rise_power", "fall_power") for child in power[3]):
                fail(f"{where}: unparsed attributes {sorted(unknown)}")
            when = power[2].get("when", ["1"])[0]
            try:
                expression = Expression(when)
            except ValueError as error:
                fail(f"{where}: {error}")
            stray = expression.pins() - {f"{port}_{control}" for control in CONTROLS}
            if stray:
                fail(f"{where}: condition on pins {sorted(stray)} that are not counted")
            groups[port].append((expression, scalar_energy(power, "rise_power", where) * unit,
                                 scalar_energy(power, "fall_power", where) * unit))
    return groups


# Dump
def read_header(handle, dut):
    """Identifier code of each one-bit variable of the dut's scope and of its children"""
    names = {}
    scopes = []
    var = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(\s+\[[^\]]*\])?\s+\$end")
    header_bytes = 0
    for line in handle:
        header_bytes += len(line)
        text = line.decode(errors="replace").strip()
        if text.startswith("$scope"):
            scopes.append(text.split()[2])
        elif text.startswith("$upscope"):
            scopes.pop()
        elif text.startswith("$var"):
            if scopes == dut:
                scope = ""
            elif scopes[:-1] == dut:
                scope = scopes[-1]
            else:
                continue
            match = var.match(text)
            if not match:
                fail(f"unparsed line in the dump: {text}")
            width, code, name, select = match.groups()
            if int(width) != 1 or select:
                continue
            names[(scope, name)] = code
        elif text.startswith("$timescale"):
            while "$end" not in text:
                text += " " + handle.readline().decode().strip()
            match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                fail(f"unparsed timescale: {text}")
            scale = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
            names[("", "$timescale")] = int(match.group(1)) * scale[match.group(2)]
        elif text.startswith("$enddefinitions"):
            if ("", "$timescale") not in names:
                fail("the dump gives no timescale")
            return names, header_bytes
    fail("no $enddefinitions in the dump")


def dump_code(names, net, instance, pin):
    """Code of a net of the dut; escaped names may be written with or without the backslash"""
    candidates = [net, net.lstrip("\\")] if net.startswith("\\") else [net, "\\" + net]
    codes = {names[("", name)] for name in candidates if ("", name) in names}
    if len(codes) != 1:
        fail(f"net {net} on {instance}/{pin} is {'missing from' if not codes else 'ambiguous in'} the dump")
    code = codes.pop()
    pin_code = names.get((instance, pin))
    if pin_code is not None and pin_code != code:
        fail(f"{instance}/{pin} has code {pin_code} in its own scope, but its net {net} has {code}")
    return code


def scan_dump(handle, start_offset, codes):
    """Change times of the wanted codes, with the first and the last time stamp"""
    alternatives = b"|".join(re.escape(code.encode()) for code in sorted(codes, key=len, reverse=True))
    pattern = re.compile(rb"\n(?:#(\d+)|([01xzXZ])(" + alternatives + rb")|[bB]([01xzXZ]+) (" + alternatives
                         + rb")|(\$dumpoff|\$dumpon|\$dumpall))[ \t]*(?=\r?\n)")
    handle.seek(start_offset)
    leftover = b""
    time = None
    first = None
    changes = []
    stopped = False
    while not stopped:
        block = handle.read(1 << 26)
        if not block:
            if leftover:
                block = b"\n"
            else:
                break
        block = b"\n" + leftover + block
        cut = block.rfind(b"\n") + 1
        leftover = block[cut:]
        for match in pattern.finditer(block, 0, cut):
            stamp, value, code, vector, vector_code, keyword = match.groups()
            if stamp is not None:
                time = int(stamp)
                if first is None:
                    first = time
            elif keyword is not None:
                if keyword == b"$dumpoff":
                    stopped = True
                    break
            else:
                if time is None:
                    fail("a value change before the first time stamp")
                if vector is not None:
                    value, code = vector[-1:], vector_code
                changes.append((time, code.decode(), value.decode().lower()))
    if first is None:
        fail("the dump holds no time stamp")
    return first, time, changes


def window_cycles(log_file):
    with open(log_file, errors="replace") as handle:
        text = handle.read()
    match = re.search(r"^POWER WINDOW closed at cycle \d+, \S+ after (\d+) cycles", text, re.M) or \
        re.search(r"^POWER WINDOW open until the end of the run, (\d+) cycles", text, re.M)
    if not match:
        fail(f"{log_file} gives no window length")
    return int(match.group(1))


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("netlist")
parser.add_argument("liberty")
parser.add_argument("vcd")
parser.add_argument("--scope", required=True, help="scope of the design in the dump, as a/b/c")
parser.add_argument("--banks", type=int, default=8)
parser.add_argument("--log", help="simulation log of the power window, to check the dump's span against")
parser.add_argument("--report", required=True)
parser.add_argument("--table", required=True, help="tab-separated figures for the power run")
parser.add_argument("--scale", action="append", default=[], metavar="STATE=FACTOR",
                    help="multiply the energy of one port state (MEN WEN REN, e.g. 101=1.04), so that a check of the "
                         "count can be seen to fail on a wrong energy")
args = parser.parse_args()

scales = {}
for setting in args.scale:
    match = re.fullmatch(r"([01]{3})=([0-9.]+)", setting)
    if not match:
        fail(f"unparsed --scale {setting}")
    scales[match.group(1)] = float(match.group(2))

with open(args.netlist) as handle:
    netlist = handle.read()

# Nets of the clock and control pins
ports = []
cell_names = set()
for bank in range(args.banks):
    instance = MACRO.format(bank)
    cell_name, connections = macro_instance(netlist, instance)
    cell_names.add(cell_name)
    for port in PORTS:
        nets = {}
        for pin in ("CLK",) + CONTROLS:
            net = connections.get((f"{port}_{pin}", None))
            if net is None:
                fail(f"{instance} has no one-bit pin {port}_{pin} in the netlist")
            nets[pin] = net
        ports.append({"instance": instance, "port": port, "nets": nets})
if len(cell_names) != 1:
    fail(f"the banks use different cells: {sorted(cell_names)}")
cell_name = cell_names.pop()
groups = clock_power_groups(args.liberty, cell_name)

with open(args.vcd, "rb") as handle:
    names, header_bytes = read_header(handle, args.scope.split("/"))
    timescale = names[("", "$timescale")]
    constant_codes = {}
    for entry in ports:
        entry["codes"] = {}
        for pin, net in entry["nets"].items():
            if net in CONSTANTS:
                code = "constant " + CONSTANTS[net]
                constant_codes[code] = CONSTANTS[net]
            else:
                code = dump_code(names, net, entry["instance"], f"{entry['port']}_{pin}")
            entry["codes"][pin] = code
        if entry["codes"]["CLK"] in constant_codes:
            fail(f"{entry['instance']}/{entry['port']}_CLK is tied to {entry['nets']['CLK']}, so it has no edges")
    wanted = {code for entry in ports for code in entry["codes"].values() if code not in constant_codes}
    start, end, changes = scan_dump(handle, header_bytes, wanted)

span = (end - start) * timescale
if span <= 0.0:
    fail(f"the dump spans no time ({start} to {end})")

# Port state at each clock edge, taken as it stood before the edge's time
# stamp. The simulation has no delays, so controls that change in the same
# time stamp as the clock were launched by that edge.
clocked = {}
for entry in ports:
    clocked.setdefault(entry["codes"]["CLK"], []).append(entry)
    entry["rises"] = {}
    entry["falls"] = {}
values = dict(constant_codes)
high_time = {code: 0 for code in wanted}
last_change = {code: start for code in wanted}
earlier = {}
step = None
unknown_at_start = set()


def port_state(entry):
    state = []
    for pin in CONTROLS:
        code = entry["codes"][pin]
        value = earlier.get(code, values.get(code, "x"))
        if value not in ("0", "1"):
            fail(f"{entry['instance']}/{entry['port']}_{pin} is {value} at a clock edge at {step}")
        state.append(value)
    return "".join(state)


for time, code, value in changes:
    if time != step:
        step = time
        earlier = {}
    old = values.get(code)
    if old is None:
        values[code] = value
        continue
    if old == value:
        continue
    if code not in earlier:
        earlier[code] = old
    if old == "1":
        high_time[code] += time - last_change[code]
    last_change[code] = time
    values[code] = value
    if time == start or code not in clocked:
        continue
    edge = {("0", "1"): "rises", ("1", "0"): "falls"}.get((old, value))
    if edge is None:
        fail(f"clock code {code} goes from {old} to {value} at {time}")
    for entry in clocked[code]:
        state = port_state(entry)
        entry[edge][state] = entry[edge].get(state, 0) + 1
for code in wanted:
    if code not in values:
        fail(f"code {code} has no value in the dump")
    if values[code] == "1":
        high_time[code] += end - last_change[code]


def duty(code):
    if code in constant_codes:
        return float(constant_codes[code])
    return high_time[code] / (end - start)


# Energy by state, from the when condition that the state meets
lines = []
table = []
clock_edges = None
for entry in ports:
    instance, port = entry["instance"], entry["port"]
    rises = sum(entry["rises"].values())
    falls = sum(entry["falls"].values())
    if rises == 0:
        fail(f"{instance}/{port}_CLK ({entry['nets']['CLK']}) has no rising edge in the dump")
    if clock_edges is None:
        clock_edges = rises
    entry["energy"] = 0.0
    entry["by_state"] = {}
    for edge, index in (("rises", 1), ("falls", 2)):
        for state, count in entry[edge].items():
            pin_values = {f"{port}_{pin}": int(bit) for pin, bit in zip(CONTROLS, state)}
            matches = [group for group in groups[port] if group[0].value(pin_values)]
            if len(matches) != 1:
                fail(f"{instance}/{port} state {state} meets {len(matches)} when conditions")
            energy = count * matches[0][index] * scales.get(state, 1.0)
            entry["energy"] += energy
            if edge == "rises":
                entry["by_state"][state] = (count, energy, matches[0][0].text)
    entry["power"] = entry["energy"] / span

    # The timer's figure for the same pin, from the duties alone
    duties = {f"{port}_{pin}": duty(entry["codes"][pin]) for pin in CONTROLS}
    density = (rises + falls) / span
    entry["duty_power"] = sum((rise + fall) / 2.0 * density * expression.probability(duties)
                              for expression, rise, fall in groups[port])
    entry["duties"] = duties
    entry["rise_count"] = rises

# Window against the harness's own count of cycles
period = span / clock_edges if clock_edges else 0.0
if args.log:
    cycles = window_cycles(args.log)
    if abs(clock_edges - cycles) > 1:
        fail(f"the dump holds {clock_edges} clock rises, the window {cycles} cycles")

lines.append(f"SRAM power counted from port states at each clock edge, {cell_name}")
lines.append(f"dump {args.vcd}, scope {args.scope}")
lines.append(f"window {start * timescale * 1e9:.3f} ns to {end * timescale * 1e9:.3f} ns, "
             f"{span * 1e6:.3f} us, {clock_edges} clock rises")
if args.log:
    lines.append(f"harness window {cycles} cycles")
for state, factor in sorted(scales.items()):
    lines.append(f"energy of state {state} multiplied by {factor}")
lines.append("")
lines.append("Energy by state (MEN WEN REN before the rise)")
for port in PORTS:
    for expression, rise, fall in groups[port]:
        lines.append(f"  {port}  {expression.text:<28} rise {rise * 1e12:8.4f} pJ  fall {fall * 1e12:8.4f} pJ")
lines.append("")
lines.append(f"{'instance':<46} port state  rises        energy nJ")
total = 0.0
total_duty = 0.0
for entry in ports:
    for state in sorted(entry["by_state"]):
        count, energy, _ = entry["by_state"][state]
        lines.append(f"{entry['instance']:<46} {entry['port']}    {state}   {count:7d}  {energy * 1e9:12.3f}")
    lines.append(f"{entry['instance']:<46} {entry['port']}    all   {entry['rise_count']:7d}  {entry['energy'] * 1e9:12.3f}"
                 f"  counted {entry['power'] * 1e3:.4f} mW, from duties {entry['duty_power'] * 1e3:.4f} mW")
    total += entry["power"]
    total_duty += entry["duty_power"]
lines.append("")
lines.append(f"clock pins of all SRAMs: counted {total * 1e3:.4f} mW, from duties {total_duty * 1e3:.4f} mW")

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(args.table, "w") as handle:
    handle.write(f"window\t{span:.9e}\t{clock_edges}\t{period:.6e}\n")
    for entry in ports:
        duties = entry["duties"]
        port = entry["port"]
        handle.write("\t".join(["port", entry["instance"], port, f"{entry['power']:.6e}", f"{entry['duty_power']:.6e}"]
                               + [f"{duties[f'{port}_{pin}']:.6f}" for pin in CONTROLS]) + "\n")
print("\n".join(lines))
