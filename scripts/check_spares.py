#!/usr/bin/env python3
"""Spare cell clusters of a placed or routed DEF: counts, ties and reach."""

import argparse
import re
import sys

import numpy as np

NON_LOGIC = re.compile(r"^sg13g2_(fill_.*|decap_.*|antennanp|filler.*)$")
LOGIC_DEFINITION = ("logic cells are all components except SRAM macros (LEF class BLOCK), spare cells and their ties, "
                    "and fill, decap, antenna and filler cells (sg13g2_fill_*, sg13g2_decap_*, sg13g2_antennanp, sg13g2_filler*)")
SPARE = re.compile(r"^spare_(\d+)_(?:tie_(\d+)|(free_tie)|(\w+)_(\d+))$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
CLOCK_PINS = {"CLK"}
PARSE_LIMIT = 20

# DEF statements
SECTION_HEAD = r"^[ \t]*{0}[ \t]+(\d+)[ \t]*;[ \t]*$"
SECTION_END = r"^[ \t]*END[ \t]+{0}[ \t]*$"
POINT = r"\(\s*-?\d+\s+-?\d+\s*\)"
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
COMPONENT_PLACED = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+(?:NETLIST|DIST|USER|TIMING))?"
                              r"\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)")
COMPONENT_OPTIONS = [
    re.compile(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"),
    re.compile(r"UNPLACED"),
    re.compile(r"SOURCE\s+(NETLIST|DIST|USER|TIMING)"),
    re.compile(r"WEIGHT\s+\d+"),
    re.compile(r"(EEQMASTER|REGION)\s+\S+"),
    re.compile(r"HALO(\s+SOFT)?(\s+-?\d+){4}"),
    re.compile(r"ROUTEHALO\s+\d+\s+\S+\s+\S+"),
    re.compile(r"PROPERTY\s+\S.*", re.S),
]
PIN = re.compile(r"-\s+(\S+)(.*)", re.S)
PIN_OPTIONS = [
    re.compile(r"NET\s+(\S+)"),
    re.compile(r"DIRECTION\s+(INPUT|OUTPUT|INOUT|FEEDTHRU)"),
    re.compile(r"USE\s+(SIGNAL|POWER|GROUND|CLOCK|TIEOFF|ANALOG|SCAN|RESET)"),
    re.compile(r"SPECIAL|PORT"),
    re.compile(r"LAYER\s+\S+(\s+MASK\s+\d+)?(\s+(SPACING|DESIGNRULEWIDTH)\s+\d+)?\s+" + POINT + r"\s+" + POINT),
    re.compile(r"POLYGON\s+\S+(\s+MASK\s+\d+)?(\s+(SPACING|DESIGNRULEWIDTH)\s+\d+)?(\s+" + POINT + r")+"),
    re.compile(r"VIA\s+\S+(\s+MASK\s+\d+)?\s+" + POINT),
    re.compile(r"(PLACED|FIXED|COVER)\s+" + POINT + r"\s+(N|S|E|W|FN|FS|FE|FW)"),
    re.compile(r"(NETEXPR\s+\".*\"|(SUPPLY|GROUND)SENSITIVITY\s+\S+)", re.S),
    re.compile(r"ANTENNA\w+\s+\d+(\s+LAYER\s+\S+)?"),
]
NET = re.compile(r"-\s+(\S+)", re.S)
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
NET_OPTIONS = [
    re.compile(r"USE\s+(SIGNAL|POWER|GROUND|CLOCK|TIEOFF|ANALOG|SCAN|RESET)"),
    re.compile(r"(SOURCE|NONDEFAULTRULE|ORIGINAL|PATTERN|ESTCAP|FREQUENCY|SHIELDNET)\s+\S+"),
    re.compile(r"(WEIGHT|XTALK)\s+\d+"),
    re.compile(r"FIXEDBUMP"),
    re.compile(r"PROPERTY\s+\S.*", re.S),
]
# Possessive quantifiers keep a malformed net from backtracking for minutes
# before it fails
SEGMENT = (
    r"(?!NEW\s)[A-Za-z_][\w\-]*+(?:\s+TAPER|\s+TAPERRULE\s+\S+)?(?:\s+STYLE\s+\d+)?"
    r"(?:\s+(?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)|MASK\s+\d+"
    r"|RECT\s+\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)|VIRTUAL\s+\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)\s*\)"
    r"|(?!NEW\s)[A-Za-z_][\w\-]*+))*+")
WIRING = re.compile(r"(?:ROUTED|FIXED|COVER|NOSHIELD)\s+" + SEGMENT + r"(?:\s+NEW\s+" + SEGMENT + r")*+")


class Findings:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append("FAIL " + text)


def read_lef(paths):
    """Class, size and signal pins (direction and use) of each macro."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            macro = pin = name = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macro = {"class": None, "size": None, "pins": {}}
                    masters[name] = macro
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    macro = pin = None
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = words[1]
                elif pin is None and words[0] == "SIZE":
                    size = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                    macro["size"] = (float(size.group(1)), float(size.group(2))) if size else None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    macro["pins"][pin][words[0].lower()] = words[1]
    return masters


def section(text, name, findings):
    """Statements of a DEF section with their first line, and the count its head gives."""
    head = re.search(SECTION_HEAD.format(name), text, re.M)
    if not head:
        findings.fail(f"parse: no {name} section")
        return None, []
    end = re.compile(SECTION_END.format(name), re.M).search(text, head.end())
    if not end:
        findings.fail(f"parse: {name} section has no END {name}")
        return None, []
    line = text.count("\n", 0, head.end()) + 1
    statements = []
    for piece in re.split(r"(?<=\s);(?=\s|$)", text[head.end():end.start()]):
        start = line + piece.count("\n", 0, len(piece) - len(piece.lstrip()))
        line += piece.count("\n")
        if piece.strip():
            statements.append((start, piece.strip()))
    if statements and not text[head.end():end.start()].rstrip().endswith(";"):
        findings.fail(f"parse: line {statements[-1][0]}: {name} statement without its closing ';'")
    return int(head.group(1)), statements


def options(text):
    """Text of each '+' clause of a statement, or None where a '+' is no token of its own."""
    pieces = text.split("+")
    if pieces[0].strip():
        return None
    for before, after in zip(pieces, pieces[1:]):
        if before and not before[-1].isspace() or not after[:1].isspace():
            return None
    return [piece.strip() for piece in pieces[1:]]


def parse_error(findings, errors, line, text):
    if errors[0] < PARSE_LIMIT:
        findings.fail(f"parse: line {line}: {text}")
    errors[0] += 1


def routing_error(line, statement, option):
    """First line of a net's routing that is no whole segment, with its number."""
    offset = statement.index(option)
    first = line + statement.count("\n", 0, offset)
    for number, text in enumerate(option.split("\n")):
        words = text.split()
        if words and words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            if not re.fullmatch(SEGMENT, " ".join(words[1:])):
                return first + number, text
    return first, option


def read_def(path, findings):
    """Units, components, pin directions and net connections of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        findings.fail("parse: no UNITS DISTANCE MICRONS")
    errors = [0]

    # Components
    components = {}
    count, statements = section(text, "COMPONENTS", findings)
    for line, statement in statements:
        match = COMPONENT_PLACED.fullmatch(statement)
        if match:
            name, master, x, y, orientation = match.groups()
            if name in components:
                parse_error(findings, errors, line, f"component {name} given twice")
            components[name] = (master, (int(x), int(y), orientation), line)
            continue
        match = COMPONENT.fullmatch(statement)
        clauses = options(match.group(3)) if match else None
        if clauses is None:
            parse_error(findings, errors, line, f"component: {' '.join(statement.split())[:80]}")
            continue
        name, master, _ = match.groups()
        place = None
        for option in clauses:
            known = [pattern.fullmatch(option) for pattern in COMPONENT_OPTIONS]
            if not any(known) or (known[0] and known[0].group(4) not in ORIENTATIONS):
                parse_error(findings, errors, line, f"component {name}: option '+ {option[:60]}'")
            elif known[0]:
                place = (int(known[0].group(2)), int(known[0].group(3)), known[0].group(4))
        if name in components:
            parse_error(findings, errors, line, f"component {name} given twice")
        components[name] = (master, place, line)
    if count is not None and count != len(statements):
        findings.fail(f"parse: COMPONENTS gives {count} entries, the section holds {len(statements)}")

    # Pins
    pins = {}
    count, statements = section(text, "PINS", findings)
    for line, statement in statements:
        match = PIN.fullmatch(statement)
        clauses = options(match.group(2)) if match else None
        if clauses is None:
            parse_error(findings, errors, line, f"pin: {' '.join(statement.split())[:80]}")
            continue
        name = match.group(1)
        direction = None
        for option in clauses:
            known = [pattern.fullmatch(option) for pattern in PIN_OPTIONS]
            if not any(known):
                parse_error(findings, errors, line, f"pin {name}: option '+ {option[:60]}'")
            elif known[1]:
                direction = known[1].group(1)
        pins[name] = direction
    if count is not None and count != len(statements):
        findings.fail(f"parse: PINS gives {count} entries, the section holds {len(statements)}")

    # Nets, their connections and routing
    nets = {}
    uses = {}
    count, statements = section(text, "NETS", findings)
    for line, statement in statements:
        match = NET.match(statement)
        if not match:
            parse_error(findings, errors, line, f"net: {' '.join(statement.split())[:80]}")
            continue
        name = match.group(1)
        position = match.end()
        connections = []
        while True:
            connection = CONNECTION.match(statement, position)
            if not connection:
                break
            connections.append((connection.group(1), connection.group(2)))
            position = connection.end()
        clauses = options(statement[position:])
        if clauses is None:
            parse_error(findings, errors, line, f"net {name}: '{' '.join(statement[position:].split())[:60]}'")
            continue
        for option in clauses:
            if re.match(r"(ROUTED|FIXED|COVER|NOSHIELD)\s", option):
                if not WIRING.fullmatch(option):
                    bad_line, bad_text = routing_error(line, statement, option)
                    parse_error(findings, errors, bad_line, f"net {name}: routing '{' '.join(bad_text.split())[:80]}'")
                continue
            known = [pattern.fullmatch(option) for pattern in NET_OPTIONS]
            if not any(known):
                parse_error(findings, errors, line, f"net {name}: option '+ {option[:60]}'")
            elif known[0]:
                uses[name] = known[0].group(1)
        if name in nets:
            parse_error(findings, errors, line, f"net {name} given twice")
        nets[name] = connections
    if count is not None and count != len(statements):
        findings.fail(f"parse: NETS gives {count} entries, the section holds {len(statements)}")

    if errors[0] > PARSE_LIMIT:
        findings.fail(f"parse: {errors[0] - PARSE_LIMIT} more lines not parsed")
    return (int(units.group(1)) if units else None), components, pins, nets, uses


def reach_of(logic_points, spare_points):
    """Distance from each logic cell to its nearest spare, and that spare's index."""
    best = np.empty(len(logic_points))
    nearest = np.empty(len(logic_points), dtype=int)
    for start in range(0, len(logic_points), 8192):
        block = logic_points[start:start + 8192]
        distances = np.abs(block[:, None, :] - spare_points[None, :, :]).sum(axis=2)
        nearest[start:start + 8192] = distances.argmin(axis=1)
        best[start:start + 8192] = distances.min(axis=1)
    return best, nearest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--cluster", required=True, help="cluster contents as master and count pairs")
    parser.add_argument("--tie", default="sg13g2_tielo", help="master of the low ties")
    parser.add_argument("--free-tie", default="sg13g2_tiehi", help="master of the free high tie")
    parser.add_argument("--tie-fanout", type=int, default=8, help="input pins a tie may hold")
    parser.add_argument("--reach", type=float, required=True, metavar="UM",
                        help="farthest logic cell from its nearest free spare of each kind")
    parser.add_argument("--clusters", type=int, nargs=2, required=True, metavar=("MIN", "MAX"))
    parser.add_argument("--used-allowed", action="store_true",
                        help="report spares that drive loads or take non-tie nets as used")
    parser.add_argument("--report", help="file to write the report to as well")
    parser.add_argument("--stacks-free", action="store_true",
                        help="fail on a spare inside an SRAM stack's box, channels included")
    arguments = parser.parse_args()

    findings = Findings()
    lines = []

    def finish():
        count = len(findings.failures)
        verdict = findings.failures + ([f"SPARE CHECK FAIL: {count} finding{'s' if count > 1 else ''}"] if count else [])
        lines.extend(verdict)
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        sys.exit(1 if findings.failures else 0)

    # Cluster contents
    words = arguments.cluster.split()
    if not words or len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        findings.fail(f"cluster contents '{arguments.cluster}' are not master and count pairs")
        finish()
    expected = {master.removeprefix("sg13g2_"): (master, int(count)) for master, count in zip(words[0::2], words[1::2])}
    kinds = list(expected)

    try:
        masters = read_lef(arguments.lef)
        units, components, pins, nets, uses = read_def(arguments.def_file, findings)
    except (OSError, UnicodeDecodeError) as error:
        findings.fail(f"cannot read {error.filename or 'an input'}: {error}")
        finish()
    for master in [*(master for master, _ in expected.values()), arguments.tie, arguments.free_tie]:
        if master not in masters:
            findings.fail(f"master {master} is in none of the LEF files")
    if findings.failures:
        finish()

    # Net of each pin
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in pins:
                    findings.fail(f"net {net} connects pin {pin}, which PINS lacks")
                continue
            if instance not in components:
                findings.fail(f"net {net} connects {instance}, which COMPONENTS lacks")
                continue
            master = components[instance][0]
            if master in masters and pin not in masters[master]["pins"]:
                findings.fail(f"net {net} connects {instance}/{pin}, a pin that {master} lacks")
            pin_net[(instance, pin)] = net
    for name, (master, place, line) in components.items():
        if master not in masters or masters[master]["size"] is None:
            findings.fail(f"component {name} at line {line}: master {master} has no macro with a SIZE in the LEF files")
        elif place is None:
            findings.fail(f"component {name} at line {line} is not placed")
    if findings.failures:
        finish()

    def centre(name):
        master, (x, y, orientation), _ = components[name]
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    def drivers(net):
        found = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                if pins[pin] in ("INPUT", "INOUT"):
                    found.append((instance, pin))
            elif masters[components[instance][0]]["pins"][pin]["direction"] in ("OUTPUT", "INOUT"):
                found.append((instance, pin))
        return found

    def signal_pins(master, direction):
        return [pin for pin, data in masters[master]["pins"].items()
                if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]

    # Spares, ties and logic cells
    clusters = {}
    logic = []
    macros = 0
    non_logic = 0
    for name, (master, _, _) in components.items():
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                findings.fail(f"spare name: {name} is no spare_NN_<kind>_<index>, spare_NN_tie_<index> or spare_NN_free_tie")
                continue
            cluster = clusters.setdefault(f"spare_{match.group(1)}", {"spares": [], "ties": [], "free": []})
            if match.group(2) is not None:
                role, wanted = "ties", arguments.tie
            elif match.group(3):
                role, wanted = "free", arguments.free_tie
            else:
                role, wanted = "spares", expected.get(match.group(4), (None,))[0]
                if wanted is None:
                    findings.fail(f"unknown kind: {name} ({master}) is no kind of the cluster")
                    continue
            if master != wanted:
                findings.fail(f"master: {name} is {master}, not {wanted}")
                continue
            cluster[role].append(name)
        elif masters[master]["class"] == "BLOCK":
            macros += 1
        elif NON_LOGIC.match(master):
            non_logic += 1
        else:
            logic.append(name)

    # Low and free ties
    tie_nets = set()
    used = {}
    for cluster in clusters.values():
        for tie in cluster["ties"]:
            output = signal_pins(components[tie][0], "OUTPUT")
            net = pin_net.get((tie, output[0])) if len(output) == 1 else None
            if net is None:
                findings.fail(f"tie: {tie} drives no net")
                continue
            loads = [connection for connection in nets[net] if connection != (tie, output[0])]
            if len(drivers(net)) > 1:
                findings.fail(f"tie: net {net} of {tie} has {len(drivers(net))} drivers")
                continue
            tie_nets.add(net)
            if len(loads) > arguments.tie_fanout:
                findings.fail(f"tie fanout: net {net} of {tie} holds {len(loads)} pins, over {arguments.tie_fanout}")
            logic_loads = [f"{instance}/{pin}" for instance, pin in loads if not SPARE.match(instance)]
            if logic_loads:
                used[tie] = [f"{output[0]}={net} to {', '.join(logic_loads[:4])}"]
        for tie in cluster["free"]:
            output = signal_pins(components[tie][0], "OUTPUT")
            for pin in output:
                net = pin_net.get((tie, pin))
                if net is not None and len(nets[net]) > 1:
                    used[tie] = [f"{pin}={net}"]

    # Functional spares, inputs tied low and outputs open
    for cluster in clusters.values():
        for spare in cluster["spares"]:
            master = components[spare][0]
            pins_used = []
            for pin in signal_pins(master, "INPUT"):
                net = pin_net.get((spare, pin))
                clock = pin in CLOCK_PINS or masters[master]["pins"][pin]["use"] == "CLOCK"
                if net is None:
                    label = "clock not tied" if clock else "untied input"
                    findings.fail(f"{label}: {spare}/{pin} is unconnected")
                elif net not in tie_nets:
                    source = ", ".join(f"{instance}/{driver}" for instance, driver in drivers(net)) or "nothing"
                    if arguments.used_allowed:
                        pins_used.append(f"{pin}={net}")
                    elif clock:
                        findings.fail(f"clock not tied: {spare}/{pin} is on net {net} (USE {uses.get(net, 'SIGNAL')}, driven by {source})")
                    else:
                        findings.fail(f"untied input: {spare}/{pin} is on net {net}, driven by {source}, not a spare tie")
            for pin in signal_pins(master, "OUTPUT"):
                net = pin_net.get((spare, pin))
                if net is None or len(nets[net]) < 2:
                    continue
                loads = [f"{instance}/{load}" for instance, load in nets[net] if (instance, load) != (spare, pin)]
                if arguments.used_allowed:
                    pins_used.append(f"{pin}={net}")
                else:
                    findings.fail(f"used spare: {spare}/{pin} drives net {net} to {', '.join(loads[:4])}")
            if pins_used:
                used[spare] = pins_used
    if not arguments.used_allowed:
        for tie, description in sorted(used.items()):
            findings.fail(f"used spare: {tie} drives {description[0]}")
        used = {}

    # Cluster table
    lines.append(f"Spare cells in {arguments.def_file}")
    lines.append(f"Cluster contents: {arguments.cluster}; low ties {arguments.tie}, free tie {arguments.free_tie}")
    if arguments.used_allowed:
        lines.append("Counts are free/used")
    columns = kinds + ["tie", "free_tie"]
    widths = [max(len(column), 5) for column in columns]
    lines.append("")
    lines.append(f"{'cluster':10} {'x um':>8} {'y um':>8}  " + " ".join(f"{column:>{width}}" for column, width in zip(columns, widths)))
    totals = {column: [0, 0] for column in columns}
    for cluster_name, cluster in sorted(clusters.items()):
        members = cluster["spares"] + cluster["ties"] + cluster["free"]
        points = np.array([centre(name) for name in members])
        counts = {column: [0, 0] for column in columns}
        for name in cluster["spares"]:
            counts[SPARE.match(name).group(4)][name in used] += 1
        for name in cluster["ties"]:
            counts["tie"][name in used] += 1
        for name in cluster["free"]:
            counts["free_tie"][name in used] += 1
        cells = []
        for column, width in zip(columns, widths):
            free, busy = counts[column]
            totals[column][0] += free
            totals[column][1] += busy
            cells.append(f"{f'{free}/{busy}' if arguments.used_allowed else free:>{width}}")
        lines.append(f"{cluster_name:10} {points[:, 0].mean():8.1f} {points[:, 1].mean():8.1f}  " + " ".join(cells))

        # Contents
        for kind in kinds:
            have = sum(counts[kind])
            wanted = expected[kind][1]
            if have == 0:
                findings.fail(f"missing kind: {cluster_name} has no {kind} (wants {wanted})")
            elif have != wanted:
                findings.fail(f"wrong count: {cluster_name} has {have} {kind}, wants {wanted}")
        if not cluster["ties"]:
            findings.fail(f"missing kind: {cluster_name} has no {arguments.tie}")
        if len(cluster["free"]) != 1:
            findings.fail(f"wrong count: {cluster_name} has {len(cluster['free'])} {arguments.free_tie}, wants 1")
    cells = [f"{f'{free}/{busy}' if arguments.used_allowed else free:>{width}}"
             for (free, busy), width in zip(totals.values(), widths)]
    lines.append(f"{'total':10} {'':8} {'':8}  " + " ".join(cells))

    # Totals
    functional = sum(sum(totals[kind]) for kind in kinds)
    low_ties = sum(totals["tie"])
    free_ties = sum(totals["free_tie"])
    spares = functional + low_ties + free_ties

    def share(count):
        return f"{100.0 * count / len(logic):.2f}%" if logic else "n/a"
    lines.append("")
    lines.append(f"Clusters: {len(clusters)}")
    lines.append(f"Logic cells: {len(logic)}; {LOGIC_DEFINITION}")
    lines.append(f"Excluded: {macros} SRAM macros, {non_logic} fill, decap, antenna and filler cells")
    lines.append(f"Spare cells: {spares} ({share(spares)} of the logic cells)")
    lines.append(f"  functional spares: {functional} ({share(functional)})")
    lines.append(f"  tie cells: {low_ties + free_ties} ({share(low_ties + free_ties)}): {low_ties} {arguments.tie}, {free_ties} {arguments.free_tie}")
    if not logic:
        findings.fail("no logic cells in the DEF")
    if not arguments.clusters[0] <= len(clusters) <= arguments.clusters[1]:
        findings.fail(f"clusters: {len(clusters)}, outside {arguments.clusters[0]} to {arguments.clusters[1]}")

    # No spare inside an SRAM stack, channels included: the stacks are the
    # boxes of the macros that share an x
    stacks = {}
    for name, (master, (x, y, orientation), _) in components.items():
        if masters[master]["class"] != "BLOCK":
            continue
        width, height = masters[master]["size"]
        left = x / units
        low, high = y / units, y / units + height
        if left in stacks:
            low, high = min(low, stacks[left][1]), max(high, stacks[left][3])
        stacks[left] = (left, low, left + width, high)
    in_stacks = []
    for name in components:
        if not name.startswith("spare_"):
            continue
        x, y = centre(name)
        if any(x_low < x < x_high and y_low < y < y_high for x_low, y_low, x_high, y_high in stacks.values()):
            in_stacks.append(f"{name} at {x:.1f} {y:.1f} um")
    lines.append(f"Spares inside the {len(stacks)} SRAM stacks and their channels: {len(in_stacks)} {', '.join(in_stacks[:4])}")
    if in_stacks and arguments.stacks_free:
        findings.fail(f"spare in a stack: {', '.join(in_stacks[:4])}{' and more' if len(in_stacks) > 4 else ''}")

    # Reach of each kind's free spares
    lines.append("")
    lines.append(f"Farthest logic cell from its nearest free spare, Manhattan between cell centres, "
                 f"and the logic cells beyond {arguments.reach:.0f} um")
    lines.append(f"{'kind':10} {'free':>5} {'um':>8} {'beyond':>7}  {'logic cell':50} spare")
    reach = {}
    if logic:
        logic_points = np.array([centre(name) for name in logic])
        for kind in kinds:
            free = [name for cluster in clusters.values() for name in cluster["spares"]
                    if SPARE.match(name).group(4) == kind and name not in used]
            if not free:
                lines.append(f"{kind:10} {0:5d} {'-':>8}")
                findings.fail(f"reach: no free {kind} spare")
                continue
            best, nearest = reach_of(logic_points, np.array([centre(name) for name in free]))
            farthest = int(best.argmax())
            distance, cell, spare = float(best[farthest]), logic[farthest], free[nearest[farthest]]
            beyond = int((best > arguments.reach).sum())
            lines.append(f"{kind:10} {len(free):5d} {distance:8.1f} {beyond:7d}  {cell:50} {spare}")
            reach[kind] = distance
            if distance > arguments.reach:
                findings.fail(f"reach: {kind}, {cell} is {distance:.1f} um from its nearest free spare {spare}, "
                              f"over {arguments.reach:.0f} um, as are {beyond - 1} more logic cells")

    # Used spares
    if arguments.used_allowed:
        lines.append("")
        lines.append(f"Used spares: {len(used)}")
        for name, description in sorted(used.items()):
            lines.append(f"USED {name} ({components[name][0]}): {' '.join(description)}")

    if not findings.failures:
        farthest = max(reach, key=reach.get)
        lines.append(f"SPARE CHECK PASS: {len(clusters)} clusters, {spares} spare cells, "
                     f"farthest {reach[farthest]:.1f} um ({farthest}), {len(used)} used")
    finish()


if __name__ == "__main__":
    main()
