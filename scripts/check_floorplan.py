#!/usr/bin/env python3
"""Hold a placed jxbar DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.04
CHANNEL_MIN = 80.0
PAIR_GAP = (5.0, 20.0)
SPINE_SHARE = 0.80
GATE_CLEARANCE = 120.0
AXI_CHAINS = 1
CHAIN_MAX = 700
HOLD_SHARE = 0.10
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = ["Metal1", "Metal4", "Metal5", "TopMetal1"]
SOUTH_PORTS = ("ptp_", "s_axi_", "scan_", "clk", "axi_aclk", "rst_n", "axi_aresetn")

failures = []
misses = []
# Misses that the project lists in signoff/pending, by check name and pending row
LISTED_ROWS = {"utilization": "utilization-over-52", "chains": "scan-chains-over-700"}
listed = set()
pending_rows = set()


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def miss(check, message):
    # A listed miss is still printed; only its pending row keeps it from failing the run
    row = LISTED_ROWS[check]
    if check in listed and row in pending_rows:
        misses.append(message)
        print(f"MISS {message} (listed in signoff/pending as {row})")
    else:
        fail(message)


def note(message):
    print("     " + message)


# LEF: sizes and pin directions of cells and macros
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF: the sections that the checks read
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special_layers": set()}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            words = stripped.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
                continue
            if words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", stripped)]
                design["die"] = numbers[:4]
                continue
            if words[0] == "ROW":
                design["rows"].append(words)
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                statement = ""
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, text):
    dbu = design["dbu"]
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if match:
            design["components"][match.group(1)] = {
                "master": match.group(2),
                "xy": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
                "orient": ORIENT.get(place.group(4), place.group(4)) if place else None,
            }
    elif section == "PINS":
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
            return
        layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if match:
            design["pins"][match.group(1)] = {
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "xy": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            }
    elif section == "NETS":
        match = re.match(r"-\s+(\S+)", text)
        if match:
            body = text.split("+")[0]
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    elif section == "SPECIALNETS":
        # A width of 0 marks a via of a stack, not a wire on that layer
        for layer, width in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(\S+)\s+(\d+)", text):
            if int(width) > 0:
                design["special_layers"].add(layer)
    elif section == "BLOCKAGES":
        if text.startswith("- PLACEMENT"):
            numbers = [int(value) / dbu for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in value]
            partial = re.search(r"\+\s+PARTIAL\s+(\S+)", text)
            soft = "+ SOFT" in text
            design["blockages"].append({"box": numbers[:4], "partial": float(partial.group(1)) if partial else None, "soft": soft})


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as makefile:
            for line in makefile:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip()
    return settings


def footprint(master, orient):
    width, height = master["size"]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        return height, width
    return width, height


# DEF orientations by the names that the flow's scripts use
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
# Pin edge of a kit SRAM, whose pins lie on its bottom edge in R0
PIN_EDGE = {"R0": "south", "MX": "north", "R90": "east", "R270": "west", "R180": "north", "MY": "south",
            "MXR90": "west", "MYR90": "east"}


def check_macros(design, masters, core):
    core_lx, core_ly, core_ux, core_uy = core
    rams = {}
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13_"):
            if component["xy"] is None:
                fail(f"macro {name} is not placed")
                continue
            width, height = footprint(masters[component["master"]], component["orient"])
            x, y = component["xy"]
            rams[name] = {"box": (x, y, x + width, y + height), "orient": component["orient"], "master": component["master"]}
    crosspoints = sorted((ram["box"][1], name) for name, ram in rams.items() if "_2P_" in ram["master"])
    gates = [name for name, ram in rams.items() if "_1P_" in ram["master"]]
    if len(crosspoints) != 12 or len(gates) != 4:
        fail(f"expected 12 two-port and 4 single-port SRAMs, found {len(crosspoints)} and {len(gates)}")
        return rams

    # Spine: one column of six facing pairs, lower MX and upper R0
    columns = {round(rams[name]["box"][0], 2) for _, name in crosspoints}
    if len(columns) != 1:
        fail(f"crosspoint SRAMs stand in {len(columns)} columns, not one spine")
    outputs = []
    for slot, (_, name) in enumerate(crosspoints):
        ram = rams[name]
        wanted = "south" if slot % 2 else "north"
        if PIN_EDGE.get(ram["orient"]) != wanted:
            fail(f"crosspoint SRAM {name} in slot {slot} is {ram['orient']}: its pins face {PIN_EDGE.get(ram['orient'])}, not the channel to the {wanted}")
        match = re.search(r"u_xpoint_(\d)_(\d)", name)
        outputs.append(int(match.group(2)) if match else -1)
    if outputs != sorted(outputs):
        fail(f"crosspoints are not grouped by output from south to north: outputs {outputs}")
    channels = []
    gaps = []
    for slot in range(11):
        lower = rams[crosspoints[slot][1]]["box"]
        upper = rams[crosspoints[slot + 1][1]]["box"]
        (channels if slot % 2 == 0 else gaps).append(upper[1] - lower[3])
    for pair, channel in enumerate(channels):
        if channel < CHANNEL_MIN:
            fail(f"channel of pair {pair} is {channel:.1f} um, under {CHANNEL_MIN}")
    for pair, gap in enumerate(gaps):
        if not PAIR_GAP[0] <= gap <= PAIR_GAP[1]:
            fail(f"pairs {pair} and {pair + 1} are {gap:.1f} um apart, outside {PAIR_GAP}")
    spine_ly = rams[crosspoints[0][1]]["box"][1]
    spine_uy = rams[crosspoints[-1][1]]["box"][3]
    share = (spine_uy - spine_ly) / (core_uy - core_ly)
    note(f"spine {spine_uy - spine_ly:.1f} um high ({100 * share:.0f}% of the core), channels {min(channels):.1f} to {max(channels):.1f} um, pair gaps {min(gaps):.1f} to {max(gaps):.1f} um")
    if share < SPINE_SHARE:
        fail(f"spine covers {100 * share:.0f}% of the core height, under {100 * SPINE_SHARE:.0f}%")

    # Gate list SRAMs: rotated pairs at the north ends of the strips, clear of the spine, each
    # with its pins towards the spine
    spine_lx = min(rams[name]["box"][0] for _, name in crosspoints)
    spine_ux = max(rams[name]["box"][2] for _, name in crosspoints)
    for side, members in (("west", [g for g in gates if rams[g]["box"][2] <= spine_lx]),
                          ("east", [g for g in gates if rams[g]["box"][0] >= spine_ux])):
        if len(members) != 2:
            fail(f"the {side} strip holds {len(members)} gate list SRAMs, not a pair")
            continue
        left, right = sorted(members, key=lambda name: rams[name]["box"][0])
        towards = "east" if side == "west" else "west"
        for name in (left, right):
            if PIN_EDGE.get(rams[name]["orient"]) != towards:
                fail(f"gate list SRAM {name} is {rams[name]['orient']}: its pins face {PIN_EDGE.get(rams[name]['orient'])}, not {towards} towards the spine")
        for name in members:
            if core_uy - rams[name]["box"][3] > 10.0:
                fail(f"gate list SRAM {name} is {core_uy - rams[name]['box'][3]:.1f} um below the north edge of the core")
        clearance = spine_lx - rams[right]["box"][2] if side == "west" else rams[left]["box"][0] - spine_ux
        note(f"{side} gate list pair {clearance:.1f} um clear of the spine")
        if clearance < GATE_CLEARANCE:
            fail(f"{side} gate list pair is {clearance:.1f} um from the spine, under {GATE_CLEARANCE}")
    return rams


def check_keepouts(design, masters, rams, settings):
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    intruders = 0
    boxes = [ram["box"] for ram in rams.values()]
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "CORE" or component["xy"] is None:
            continue
        width, height = footprint(master, component["orient"])
        x, y = component["xy"]
        for lx, ly, ux, uy in boxes:
            if x < ux + halo[0] and x + width > lx - halo[0] and y < uy + halo[1] and y + height > ly - halo[1]:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} lies within the halo of a macro at ({lx:.1f}, {ly:.1f})")
    if intruders > 5:
        fail(f"{intruders} cells lie within macro halos in all")
    hard = [block for block in design["blockages"] if block["partial"] is None and not block["soft"]]
    partial = [block for block in design["blockages"] if block["partial"] is not None]
    note(f"halo {halo[0]} x {halo[1]} um, {len(hard)} hard and {len(partial)} partial placement blockages")
    if len(hard) < 5:
        fail(f"{len(hard)} hard blockages, fewer than the five gaps between SRAM pairs")
    if len(partial) < 12:
        fail(f"{len(partial)} partial blockages, fewer than the twelve channel mouths")


def check_utilization(design, masters, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macros += area
        elif master["class"] == "CORE" and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += area
    utilization = (cells + macros) / core_area
    note(f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, cells {cells / 1e6:.3f} mm2, macros {macros / 1e6:.3f} mm2, utilization {100 * utilization:.1f}%")
    die = design["die"]
    dbu = design["dbu"]
    aspect = (die[3] - die[1]) / (die[2] - die[0])
    note(f"die {(die[2] - die[0]) / dbu:.1f} x {(die[3] - die[1]) / dbu:.1f} um, height over width {aspect:.3f}")
    if abs(aspect - 1.5) > 0.01:
        fail(f"die is {aspect:.3f} times taller than wide, not 1.5")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        miss("utilization", f"utilization {100 * utilization:.1f}% is outside {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")


# Hold buffers are the cells that hold repair adds, named hold<N> by the flow
def check_hold_buffers(design, masters):
    cells = 0.0
    hold = 0.0
    count = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "CORE":
            continue
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = master["size"][0] * master["size"][1]
        cells += area
        if re.match(r"hold\d", name):
            hold += area
            count += 1
    share = hold / cells if cells else 1.0
    note(f"hold buffers {count}, {hold:.0f} um2, {100 * share:.2f}% of cell area")
    if share >= HOLD_SHARE:
        fail(f"hold buffers take {100 * share:.2f}% of cell area, at or over {100 * HOLD_SHARE:.0f}%")


def check_pins(design, rams):
    dbu = design["dbu"]
    die_lx, die_ly, die_ux, die_uy = [value / dbu for value in design["die"]]
    gate_bottom = min((ram["box"][1] for ram in rams.values() if "_1P_" in ram["master"]), default=die_uy)

    def edge(pin):
        x, y = pin["xy"]
        distances = {"west": x - die_lx, "east": die_ux - x, "south": y - die_ly, "north": die_uy - y}
        return min(distances, key=distances.get)

    heights = defaultdict(list)
    wrong = 0
    for name, pin in design["pins"].items():
        if pin["xy"] is None:
            fail(f"pin {name} is not placed")
            continue
        if pin["layer"] not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {pin['layer']}, above the signal layers")
        match = re.match(r"(ig|eg)(\d)_", name)
        wanted = ("west" if match.group(1) == "ig" else "east") if match else ("south" if name.startswith(SOUTH_PORTS) else None)
        if wanted is None:
            fail(f"pin {name} belongs to no interface")
        elif edge(pin) != wanted:
            wrong += 1
            if wrong <= 5:
                fail(f"pin {name} is on the {edge(pin)} edge, not the {wanted}")
        if match:
            heights[name[:3]].append(pin["xy"][1])
            if pin["xy"][1] > gate_bottom:
                fail(f"pin {name} lies beside the gate list SRAMs")
    for side in ("ig", "eg"):
        means = [sum(heights[f"{side}{port}"]) / len(heights[f"{side}{port}"]) for port in range(4) if heights[f"{side}{port}"]]
        if means != sorted(means) or len(means) != 4:
            fail(f"{side} port pins are not in port order from south to north")
        else:
            note(f"{side} ports centred at " + ", ".join(f"{mean:.0f}" for mean in means) + " um")


def check_layers(design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    if top not in SIGNAL_LAYERS or bottom not in SIGNAL_LAYERS:
        fail(f"routing layers {bottom} to {top} leave Metal1 to Metal5")
    stray = design["special_layers"] - set(GRID_LAYERS) - {layer for layer in design["special_layers"] if "Via" in layer or "via" in layer}
    if stray:
        fail(f"power grid on {sorted(stray)}, outside {GRID_LAYERS}")
    note(f"signals on {bottom} to {top}, grid on {sorted(layer for layer in design['special_layers'] if 'Via' not in layer)}")


def clock_root(design, masters, pin_nets, drivers, instance):
    net = pin_nets.get((instance, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        ports = [pin for pin, connection in design["pins"].items() if connection["net"] == net]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        net = pin_nets.get((driver, "CLK")) or pin_nets.get((driver, "A"))
    return None


def check_chains(design, masters):
    pin_nets = {}
    drivers = {}
    scd_on = defaultdict(list)
    buffers_on = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            pin_nets[(instance, pin)] = net
            master_name = design["components"].get(instance, {}).get("master", "")
            master = masters.get(master_name)
            if master and master["pins"].get(pin) == "OUTPUT":
                drivers[net] = instance
            if pin == "SCD":
                scd_on[net].append(instance)
            if master_name.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
                buffers_on[net].append((instance, "X", False))
            if master_name.startswith("sg13g2_inv_") and pin == "A":
                buffers_on[net].append((instance, "Y", True))

    # Repair may put buffers, inverter pairs and hold delay cells between a Q and the next
    # SCD or the scan output; only nets of the same polarity as the Q count.
    def behind_buffers(net):
        nets = [(net, False)]
        for current, inverted in nets:
            for buffer, output, inverts in buffers_on.get(current, []):
                following = pin_nets.get((buffer, output))
                if following is not None and (following, inverted != inverts) not in nets:
                    nets.append((following, inverted != inverts))
        return [current for current, inverted in nets if not inverted]
    net_of_port = {name: pin["net"] for name, pin in design["pins"].items()}
    flops = {name for name, component in design["components"].items() if component["master"].startswith("sg13g2_sdf")}
    plain = [name for name, component in design["components"].items() if re.match(r"sg13g2_dfr", component["master"])]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    # One chain for each scan_in bit; the highest chain is on axi_aclk
    chain_count = len([name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)])
    outputs = len([name for name in design["pins"] if re.fullmatch(r"scan_out\[\d+\]", name)])
    if chain_count <= AXI_CHAINS or outputs != chain_count:
        fail(f"{chain_count} scan inputs and {outputs} scan outputs do not make chains for both clocks")
        return
    note(f"{chain_count} scan chains, {chain_count - AXI_CHAINS} on clk and {AXI_CHAINS} on axi_aclk")
    chains_of = {"clk": range(0, chain_count - AXI_CHAINS), "axi_aclk": range(chain_count - AXI_CHAINS, chain_count)}
    seen = set()
    for clock, chains in chains_of.items():
        for chain in chains:
            net = net_of_port.get(f"scan_in[{chain}]")
            end = net_of_port.get(f"scan_out[{chain}]")
            members = []
            while net is not None and end not in behind_buffers(net):
                loads = [flop for branch in behind_buffers(net) for flop in scd_on.get(branch, [])]
                if len(loads) != 1:
                    break
                members.append(loads[0])
                net = pin_nets.get((loads[0], "Q"))
            if net is None or end not in behind_buffers(net) or not members:
                fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}] ({len(members)} flops followed)")
                continue
            roots = {clock_root(design, masters, pin_nets, drivers, member) for member in members}
            if roots != {clock}:
                fail(f"chain {chain} holds flops of {sorted(str(root) for root in roots)}, not only {clock}")
            if len(members) > CHAIN_MAX:
                miss("chains", f"chain {chain} holds {len(members)} flops, over {CHAIN_MAX}")
            if "stage1" in members[-1]:
                fail(f"chain {chain} ends on the synchronizer stage {members[-1]}")
            seen.update(members)
            note(f"chain {chain} on {clock}: {len(members)} flops")
    if flops - seen:
        fail(f"{len(flops - seen)} scan flops are in no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--stage", choices=["floorplan", "placed", "routed"], default="placed")
    parser.add_argument("--listed", nargs="*", default=[], choices=sorted(LISTED_ROWS),
                        help="checks whose miss is listed in the pending file")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    listed.update(arguments.listed)
    if listed:
        if not os.path.isfile(arguments.pending):
            print(f"FAIL missing input {arguments.pending}")
            return 1
        with open(arguments.pending) as handle:
            pending_rows.update(line.split()[0] for line in handle if line.strip())

    for path in [arguments.def_file, *arguments.lef, *arguments.settings]:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_settings(arguments.settings)
    dbu = design["dbu"]
    rows = [(int(words[3]) / dbu, int(words[4]) / dbu) for words in design["rows"]]
    if not rows:
        fail("the DEF has no rows")
        return 1
    site_height = masters["sg13g2_inv_1"]["size"][1]
    row_ux = max(int(words[3]) / dbu + int(words[7]) * int(words[11]) / dbu for words in design["rows"])
    core = (min(x for x, _ in rows), min(y for _, y in rows), row_ux, max(y for _, y in rows) + site_height)

    rams = check_macros(design, masters, core)
    check_keepouts(design, masters, rams, settings)
    check_pins(design, rams)
    check_layers(design, settings)
    if arguments.stage in ("placed", "routed"):
        check_utilization(design, masters, core)
        check_chains(design, masters)
    if arguments.stage == "routed":
        check_hold_buffers(design, masters)

    if failures:
        print(f"floorplan check: {len(failures)} failed")
        return 1
    if misses:
        print(f"floorplan check: passed with {len(misses)} listed misses")
        return 0
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
