"""Puts the routed changed nets and taps of the scratch DEF into the stepping's DEF.

Usage: splice.py CONNECTED_DEF ROUTED_DEF CHANGED_NETS TAPS OUTPUT_DEF
A changed net takes its statement from the scratch DEF. A tapped net keeps
its statement, wires included, and gains the tap's wires. Every other line
of the connected DEF is kept as it is.
"""
import sys


def net_statements(lines):
    """Statements of the NETS section by net name, and the section's span."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    statements = {}
    current = None
    for line in lines[start + 1:end]:
        text = line.strip()
        if current is None:
            if not text.startswith("- "):
                raise SystemExit(f"unexpected line in NETS: {text[:80]}")
            current = [line]
        else:
            current.append(line)
        if text.endswith(";"):
            name = current[0].split()[1]
            statements[name] = current
            current = None
    if current is not None:
        raise SystemExit("NETS ends inside a statement")
    return start, end, statements


def routed(statement):
    return any("+ ROUTED" in line for line in statement)


connected_path, routed_path, changed_path, taps_path, output_path = sys.argv[1:6]
connected = open(connected_path).read().splitlines(keepends=True)
scratch = open(routed_path).read().splitlines(keepends=True)
changed = open(changed_path).read().split()
taps = [line.split() for line in open(taps_path).read().splitlines() if line.strip()]

start, end, connected_nets = net_statements(connected)
_, _, scratch_nets = net_statements(scratch)
replaced = {}
for name in changed:
    if name not in connected_nets:
        raise SystemExit(f"{name} is not in the connected DEF")
    if routed(connected_nets[name]):
        raise SystemExit(f"{name} still has wires in the connected DEF")
    if name not in scratch_nets or not routed(scratch_nets[name]):
        raise SystemExit(f"{name} has no routing in the scratch DEF")
    replaced[name] = scratch_nets[name]

for index, (name, *_) in enumerate(taps):
    tap = scratch_nets.get(f"tap_{index}")
    if tap is None or not routed(tap):
        raise SystemExit(f"tap_{index} onto {name} has no routing in the scratch DEF")
    statement = replaced.get(name, connected_nets[name])
    if not routed(statement):
        raise SystemExit(f"{name} has no wires to tap")
    wires = "".join(tap)
    wires = wires[wires.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()
    text = "".join(statement).rstrip()
    if not text.endswith(";"):
        raise SystemExit(f"{name} does not end with ;")
    replaced[name] = [text[:-1].rstrip() + "\n      NEW" + wires + " ;\n"]

output = connected[:start + 1]
for name, statement in connected_nets.items():
    output.extend(replaced.get(name, statement))
output.extend(connected[end:])
open(output_path, "w").writelines(output)
print(f"spliced {len(changed)} nets and {len(taps)} taps into {output_path}")
