#!/usr/bin/env python3
"""Copy a netlist with the A1 and B1 inputs of one AND-OR or OR-AND gate swapped."""

import argparse
import re
import sys

NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cells", default="sg13g2_a21o_,sg13g2_a21oi_,sg13g2_o21ai_",
                        help="starts of the cell names to take, any drive strength, in order of preference")
    parser.add_argument("--macros", default="RM_IHPSG13_")
    arguments = parser.parse_args()

    with open(arguments.source) as netlist:
        text = netlist.read()

    # A gate that drives a macro pin directly, so that the fault shows in the first cycle
    macro_nets = set()
    for macro in re.finditer(r"^\s*" + arguments.macros + r"\S*\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        macro_nets.update(re.findall(NAME, macro.group(1)))
    found = None
    for cell in arguments.cells.split(","):
        for instance in re.finditer(r"^\s*(" + re.escape(cell) + r"\w*)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
            pins = instance.group(3)
            output = re.search(r"\.(?:X|Y)\((.*?)\)", pins)
            a1 = re.search(r"\.A1\((.*?)\)", pins)
            b1 = re.search(r"\.B1\((.*?)\)", pins)
            if output and a1 and b1 and output.group(1).strip() in macro_nets and a1.group(1) != b1.group(1):
                found = instance
                break
        if found:
            break
    if not found:
        print(f"none of {arguments.cells} drives a macro pin")
        return 1
    instance = found

    swapped = pins.replace(a1.group(0), ".A1(\0)").replace(b1.group(0), f".B1({a1.group(1)})")
    swapped = swapped.replace(".A1(\0)", f".A1({b1.group(1)})")
    start, end = instance.span(3)
    with open(arguments.target, "w") as netlist:
        netlist.write(text[:start] + swapped + text[end:])
    print(f"{instance.group(1)} {instance.group(2)}: A1 now {b1.group(1).strip()}, B1 now {a1.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
