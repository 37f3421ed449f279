#!/usr/bin/env python3
"""Copy a flat netlist with one register pin tied to a constant, as a bad input for a bench."""

import argparse
import re
import sys

from scan_chains import BUFFER, Netlist


def port_register(netlist, port):
    net = port
    for _ in range(16):
        if net in netlist.alias_of:
            net = netlist.alias_of[net]
            continue
        if net not in netlist.driver:
            break
        instance, _pin = netlist.driver[net]
        if BUFFER.match(netlist.master(instance)):
            net = netlist.pin(instance, "A")
            continue
        if "RESET_B" in netlist.cells[instance][1]:
            return instance
        break
    raise SystemExit(f"no register with a reset drives {port}")


def tie(text, instance, pin, value):
    start = re.search(re.escape(instance) + r"\s+\(", text)
    if not start:
        raise SystemExit(f"instance {instance} not found")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    edited, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        raise SystemExit(f"{instance} has no single pin {pin}")
    return text[:start.start()] + edited + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cut-link", help="CHAIN:POSITION, whose SCD is tied to 0 (positions from scan_in)")
    parser.add_argument("--order", help="chain order from scan_chains.py")
    parser.add_argument("--untie-reset", help="output port, whose register gets RESET_B tied high")
    parser.add_argument("--untie-reset-register", help="register instance that gets RESET_B tied high")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.cut_link:
        chain, position = args.cut_link.split(":")
        instance = None
        with open(args.order) as handle:
            for line in handle:
                fields = line.split(None, 2)
                if fields[0] == chain and fields[1] == position:
                    instance = fields[2].strip()
        if instance is None:
            raise SystemExit(f"chain {chain} has no flop {position}")
        text = tie(text, instance, "SCD", "1'b0")
        print(f"scan input of {instance} (chain {chain}, flop {position}) tied to 0")
    elif args.untie_reset:
        instance = port_register(Netlist(args.netlist), args.untie_reset)
        text = tie(text, instance, "RESET_B", "1'b1")
        print(f"reset of {instance}, which drives {args.untie_reset}, tied inactive")
    elif args.untie_reset_register:
        text = tie(text, args.untie_reset_register, "RESET_B", "1'b1")
        print(f"reset of {args.untie_reset_register} tied inactive")
    else:
        parser.error("give --cut-link, --untie-reset or --untie-reset-register")
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
