#!/usr/bin/env python3
"""Scan chains, output flops and register positions of a routed netlist, and faulty copies of it."""

import argparse
import re
import sys

CHAIN_PORTS = 8
REGISTER_CLOCK_CHAIN = 7
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]*?)\s*\)")


def net_name(text):
    return text.strip()


def register_name(instance):
    """RTL register of a flop instance, without the escape and the mapped cell's suffix."""
    return instance.lstrip("\\").split("$")[0]


def reset_value(instance):
    match = re.search(r"\$_DFFE?_[PN][PN]([01])", instance)
    return int(match.group(1)) if match else None


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.spans = {}
        self.drivers = {}
        self.loads = {}
        self.header_end = None
        position = 0
        for statement in self.text.split(";"):
            start = position
            position += len(statement) + 1
            match = STATEMENT.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                if self.header_end is None and statement.lstrip().startswith("module"):
                    self.header_end = position
                continue
            cell, name, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.strip():
                    pins[pin] = net_name(net)
            name = net_name(name)
            self.cells[name] = (cell, pins)
            self.spans[name] = (start, position - 1)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_scan_flop(self, name):
        return "SCD" in self.cells[name][1] and "Q" in self.cells[name][1]

    # Buffers, delay cells and inverters pass a scan bit on
    def through(self, name):
        cell = self.cells[name][0]
        if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return "X", False
        if cell.startswith("sg13g2_inv_"):
            return "Y", True
        return None, False

    def scan_successors(self, net):
        """Scan inputs and chain outputs reached from a net, with their polarity."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                found.append(("port", int(match.group(1)), inverted))
            for name, pin in self.loads.get(current, []):
                if pin == "SCD" and self.is_scan_flop(name):
                    found.append(("flop", name, inverted))
                    continue
                output, inverts = self.through(name)
                if output and pin == "A" and output in self.cells[name][1]:
                    pending.append((self.cells[name][1][output], inverted ^ inverts))
        return found

    def clock_root(self, name):
        net = self.cells[name][1].get("CLK")
        for _ in range(64):
            if net is None:
                return "?"
            if net not in self.drivers:
                return net
            driver = self.drivers[net][0]
            pins = self.cells[driver][1]
            net = pins.get("CLK", pins.get("A"))
        return "?"

    def chains(self):
        """Each chain from scan_in to scan_out, with its flops, polarity and faults."""
        result = []
        for index in range(CHAIN_PORTS):
            flops = []
            polarity = []
            inverted = False
            faults = []
            net = f"scan_in[{index}]"
            while True:
                successors = self.scan_successors(net)
                ports = [entry for entry in successors if entry[0] == "port"]
                cells = [entry for entry in successors if entry[0] == "flop"]
                if ports:
                    if ports[0][1] != index:
                        faults.append(f"reaches scan_out[{ports[0][1]}]")
                    inverted ^= ports[0][2]
                if len(cells) > 1:
                    faults.append(f"forks after {len(flops)} flops")
                if not cells or ports:
                    if not ports:
                        faults.append(f"stops after {len(flops)} flops without reaching scan_out[{index}]")
                    break
                kind, name, inverts = cells[0]
                if name in flops:
                    faults.append(f"loops back at {name}")
                    break
                flops.append(name)
                inverted ^= inverts
                polarity.append(inverted)
                net = self.cells[name][1]["Q"]
            clocks = sorted({self.clock_root(name) for name in flops})
            result.append({"index": index, "flops": flops, "polarity": polarity,
                           "inverted": inverted, "clocks": clocks, "faults": faults})
        return result

    def output_flop(self, port):
        net = port
        for _ in range(16):
            name = self.drivers[net][0]
            if self.is_scan_flop(name):
                return name
            output, _ = self.through(name)
            if not output:
                raise SystemExit(f"{port} is driven by {name}, which is neither a buffer nor a flop")
            net = self.cells[name][1]["A"]
        raise SystemExit(f"no flop found behind {port}")

    def reconnect(self, name, pin, new_net, output):
        """Writes a copy with one pin of one cell on a new, undriven net."""
        start, end = self.spans[name]
        statement = self.text[start:end]
        old = self.cells[name][1][pin]
        pattern = re.compile(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(old)))
        changed, count = pattern.subn(f".{pin}({new_net})", statement)
        if count != 1:
            raise SystemExit(f"pin {pin} of {name} not found")
        text = (self.text[:self.header_end] + f"\n wire {new_net};" +
                self.text[self.header_end:start] + changed + self.text[end:])
        with open(output, "w") as handle:
            handle.write(text)
        return old

    def tie_high(self, names, pin, output):
        """Writes a copy with one pin of each named cell tied to 1."""
        text = self.text
        for name in sorted(names, key=lambda name: self.spans[name][0], reverse=True):
            start, end = self.spans[name]
            pattern = re.compile(r"\.%s\s*\(\s*%s\s*\)" % (pin, re.escape(self.cells[name][1][pin])))
            changed, count = pattern.subn(f".{pin}(1'b1)", text[start:end])
            if count != 1:
                raise SystemExit(f"pin {pin} of {name} not found")
            text = text[:start] + changed + text[end:]
        with open(output, "w") as handle:
            handle.write(text)


def write_include(chains, path, source):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(str(int(chain["inverted"])) for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"// Scan chains traced from {source}\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")


def selected(name, prefixes):
    return any(name == prefix or name.startswith((prefix + ".", prefix + "[")) for prefix in prefixes)


# A register that resets to 1 on a cell that only resets to 0 is held as its
# complement, and likewise the other way round.
def holds_complement(netlist, instance):
    value = reset_value(instance)
    pins = netlist.cells[instance][1]
    if value == 1 and "SET_B" not in pins:
        return True
    return value == 0 and "SET_B" in pins and "RESET_B" not in pins


def write_flops(netlist, entries, path, source):
    def column(key):
        return ", ".join(str(int(entry[key])) for entry in entries)
    names = ", ".join(f'"{entry["name"]}"' for entry in entries)
    with open(path, "w") as handle:
        handle.write(f"// Chain positions of the selected flops, traced from {source} by scripts/netlist_trace.py\n")
        handle.write(f"localparam int FLOP_COUNT = {len(entries)};\n")
        handle.write(f"localparam string FLOP_NAME [FLOP_COUNT] = '{{{names}}};\n")
        handle.write(f"localparam int FLOP_CHAIN [FLOP_COUNT] = '{{{column('chain')}}};\n")
        handle.write(f"localparam int FLOP_POSITION [FLOP_COUNT] = '{{{column('position')}}};\n")
        handle.write(f"localparam bit FLOP_SHIFT_INVERTED [FLOP_COUNT] = '{{{column('shift_inverted')}}};\n")
        handle.write(f"localparam bit FLOP_COMPLEMENT [FLOP_COUNT] = '{{{column('complement')}}};\n\n")
        handle.write("function automatic logic flop_output(int index);\n  case (index)\n")
        for index, entry in enumerate(entries):
            handle.write(f"    {index}: return dut.{entry['instance']} .Q;\n")
        handle.write("    default: return 1'bx;\n  endcase\nendfunction\n")


def command_flops(arguments):
    netlist = Netlist(arguments.netlist)
    entries = []
    for chain in netlist.chains():
        for position, (instance, inverted) in enumerate(zip(chain["flops"], chain["polarity"])):
            name = register_name(instance)
            if selected(name, arguments.select):
                entries.append({"name": name, "instance": instance, "chain": chain["index"],
                                "position": position, "shift_inverted": inverted,
                                "complement": holds_complement(netlist, instance)})
    entries.sort(key=lambda entry: entry["name"])
    missing = [prefix for prefix in arguments.select if not any(selected(entry["name"], [prefix]) for entry in entries)]
    for prefix in arguments.select:
        found = [entry for entry in entries if selected(entry["name"], [prefix])]
        chains = sorted({entry["chain"] for entry in found})
        complements = sum(entry["complement"] for entry in found)
        print(f"{prefix}: {len(found)} flops on chain {', '.join(map(str, chains)) or 'none'}"
              f"{f', {complements} held as complement' if complements else ''}")
    write_flops(netlist, entries, arguments.include, arguments.netlist)
    if missing:
        print(f"FAIL: no flop found for {', '.join(missing)}")
        return 1
    return 0


def command_unreset(arguments):
    netlist = Netlist(arguments.netlist)
    victims = [name for name in netlist.cells
               if netlist.is_scan_flop(name) and reset_value(name) is not None
               and selected(register_name(name), arguments.select)]
    if not victims:
        raise SystemExit(f"no flop with a reset found for {', '.join(arguments.select)}")
    netlist.tie_high(victims, "RESET_B", arguments.output)
    print(f"{', '.join(arguments.select)}: reset inputs of {len(victims)} flops tied to 1")
    return 0


def command_chains(arguments):
    netlist = Netlist(arguments.netlist)
    chains = netlist.chains()
    problems = 0
    on_chain = set()
    for chain in chains:
        on_chain.update(chain["flops"])
        expected = "reg_clk" if chain["index"] == REGISTER_CLOCK_CHAIN else "clk"
        faults = list(chain["faults"])
        if chain["clocks"] != [expected]:
            faults.append(f"clocked from {', '.join(chain['clocks']) or 'nothing'}, not {expected} alone")
        problems += len(faults)
        print(f"chain {chain['index']}: {len(chain['flops'])} flops on {', '.join(chain['clocks'])}"
              f"{', inverting' if chain['inverted'] else ''}"
              f"{''.join('; ' + fault for fault in faults)}")
    scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
    left_out = [name for name in scan_flops if name not in on_chain]
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chain)}, on no chain: {len(left_out)}")
    for name in left_out[:10]:
        print(f"  not on a chain: {name}")
    problems += len(left_out)
    write_include(chains, arguments.include, arguments.netlist)
    if problems:
        print(f"FAIL: {problems} chain faults")
        return 1
    return 0


def command_cut(arguments):
    netlist = Netlist(arguments.netlist)
    flops = netlist.chains()[arguments.chain]["flops"]
    victim = flops[len(flops) // 2]
    old = netlist.reconnect(victim, "SCD", "scan_link_cut", arguments.output)
    print(f"chain {arguments.chain}: scan input of flop {len(flops) // 2 + 1} of {len(flops)} "
          f"({victim}) moved from {old} to an undriven net")
    return 0


def command_float(arguments):
    netlist = Netlist(arguments.netlist)
    victim = netlist.output_flop(arguments.port)
    old = netlist.reconnect(victim, "D", "floating_data", arguments.output)
    print(f"{arguments.port}: data input of its flop ({victim}) moved from {old} to an undriven net")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains", help="trace the chains and write their lengths as an include")
    chains.add_argument("netlist")
    chains.add_argument("include")
    cut = commands.add_parser("cut", help="copy with one chain link cut")
    cut.add_argument("netlist")
    cut.add_argument("output")
    cut.add_argument("--chain", type=int, default=3)
    floating = commands.add_parser("float", help="copy with an output flop's data on an undriven net")
    floating.add_argument("netlist")
    floating.add_argument("output")
    floating.add_argument("--port", default="dfr_ready")
    flops = commands.add_parser("flops", help="write the chain positions of the selected registers as an include")
    flops.add_argument("netlist")
    flops.add_argument("include")
    flops.add_argument("--select", nargs="+", required=True, help="register names or hierarchy prefixes")
    unreset = commands.add_parser("unreset", help="copy with the reset inputs of the selected registers tied off")
    unreset.add_argument("netlist")
    unreset.add_argument("output")
    unreset.add_argument("--select", nargs="+", required=True, help="register names or hierarchy prefixes")
    arguments = parser.parse_args()
    handlers = {"chains": command_chains, "cut": command_cut, "float": command_float,
                "flops": command_flops, "unreset": command_unreset}
    return handlers[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
