#!/usr/bin/env python3
"""Compare two instance power tables by cell and by unit"""

import argparse
import collections
import sys

UNITS = {"w": 1e3, "mw": 1.0}
FIELDS = ("internal", "switching", "leakage", "total")


def fail(message):
    print(f"POWER COMPARE FAIL: {message}")
    sys.exit(1)


def read_table(path):
    """Power in mW by instance, with its cell, from a table whose header names the unit"""
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if len(header) != 6 or header[:2] != ["instance", "cell"]:
            fail(f"{path}: unparsed header {header}")
        scales = []
        for name, field in zip(header[2:], FIELDS):
            stem, _, unit = name.rpartition("_")
            if stem != field or unit not in UNITS:
                fail(f"{path}: unparsed column {name}")
            scales.append(UNITS[unit])
        table = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                values = [float(text) * scale for text, scale in zip(fields[2:], scales)]
            except ValueError:
                fail(f"{path}:{number}: unparsed figure")
            table[fields[0]] = (fields[1], values)
    if not table:
        fail(f"{path} holds no instance")
    return table


def unit_of(instance):
    """First level of the hierarchical name; cells of the top level go under one name"""
    head, dot, _ = instance.partition(".")
    return head if dot else "(top level)"


def group_lines(title, groups, limit):
    rows = sorted(groups.items(), key=lambda item: -abs(item[1][1][3] - item[1][2][3]))
    lines = [title, f"  {'':<36} {'count':>7} {'ours int':>9} {'ours sw':>9} {'theirs int':>10} "
             f"{'theirs sw':>10} {'difference':>10}"]
    for name, (count, ours, theirs) in rows[:limit]:
        lines.append(f"  {name:<36} {count:7d} {ours[0]:9.3f} {ours[1]:9.3f} {theirs[0]:10.3f} {theirs[1]:10.3f} "
                     f"{theirs[3] - ours[3]:+10.3f}")
    return lines


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("ours", help="instance table of the project's own run")
parser.add_argument("theirs", help="instance table to compare with, for example sign-off's power/instances.tsv")
parser.add_argument("--rows", type=int, default=15, help="rows of each grouping")
parser.add_argument("--report", help="file for the report, besides standard output")
args = parser.parse_args()

ours = read_table(args.ours)
theirs = read_table(args.theirs)
common = sorted(set(ours) & set(theirs))
if not common:
    fail("the tables have no instance in common")
changed_cells = [name for name in common if ours[name][0] != theirs[name][0]]
if changed_cells:
    fail(f"{len(changed_cells)} instances have other cells, for example {changed_cells[0]}")

by_cell = collections.defaultdict(lambda: [0, [0.0] * 4, [0.0] * 4])
by_unit = collections.defaultdict(lambda: [0, [0.0] * 4, [0.0] * 4])
totals = [[0.0] * 4, [0.0] * 4]
for name in common:
    for groups, key in ((by_cell, ours[name][0]), (by_unit, unit_of(name))):
        group = groups[key]
        group[0] += 1
        for index in range(4):
            group[1][index] += ours[name][1][index]
            group[2][index] += theirs[name][1][index]
    for index in range(4):
        totals[0][index] += ours[name][1][index]
        totals[1][index] += theirs[name][1][index]

lines = [f"ours   {args.ours}: {len(ours)} instances",
         f"theirs {args.theirs}: {len(theirs)} instances",
         f"in common {len(common)}, only ours {len(set(ours) - set(theirs))}, only theirs {len(set(theirs) - set(ours))}",
         "",
         "Total of the common instances, mW: internal, switching, leakage, total"]
for label, figures in (("ours", totals[0]), ("theirs", totals[1])):
    lines.append(f"  {label:<8}" + "".join(f" {value:9.3f}" for value in figures))
lines.append("")
lines += group_lines("By cell, mW, largest differences first", by_cell, args.rows)
lines.append("")
lines += group_lines("By unit, mW, largest differences first", by_unit, args.rows)
text = "\n".join(lines) + "\n"
if args.report:
    with open(args.report, "w") as handle:
        handle.write(text)
print(text, end="")
