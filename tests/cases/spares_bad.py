#!/usr/bin/env python3
"""Copy of a DEF with three faults in one spare cluster, for check_spares."""

import argparse
import re
import sys


def span(text, name):
    """Start and end of a DEF section's body."""
    head = re.search(rf"^[ \t]*{name}[ \t]+\d+[ \t]*;[ \t]*\n", text, re.M)
    end = re.compile(rf"^[ \t]*END[ \t]+{name}\b", re.M).search(text, head.end()) if head else None
    if not end:
        sys.exit(f"spares_bad: no {name} section")
    return head.start(), head.end(), end.start()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="DEF with spare clusters")
    parser.add_argument("output", help="perturbed DEF to write")
    parser.add_argument("--cluster", help="cluster to change, spare_NN; the first one by default")
    arguments = parser.parse_args()

    with open(arguments.input) as handle:
        text = handle.read()

    # Both NAND2 spares of the cluster removed
    head, start, end = span(text, "COMPONENTS")
    components = text[start:end]
    cluster = arguments.cluster
    if cluster is None:
        first = re.search(r"^[ \t]*-[ \t]+(spare_\d+)_", components, re.M)
        if not first:
            sys.exit("spares_bad: the DEF has no spare cells")
        cluster = first.group(1)
    nand = re.compile(rf"^[ \t]*-[ \t]+({cluster}_nand2_1_\d+)\s[^;]*;[ \t]*\n", re.M)
    removed = nand.findall(components)
    if len(removed) != 2:
        sys.exit(f"spares_bad: {cluster} has {len(removed)} nand2_1 spares, not 2")
    components = nand.sub("", components)

    # One XOR2 spare moved onto the first SRAM
    sram = re.search(r"^[ \t]*-[ \t]+\S+[ \t]+RM_\S+[^;]*?\(\s*(\d+)\s+(\d+)\s*\)", components, re.M)
    xor = re.search(rf"^([ \t]*-[ \t]+{cluster}_xor2_1_\d+[ \t]+\S+[^;]*?\(\s*)(\d+)\s+(\d+)(\s*\))", components, re.M)
    if not sram or not xor:
        sys.exit(f"spares_bad: no SRAM or no xor2_1 spare of {cluster}")
    x, y = int(sram.group(1)) + 100000, int(sram.group(2)) + 100000
    components = components[:xor.start(2)] + f"{x} {y}" + components[xor.end(3):]
    count = int(text[head:start].split()[1]) - len(removed)
    text = text[:head] + f"COMPONENTS {count} ;\n" + components + text[end:]

    head, start, end = span(text, "NETS")
    nets = re.sub(rf"\s*\(\s*{cluster}_nand2_1_\d+\s+\S+\s*\)", "", text[start:end])

    # One spare input moved from its tie onto the first logic net
    pin = re.search(rf"\s*\(\s*({cluster}_inv_1_\d+)\s+(\S+)\s*\)", nets)
    if not pin:
        sys.exit(f"spares_bad: no inverter input of {cluster} on a net")
    nets = nets[:pin.start()] + nets[pin.end():]
    for net in re.finditer(r"^[ \t]*-[ \t]+(\S+)([^;]*);", nets, re.M):
        body = net.group(2)
        loads = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", body.split("+")[0])
        if net.group(1).startswith("spare_") or re.search(r"\+\s+USE\s+(CLOCK|POWER|GROUND)", body):
            continue
        if any(instance != "PIN" and not instance.startswith("spare_") for instance in loads):
            break
    else:
        sys.exit("spares_bad: no logic net found")
    nets = nets[:net.end(1)] + f" ( {pin.group(1)} {pin.group(2)} )" + nets[net.end(1):]
    text = text[:start] + nets + text[end:]

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"spares_bad: removed {' and '.join(removed)}; moved {pin.group(1)}/{pin.group(2)} onto net {net.group(1)}; "
          f"moved {cluster}'s xor2_1 onto an SRAM")


if __name__ == "__main__":
    main()
