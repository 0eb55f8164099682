#!/usr/bin/env python3
"""Counted power of each revision: sign-off's power without its SRAM figure, plus the SRAMs' counted power"""

import argparse
import json
import os
import re
import sys
import tomllib

WINDOW_TOLERANCE = 0.01


def fail(message):
    print(f"COUNTED POWER FAIL: {message}")
    sys.exit(1)


def check_figures(path):
    """Figures and the power check's status from a sign-off report"""
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{path} holds no power check")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} gives no {name}")
    return figures, power.get("status")


def own_figures(path):
    """Window and power classes of a run of scripts/power_drop.tcl"""
    if not os.path.isfile(path):
        fail(f"no power report {path}")
    with open(path) as handle:
        text = handle.read()
    figures = {}
    match = re.search(r"^SRAM counts .*, window ([0-9.]+) us$", text, re.M)
    if not match:
        fail(f"{path} gives no window")
    figures["window_us"] = float(match.group(1))
    for label, key in (("clock", "clock"), ("sequential", "sequential"), ("combinational", "combinational"),
                       ("SRAMs, timer", "srams_timer"), ("SRAMs, counted", "srams_counted")):
        match = re.search(rf"^  {re.escape(label)} +([-0-9.]+)$", text, re.M)
        if not match:
            fail(f"{path} has no line for {label}")
        figures[key] = float(match.group(1))
    match = re.search(r"^  all +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+)$", text, re.M)
    if not match:
        fail(f"{path} has no total of the SRAMs")
    figures["sram_clock_counted"] = float(match.group(3))
    return figures


def power_limit(toml_file, seen=None):
    """Power goal of the revision's limits, following its includes; None where it has none"""
    seen = set() if seen is None else seen
    if toml_file in seen:
        fail(f"{toml_file} includes itself")
    seen.add(toml_file)
    if not os.path.isfile(toml_file):
        fail(f"no configuration {toml_file}")
    with open(toml_file, "rb") as handle:
        config = tomllib.load(handle)
    for goal in config.get("goal", []):
        if goal.get("figure") == "power_mw":
            if not isinstance(goal.get("max"), (int, float)):
                fail(f"{toml_file}: the power goal has no maximum")
            return float(goal["max"]), toml_file
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        found = power_limit(include, seen)
        if found[0] is not None:
            return found
    return None, None


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("revisions", nargs="+")
parser.add_argument("--signoff-dir", default="build/signoff", help="holds NAME_power/report.json")
parser.add_argument("--power-dir", default="build/power", help="holds NAME/workload.rpt")
parser.add_argument("--config-dir", default="signoff", help="holds NAME.toml")
parser.add_argument("--commit", required=True, help="commit the revisions were built from")
parser.add_argument("--out", required=True)
parser.add_argument("--pending", help="the project's pending list, whose rows may hold a revision over its limit open")
parser.add_argument("--key", action="append", default=[], metavar="NAME=KEY",
                    help="pending key of a revision's counted power")
args = parser.parse_args()

keys = {}
for pair in args.key:
    name, separator, key = pair.partition("=")
    if not separator or not name or not key:
        fail(f"--key {pair} is not NAME=KEY")
    keys[name] = key
pending = {}
if args.pending:
    if not os.path.isfile(args.pending):
        fail(f"no pending list {args.pending}")
    with open(args.pending) as handle:
        for line in handle:
            if line.strip():
                key, _, reason = line.strip().partition(" ")
                pending[key] = reason

rows = []
for name in args.revisions:
    figures, status = check_figures(os.path.join(args.signoff_dir, f"{name}_power", "report.json"))
    own = own_figures(os.path.join(args.power_dir, name, "workload.rpt"))
    check_window_us = figures["workload_ns"] / 1000.0
    if abs(own["window_us"] - check_window_us) > WINDOW_TOLERANCE * check_window_us:
        fail(f"{name}: the SRAM count covers {own['window_us']:.3f} us, sign-off's run {check_window_us:.3f} us")
    limit, limit_file = power_limit(os.path.join(args.config_dir, f"{name}.toml"))
    counted = figures["power_mw"] - figures["macro_power_mw"] + own["srams_counted"]
    rows.append((name, figures, status, own, counted, limit))

header = ["revision", "power_mw", "macro_power_mw", "SRAMs counted", "counted", "limit", "margin",
          "window us", "logic, own run"]
table = []
for name, figures, status, own, counted, limit in rows:
    table.append([name, f"{figures['power_mw']:.2f}", f"{figures['macro_power_mw']:.2f}", f"{own['srams_counted']:.2f}",
                  f"{counted:.2f}", "none" if limit is None else f"{limit:.1f}",
                  "" if limit is None else f"{limit - counted:+.2f}", f"{own['window_us']:.1f}",
                  f"{own['clock'] + own['sequential'] + own['combinational']:.2f}"])
widths = [max(len(row[index]) for row in table + [header]) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [f"Counted power on the sustained workload, mW, revisions built from {args.commit}", "",
         rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in table]
lines += [rule, ""]
lines.append("power_mw and macro_power_mw are sign-off's (--only power); SRAMs counted is the SRAMs' power in the")
lines.append("project's own run on the same workload, each clock edge counted by its port state (scripts/sram_power.py)")
lines.append("and the other pins' part from the timer; counted = power_mw - macro_power_mw + SRAMs counted.")
for name, figures, status, own, counted, limit in rows:
    if status != "pass":
        lines.append(f"{name}: sign-off's power check reads {status}")
# Each revision with a limit is judged on its counted figure. A miss that
# the pending list holds under the revision's key is open; a listed key
# whose revision passes is a stale row and fails, as does any other miss.
failures = 0
if args.pending is not None:
    lines.append("")
for name, figures, status, own, counted, limit in rows:
    if limit is None or args.pending is None:
        continue
    key = keys.get(name)
    listed = key is not None and key in pending
    if counted <= limit:
        if listed:
            lines.append(f"FAIL {name}: {counted:.2f} mW within {limit:.1f} mW, so its pending row {key} must go")
            failures += 1
        else:
            lines.append(f"PASS {name}: {counted:.2f} mW within {limit:.1f} mW")
    elif listed:
        lines.append(f"OPEN {name}: {counted:.2f} mW over {limit:.1f} mW, pending: {key}")
    else:
        lines.append(f"FAIL {name}: {counted:.2f} mW over {limit:.1f} mW")
        failures += 1
text = "\n".join(lines) + "\n"
with open(args.out, "w") as handle:
    handle.write(text)
print(text, end="")
sys.exit(1 if failures else 0)
