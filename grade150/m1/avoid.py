"""Spares to leave out of the next routing round.

Usage: avoid.py DRC_REPORT SPARES_USED CHANGED_NETS TAPS AVOID_LIST
A violation on a changed or tapped net within MARGIN um of a used spare puts that
spare on the list; one on a tap away from the spares puts the tapping spare on
it. Exit 0 when the report is clean, 1 when spares were
added, 2 when a violation on a changed net has no spare near it.
"""
import re
import sys

MARGIN = 2.0

report_path, used_path, changed_path, taps_path, avoid_path = sys.argv[1:6]
changed = set(open(changed_path).read().split())
tapping = {}
for line in open(taps_path):
    if line.strip():
        net, inst = line.split()[:2]
        tapping.setdefault(net, set()).add(inst)
changed |= set(tapping)
used = []
for line in open(used_path):
    name, _, _, x_low, y_low, x_high, y_high = line.split()
    used.append((name, float(x_low), float(y_low), float(x_high), float(y_high)))

text = open(report_path).read()
violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
if text.count("violation type:") != len(violations):
    sys.exit(f"unparsed violations in {report_path}")

avoid = set(open(avoid_path).read().split())
added = set()
stranded = []
for kind, sources, *box in violations:
    nets = {source.split(":", 1)[1] for source in sources.split() if source.startswith("net:")}
    if not nets & changed:
        stranded.append(f"{kind} on held nets {' '.join(sorted(nets))}")
        continue
    x_low, y_low, x_high, y_high = map(float, box)
    near = [name for name, a, b, c, d in used
            if a - MARGIN <= x_high and x_low <= c + MARGIN and b - MARGIN <= y_high and y_low <= d + MARGIN]
    if not near:
        near = sorted(set().union(*(tapping.get(net, set()) for net in nets)))
    if not near:
        stranded.append(f"{kind} on {' '.join(sorted(nets))} at ({x_low}, {y_low}), no spare near")
    added.update(near)

print(f"{len(violations)} violations; spares left out next: {' '.join(sorted(added - avoid)) or 'none'}")
for line in stranded:
    print(f"not mended by another spare: {line}")
with open(avoid_path, "w") as listing:
    listing.writelines(f"{name}\n" for name in sorted(avoid | added))
if not violations:
    sys.exit(0)
sys.exit(2 if stranded or not (added - avoid) else 1)
