#!/usr/bin/env python3
"""Activity of all eight banks under test, made from a test of banks 0 to 3"""

import argparse
import re
import sys

MACRO = "u_histogram.g_bank[{}].u_bank.u_sram.u_macro"


def fail(message):
    print(f"ACTIVITY FAIL: {message}")
    sys.exit(1)


def tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+(?::\d+)?\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[{}(),.;]")
    for match in pattern.finditer(text):
        yield match.group(0)


def macro_connections(netlist, name):
    """Net of each pin bit of one instance, as {(pin, bit): net}"""
    start = netlist.find("\\" + name + " ")
    if start < 0:
        fail(f"no instance {name} in the netlist")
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
    return connections


def parse_header(handle):
    """Header lines, the dut's net codes and each macro scope's pin codes"""
    header = []
    scopes = []
    net_codes = {}
    pin_codes = {}
    var = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[[^\]]*\])?\s+\$end")
    for line in handle:
        header.append(line)
        text = line.decode(errors="replace")
        if text.startswith("$scope"):
            scopes.append(text.split()[2])
        elif text.startswith("$upscope"):
            scopes.pop()
        elif text.startswith("$var"):
            match = var.match(text)
            if not match:
                fail(f"unparsed line: {text.strip()}")
            width, code, name = match.groups()
            if len(scopes) >= 1 and scopes[-1] == args.dut:
                net_codes[name] = (code, int(width))
            elif len(scopes) >= 2 and scopes[-2] == args.dut:
                pin_codes.setdefault(scopes[-1], {})[name] = (code, int(width))
        elif text.startswith("$enddefinitions"):
            return header, net_codes, pin_codes
    fail("no $enddefinitions in the dump")


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("netlist")
parser.add_argument("vcd_in")
parser.add_argument("vcd_out")
parser.add_argument("--dut", default="dut", help="scope of the design in the dump")
args = parser.parse_args()

with open(args.netlist) as handle:
    netlist = handle.read()

with open(args.vcd_in, "rb") as source:
    header, net_codes, pin_codes = parse_header(source)

    # Each SRAM pin of bank K + 4 and the net on it take the identifier code
    # of the same pin and net of bank K, so that banks 4 to 7 repeat banks 0
    # to 3 cycle for cycle. Nets shared by both banks keep their code.
    remap = {}
    for bank in range(4):
        tested = MACRO.format(bank)
        copy = MACRO.format(bank + 4)
        tested_nets = macro_connections(netlist, tested)
        copy_nets = macro_connections(netlist, copy)
        if tested_nets.keys() != copy_nets.keys():
            fail(f"{tested} and {copy} have different pins")
        for key, net in copy_nets.items():
            if net == tested_nets[key] or "'" in net:
                continue
            if net not in net_codes or tested_nets[key] not in net_codes:
                fail(f"net {net} or {tested_nets[key]} of pin {key[0]} is not a one-bit signal of the dump")
            remap[net_codes[net][0]] = net_codes[tested_nets[key]][0]
        if tested not in pin_codes or copy not in pin_codes:
            fail(f"no scope {tested} or {copy} in the dump")
        for pin, (code, width) in pin_codes[copy].items():
            if pin not in pin_codes[tested] or pin_codes[tested][pin][1] != width:
                fail(f"pin {pin} of {copy} has no equal in {tested}")
            if code != pin_codes[tested][pin][0]:
                remap[code] = pin_codes[tested][pin][0]

    # A code may be given up only if it is no target itself
    for code in list(remap):
        if code in remap.values():
            fail(f"code {code} is both given up and kept")

    var = re.compile(rb"^(\$var\s+\S+\s+\d+\s+)(\S+)(\s.*)$", re.S)
    changed = 0
    with open(args.vcd_out, "wb") as target:
        for line in header:
            match = var.match(line)
            if match and match.group(2).decode() in remap:
                line = match.group(1) + remap[match.group(2).decode()].encode() + match.group(3)
                changed += 1
            target.write(line)

        # Value changes of the codes given up are dropped
        dropped_codes = {code.encode() for code in remap}
        dropped = 0
        for line in source:
            first = line[:1]
            if first in b"01xzXZ":
                code = line[1:].rstrip()
            elif first in b"bBrR":
                code = line.split()[-1]
            else:
                target.write(line)
                continue
            if code in dropped_codes:
                dropped += 1
                continue
            target.write(line)

print(f"banks 4 to 7 follow banks 0 to 3: {len(remap)} codes given up, {changed} variables moved, {dropped} changes dropped")
