#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in through SCD and Q to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdf")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyg)")
INVERTER = re.compile(r"sg13g2_inv_")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")
CLOCKS = {"clk": 0, "axi_aclk": 1}
RESETS = ("rst_n", "axi_aresetn")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")\s*$", re.S)


def net_name(text):
    """An escaped name ends at white space; a bit select may follow it."""
    text = text.strip()
    if text.startswith("\\"):
        words = text.split()
        return words[0] + (words[1] if len(words) > 1 and words[1].startswith("[") else "")
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        self.cells = {}                 # instance: (master, {pin: net})
        self.loads = defaultdict(list)  # net: [(instance, pin)]
        self.driver = {}                # net: (instance, pin)
        self.aliases = defaultdict(list)  # net: [nets that an assign copies it to]
        self.alias_of = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split(";")
        outputs = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
        for statement in body:
            statement = statement.strip()
            if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule", "inout")):
                continue
            match = ASSIGN.match(statement)
            if match:
                target, source = net_name(match.group(1)), net_name(match.group(2))
                self.aliases[source].append(target)
                self.alias_of[target] = source
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if not net or net.startswith("{"):
                    continue
                net = net_name(net)
                pins[pin] = net
                if pin in outputs or (master.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.cells[name] = (master, pins)

    def master(self, instance):
        return self.cells[instance][0]

    def pin(self, instance, pin):
        return self.cells[instance][1].get(pin)

    def next_links(self, net):
        """SCD pins and scan_out bits that a net reaches across buffers, inverters and assigns."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            match = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if match:
                found.append(("port", int(match.group(1)), inverted))
            for alias in self.aliases.get(current, []):
                stack.append((alias, inverted))
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, inverted))
                elif pin == "A" and BUFFER.match(master):
                    stack.append((self.pin(instance, "X"), inverted))
                elif pin == "A" and INVERTER.match(master):
                    stack.append((self.pin(instance, "Y"), 1 - inverted))
        return found

    def source(self, net, through_gates):
        """The port that a net leads back to across buffers and inverters (and clock gates)."""
        for _ in range(64):
            if net in self.alias_of:
                net = self.alias_of[net]
                continue
            if net not in self.driver:
                return net
            instance, pin = self.driver[net]
            master = self.master(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin(instance, "A")
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pin(instance, "CLK")
            else:
                return None
        return None


def trace(netlist, chain):
    start = f"scan_in[{chain}]"
    flops, inverted = [], 0
    links = netlist.next_links(start)
    while True:
        if len(links) != 1:
            names = ", ".join(str(link[1]) for link in links) or "nothing"
            where = flops[-1] if flops else start
            raise ValueError(f"chain {chain}: {where} leads to {len(links)} scan inputs ({names})")
        kind, target, parity = links[0]
        inverted ^= parity
        if kind == "port":
            if target != chain:
                raise ValueError(f"chain {chain} ends on scan_out[{target}]")
            return flops, inverted
        if target in flops or len(flops) > 100000:
            raise ValueError(f"chain {chain} runs in a loop at {target}")
        flops.append(target)
        links = netlist.next_links(netlist.pin(target, "Q"))


def plain(name):
    return name.replace("\\", "")


def stitch_report(path):
    chains = {}
    pattern = re.compile(r"scan chain (\d+): (\d+) flops, (\S+) to (\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), match.group(3), match.group(4))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True, help="numbers for the testbench")
    parser.add_argument("--order", help="every chain's flops, in shift order")
    parser.add_argument("--report", help="log of the stitch, whose lengths and ends must match")
    parser.add_argument("--max-length", type=int, default=700)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    count = 0
    while f"scan_in[{count}]" in netlist.loads:
        count += 1
    faults = []
    if count == 0:
        faults.append("no scan_in port drives anything")

    chains = []
    for chain in range(count):
        try:
            flops, inverted = trace(netlist, chain)
        except ValueError as error:
            faults.append(str(error))
            chains.append(None)
            continue
        clocks = set()
        raw = []
        for position, flop in enumerate(flops):
            clocks.add(netlist.source(netlist.pin(flop, "CLK"), through_gates=True))
            reset = netlist.pin(flop, "RESET_B")
            if reset is not None and netlist.source(reset, through_gates=False) in RESETS:
                raw.append(position)
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            faults.append(f"chain {chain}: clocks {sorted(str(clock) for clock in clocks)}")
        if inverted:
            faults.append(f"chain {chain}: scan_out is inverted")
        if len(flops) > args.max_length:
            faults.append(f"chain {chain}: {len(flops)} flops, over {args.max_length}")
        chains.append((flops, clocks.pop() if len(clocks) == 1 else None, inverted, raw))

    # Every scan flop on exactly one chain
    on_chains = sum(len(entry[0]) for entry in chains if entry)
    scan_flops = sum(1 for master, _ in netlist.cells.values() if SCAN_FLOP.match(master))
    if not faults and on_chains != scan_flops:
        faults.append(f"{scan_flops} scan flops, {on_chains} on chains")

    if args.report:
        reported = stitch_report(args.report)
        if len(reported) != count:
            faults.append(f"the stitch reported {len(reported)} chains, the netlist has {count}")
        for chain, entry in enumerate(chains):
            if entry is None or chain not in reported:
                continue
            length, first, last = reported[chain]
            flops = entry[0]
            if length != len(flops):
                faults.append(f"chain {chain}: {len(flops)} flops, the stitch reported {length}")
            elif (plain(first), plain(last)) != (plain(flops[0]), plain(flops[-1])):
                faults.append(f"chain {chain}: runs {flops[0]} to {flops[-1]}, the stitch reported {first} to {last}")

    # Table: chain count, then for each chain its index, length, clock, inversion,
    # count of raw-reset flops and their positions counted from scan_in
    with open(args.table, "w") as handle:
        handle.write(f"{count}\n")
        for chain, entry in enumerate(chains):
            if entry is None:
                handle.write(f"{chain} 0 0 0 0\n")
                continue
            flops, clock, inverted, raw = entry
            fields = [chain, len(flops), CLOCKS.get(clock, 9), inverted, len(raw)] + raw
            handle.write(" ".join(str(field) for field in fields) + "\n")
    if args.order:
        with open(args.order, "w") as handle:
            for chain, entry in enumerate(chains):
                for position, flop in enumerate(entry[0] if entry else []):
                    handle.write(f"{chain} {position} {flop}\n")

    for chain, entry in enumerate(chains):
        if entry:
            flops, clock, inverted, raw = entry
            print(f"chain {chain}: {len(flops)} flops on {clock}, raw reset at {raw or 'none'}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{count} chains, {on_chains} of {scan_flops} scan flops, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
