#!/usr/bin/env python3
"""Table of a routed revision's pins, read from its DEF, as reStructuredText."""

import argparse
import re
import sys

# Rotations of a pin shape about its placement point, for the orientations
# that DEF defines as plain rotations and mirrors
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}
EDGE_ORDER = ["south", "west", "north", "east"]


def read_def(path):
    """Design name, units, die box and the text of the PINS section."""
    design, units, die, lines = None, None, None, []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if in_pins:
                if line.startswith("END PINS"):
                    break
                lines.append(line)
            elif line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS "):
                in_pins = True
    if not (design and units and die and lines):
        sys.exit(f"{path}: no design, units, die area or PINS section")
    return design, units, die, " ".join(lines)


def parse_pins(text):
    """Each pin's name, direction, use and shapes as (layer, x0, y0, x1, y1) in DEF units."""
    pins = []
    for entry in text.split(";"):
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] != "-":
            continue
        pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "shapes": []}
        local = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("DIRECTION", "USE"):
                pin[token.lower()] = tokens[index + 1]
                index += 2
            elif token == "PORT":
                local = []
                index += 1
            elif token == "LAYER":
                layer = tokens[index + 1]
                numbers = []
                index += 2
                while len(numbers) < 4:
                    if re.fullmatch(r"-?\d+", tokens[index]):
                        numbers.append(int(tokens[index]))
                    index += 1
                local.append((layer, *numbers))
            elif token in ("FIXED", "PLACED", "COVER"):
                x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                if orientation not in ORIENTATIONS:
                    sys.exit(f"pin {pin['name']}: orientation {orientation} is not handled")
                turn = ORIENTATIONS[orientation]
                for layer, x0, y0, x1, y1 in local:
                    (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                    pin["shapes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                index += 6
            else:
                index += 1
        pins.append(pin)
    return pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if y0 <= die[1]:
        return "south"
    if x0 <= die[0]:
        return "west"
    if y1 >= die[3]:
        return "north"
    if x1 >= die[2]:
        return "east"
    return "inside"


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the revision")
    parser.add_argument("output", help="reStructuredText file to write")
    args = parser.parse_args()

    design, units, die, text = read_def(args.def_file)
    pins = parse_pins(text)

    def microns(value):
        return f"{value / units:.2f}"

    signals, supplies = [], []
    for pin in pins:
        if not pin["shapes"]:
            sys.exit(f"pin {pin['name']} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        layer = pin["shapes"][0][0]
        box = (min(shape[1] for shape in pin["shapes"]), min(shape[2] for shape in pin["shapes"]),
               max(shape[3] for shape in pin["shapes"]), max(shape[4] for shape in pin["shapes"]))
        pin.update(layer=layer, x=(box[0] + box[2]) // 2, y=(box[1] + box[3]) // 2, edge=edge_of(box, die))
        signals.append(pin)

    # Order along each edge: west to east on the south and north edges,
    # north to south on the west and east edges
    rows, counts = [], []
    for edge in EDGE_ORDER + ["inside"]:
        on_edge = [pin for pin in signals if pin["edge"] == edge]
        if not on_edge:
            continue
        along = "x" if edge in ("south", "north") else "y"
        if along == "x":
            on_edge.sort(key=lambda pin: (pin["x"], pin["y"]))
        else:
            on_edge.sort(key=lambda pin: (-pin["y"], pin["x"]))
        places = [pin[along] for pin in on_edge]
        gaps = [abs(b - a) for a, b in zip(places, places[1:])] or [0]
        layers = ", ".join(sorted({pin["layer"] for pin in on_edge}))
        counts.append((edge, len(on_edge), layers, f"{microns(places[0])} to {microns(places[-1])}",
                       f"{microns(min(gaps))} to {microns(max(gaps))}"))
        for order, pin in enumerate(on_edge, 1):
            rows.append((edge, order, pin["name"], pin["direction"].lower(), microns(pin["x"]), microns(pin["y"]), pin["layer"]))

    supply_rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        # A strap is drawn as its full length and its two ends; the widest
        # shapes along the height are the straps
        height = max(shape[4] - shape[2] for shape in pin["shapes"])
        straps = sorted({(shape[1] + shape[3]) // 2 for shape in pin["shapes"] if shape[4] - shape[2] == height})
        pitches = sorted({b - a for a, b in zip(straps, straps[1:])})
        pitch = microns(pitches[0]) if len(pitches) == 1 else "varies"
        layers = ", ".join(sorted({shape[0] for shape in pin["shapes"]}))
        supply_rows.append((pin["name"], pin["use"].lower(), layers, len(straps), microns(straps[0]), microns(straps[-1]), pitch))

    lines = [f".. Generated by scripts/pin_table.py from {args.def_file}; do not edit.", ""]
    title = f"Pins of {design}"
    lines += [title, "=" * len(title), ""]
    lines += [f"This table is generated by ``scripts/pin_table.py`` from the routed DEF "
              f"(``{args.def_file}``). The die is {microns(die[2] - die[0])} x {microns(die[3] - die[1])} um, "
              "and positions are pin centres from its lower left corner. The order runs west to east "
              "on the south and north edges and north to south on the west and east edges.", ""]
    lines += table(("edge", "pins", "layers", "first to last (um)", "pitch (um)"), counts)
    lines += ["", "Supplies", "--------", "",
              "Each supply pin is a set of vertical straps over the whole height of the die.", ""]
    lines += table(("pin", "use", "layer", "straps", "first x (um)", "last x (um)", "pitch (um)"), supply_rows)
    lines += ["", "Signals", "-------", ""]
    lines += table(("edge", "order", "pin", "direction", "x (um)", "y (um)", "layer"), rows)

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
