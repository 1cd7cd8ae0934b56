#!/usr/bin/env python3
"""Bus figures of the routed top."""

import argparse
import json
import os
import re
import sys

# Routing layers of the top's signals
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
REPEATER = re.compile(r"^(BUFx|HB\d|INVx|INVxp)")
PARTITION = re.compile(r"^(u_bank[0-3]|u_queue)$")
BUS_GROUPS = [
    ("Fetch chunks into the banks", ["chunk"]),
    ("Look-ahead bytes from the mate slot", ["look_ahead"]),
    ("Exit maps, bank to resolver", ["exit_map"]),
    ("Entry offsets, resolver to bank", ["entry"]),
    ("Write buses, bank to queue", ["write"]),
    ("Redirect to the banks and the queue", ["epoch", "redirect"]),
    ("Credits, stalls and status", ["stall", "credit", "status", "injection"]),
]
BUS_NAMES = {
    "chunk": "``in_*``",
    "look_ahead": "``la_*``",
    "epoch": "``epoch_now``",
    "exit_map": "``map_*``",
    "entry": "``ent_*``",
    "write": "``wr_*``",
    "stall": "``stall`` group",
    "redirect": "``redirect_*``",
    "credit": "``credit_return``",
    "status": "``level``, ``perr_*``, ``done_*``",
    "injection": "``inj_*``",
}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_make_numbers(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+([A-Z_0-9]+)\s*=\s*([0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    for name in ("BANK_WIDTH", "BANK_HEIGHT", "QUEUE_INSET", "QUEUE_HEIGHT", "MATE_GAP",
                 "CENTER_WIDTH", "TOP_EDGE"):
        if name not in values:
            raise Failure(f"{path} does not give {name}")
    values["QUEUE_WIDTH"] = (4 * values["BANK_WIDTH"] + 2 * values["MATE_GAP"] + values["CENTER_WIDTH"]
                             - 2 * values["QUEUE_INSET"])
    return values


def read_tech_lef(path):
    layers = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
                layers.setdefault(name, {})
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif name and len(words) >= 2 and words[0] in ("DIRECTION", "PITCH", "WIDTH"):
                value = words[1]
                layers[name].setdefault(words[0], value if words[0] == "DIRECTION" else float(value))
    for layer in SIGNAL_LAYERS:
        if not {"DIRECTION", "PITCH", "WIDTH"} <= set(layers.get(layer, {})):
            raise Failure(f"{path} lacks the direction, pitch or width of {layer}")
    return layers


def read_netlist_ports(path):
    """Ports, repeaters and assignments of a partition netlist, for the feedthrough check."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M)
    if not module:
        raise Failure(f"{path} holds no module")
    inputs, outputs = set(), set()
    for direction, high, low, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (inputs if direction == "input" else outputs).update(bits)
    if not inputs or not outputs:
        raise Failure(f"{path} declares no ports")
    drivers = {}
    for master, body in re.findall(r"^\s*(\S+)\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        if not REPEATER.match(master):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", body))
        if "A" in pins and "Y" in pins:
            drivers[unescape(pins["Y"])] = unescape(pins["A"])
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        drivers[unescape(target)] = unescape(source)
    return module.group(1), inputs, outputs, drivers


def feedthroughs(path):
    module, inputs, outputs, drivers = read_netlist_ports(path)
    found = []
    for port in sorted(outputs):
        net, seen = port, set()
        while net in drivers and net not in seen:
            seen.add(net)
            net = drivers[net]
            if net in inputs:
                found.append((port, net))
                break
    return module, found


def read_instance_names(path):
    """Instance names of a gate netlist."""
    names = set()
    with open(path) as handle:
        for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", handle.read(), re.M):
            names.add(unescape(match.group(1)))
    if not names:
        raise Failure(f"{path} holds no instances")
    return names


def tokens_of(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").split()


def parse_points(words, start):
    """Points and vias after a layer name; returns the points and the next index."""
    points = []
    index = start
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            points.append(words[index + 1:end])
            index = end + 1
        elif word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
        elif word in ("NEW", "+", ";"):
            break
        elif word == "RECT":
            index = words.index(")", index) + 1
        else:
            index += 1
    return points, index


def segments_of(points):
    """Wire segments from DEF points, with '*' taking the previous coordinate."""
    segments = []
    previous = None
    for point in points:
        if len(point) < 2:
            continue
        x = previous[0] if point[0] == "*" else int(point[0])
        y = previous[1] if point[1] == "*" else int(point[1])
        if previous is not None and (x, y) != previous:
            segments.append((previous[0], previous[1], x, y))
        previous = (x, y)
    return segments


def read_def(path, cuts_for, partitions=5):
    """Die, tracks, partitions, cells, nets with their crossings, and power shapes."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Failure(f"{path} has no units or die area")
    design = {"units": int(units.group(1)), "die": [int(v) for v in die.groups()],
              "tracks": {}, "cells": {}, "partitions": {}}

    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        positions = design["tracks"].setdefault((layer, axis), set())
        positions.update(int(start) + i * int(step) for i in range(int(count)))
    if not design["tracks"]:
        raise Failure(f"{path} has no tracks")

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no components")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        name = unescape(name)
        design["cells"][name] = master
        if PARTITION.match(name):
            if x is None:
                raise Failure(f"partition {name} is not placed in {path}")
            design["partitions"][name] = (int(x), int(y), orient)
    if len(design["partitions"]) != partitions:
        raise Failure(f"{path} places {len(design['partitions'])} partitions, {partitions} expected")

    cuts = cuts_for(design)
    design["cuts"] = cuts

    power = []
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no special nets")
    for statement in section.group(1).split(";"):
        words = tokens_of(statement)
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW") and index + 2 < len(words):
                layer, width = words[index + 1], words[index + 2]
                if not width.isdigit():
                    index += 1
                    continue
                points, index = parse_points(words, index + 3)
                for segment in segments_of(points):
                    power.append((layer, int(width), segment))
            else:
                index += 1
    design["power"] = power

    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no NETS section")
    nets = {}
    pin_net = {}
    routed = 0
    for statement in section.group(2).split(";\n"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        words = tokens_of(statement)
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        net = {"connections": connections, "layers": {}, "crossings": [], "over_blocks": 0.0}
        for inst, pin in connections:
            pin_net[(inst, pin)] = name
        while index < len(words):
            if words[index] in ("ROUTED", "NEW") and index + 1 < len(words):
                layer = words[index + 1]
                points, index = parse_points(words, index + 2)
                for segment in segments_of(points):
                    add_segment(design, net, layer, segment)
            else:
                index += 1
        if net["layers"]:
            routed += 1
        nets[name] = net
    if not nets:
        raise Failure(f"{path} has no nets")
    if not routed:
        raise Failure(f"no net of {path} is routed")
    design["nets"] = nets
    design["pin_net"] = pin_net
    return design


def add_segment(design, net, layer, segment):
    x1, y1, x2, y2 = segment
    net["layers"][layer] = net["layers"].get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
    for box in design["blocks"]:
        net["over_blocks"] += overlap(box, segment)
    for index, cut in enumerate(design["cuts"]):
        if layer not in cut["layers"]:
            continue
        if cut["axis"] == "x" and y1 == y2 and min(x1, x2) < cut["at"] < max(x1, x2) \
                and cut["low"] <= y1 <= cut["high"]:
            net["crossings"].append((index, layer, y1))
        elif cut["axis"] == "y" and x1 == x2 and min(y1, y2) < cut["at"] < max(y1, y2) \
                and cut["low"] <= x1 <= cut["high"]:
            net["crossings"].append((index, layer, x1))


def overlap(box, segment):
    x1, y1, x2, y2 = segment
    low_x, low_y, high_x, high_y = box
    if y1 == y2 and low_y < y1 < high_y:
        return max(0, min(max(x1, x2), high_x) - max(min(x1, x2), low_x))
    if x1 == x2 and low_x < x1 < high_x:
        return max(0, min(max(y1, y2), high_y) - max(min(y1, y2), low_y))
    return 0


def make_cuts(numbers, layers):
    """Cut lines across the channels, in DEF units, from the placed partitions."""
    def build(design):
        dbu = design["units"]
        width = round(numbers["BANK_WIDTH"] * dbu)
        height = round(numbers["BANK_HEIGHT"] * dbu)
        banks = sorted((design["partitions"][f"u_bank{b}"][:2] for b in range(4)))
        queue_x, queue_y, _ = design["partitions"]["u_queue"]
        queue_top = queue_y + round(numbers["QUEUE_HEIGHT"] * dbu)
        bank_bottom = min(y for _, y in banks)
        bank_top = bank_bottom + height
        die_top = design["die"][3] - round(numbers["TOP_EDGE"] * dbu)
        center_west = banks[1][0] + width
        center_east = banks[2][0]
        horizontal = [l for l in SIGNAL_LAYERS if layers[l]["DIRECTION"] == "HORIZONTAL"]
        vertical = [l for l in SIGNAL_LAYERS if layers[l]["DIRECTION"] == "VERTICAL"]

        # Keep wires within a partition, 1 um in from its edge, for the over-block count
        margin = dbu
        design["blocks"] = [(x + margin, y + margin, x + width - margin, y + height - margin) for x, y in banks]
        design["blocks"].append((queue_x + margin, queue_y + margin,
                                 queue_x + round(numbers["QUEUE_WIDTH"] * dbu) - margin, queue_top - margin))

        cuts = []
        for bank in range(4):
            cuts.append({"name": f"middle channel under bank {bank}", "label": f"middle {bank}", "channel": "middle", "axis": "x",
                         "at": banks[bank][0] + width // 2, "low": queue_top, "high": bank_bottom,
                         "layers": horizontal})
        for bank in range(4):
            cuts.append({"name": f"down through the middle channel under bank {bank}", "label": f"down {bank}",
                         "channel": "middle", "axis": "y", "at": (queue_top + bank_bottom) // 2,
                         "low": banks[bank][0], "high": banks[bank][0] + width, "layers": vertical})
        cuts.append({"name": "middle channel, west edge of the center", "label": "middle W", "channel": "middle", "axis": "x",
                     "at": center_west, "low": queue_top, "high": bank_bottom, "layers": horizontal})
        cuts.append({"name": "middle channel, east edge of the center", "label": "middle E", "channel": "middle", "axis": "x",
                     "at": center_east, "low": queue_top, "high": bank_bottom, "layers": horizontal})
        for thread, (west, east) in enumerate(((0, 1), (2, 3))):
            gap_low = banks[west][0] + width
            gap_high = banks[east][0]
            cuts.append({"name": f"mate gap of thread {thread}", "label": f"gap {thread}", "channel": "mate gap", "axis": "y",
                         "at": bank_bottom + height // 2, "low": gap_low, "high": gap_high, "layers": vertical})
            cuts.append({"name": f"north strip over the mate gap of thread {thread}", "label": f"north {thread}",
                         "channel": "north strip",
                         "axis": "x", "at": (gap_low + gap_high) // 2, "low": bank_top, "high": die_top,
                         "layers": horizontal})
        cuts.append({"name": "center column, south edge", "label": "center S", "channel": "center", "axis": "y", "at": bank_bottom,
                     "low": center_west, "high": center_east, "layers": vertical})
        cuts.append({"name": "center column, north edge", "label": "center N", "channel": "center", "axis": "y", "at": bank_top,
                     "low": center_west, "high": center_east, "layers": vertical})
        return cuts
    return build


def track_counts(design, layers, cut):
    """Tracks of each layer across a cut, and those left free by the power shapes."""
    counts = {}
    axis = "Y" if cut["axis"] == "x" else "X"
    dbu = design["units"]
    for layer in cut["layers"]:
        positions = [p for p in design["tracks"].get((layer, axis), ()) if cut["low"] < p < cut["high"]]
        reach = layers[layer]["PITCH"] * dbu - layers[layer]["WIDTH"] * dbu / 2
        blocked = set()
        for shape_layer, width, (x1, y1, x2, y2) in design["power"]:
            if shape_layer != layer:
                continue
            if cut["axis"] == "x" and y1 == y2 and min(x1, x2) <= cut["at"] <= max(x1, x2):
                centre = y1
            elif cut["axis"] == "y" and x1 == x2 and min(y1, y2) <= cut["at"] <= max(y1, y2):
                centre = x1
            else:
                continue
            blocked.update(p for p in positions if abs(p - centre) < width / 2 + reach)
        counts[layer] = (len(positions), len(positions) - len(blocked))
    return counts


def trace(design, instance, pin, direction, logic):
    """Nets and repeaters of one bus bit at the top, from the partition pin outwards.
    Buffers and inverters that synthesis made (named in logic) are followed but not counted."""
    cells = design["cells"]
    pin_net = design["pin_net"]
    nets = design["nets"]
    start = pin_net.get((instance, pin))
    if start is None:
        raise Failure(f"{instance}/{pin} is on no net of the top")
    visited, repeaters = [], set()
    depth = 0
    if direction == "output":
        frontier = [(start, 0)]
        while frontier:
            net, level = frontier.pop()
            if net in visited:
                continue
            visited.append(net)
            depth = max(depth, level)
            for inst, inst_pin in nets[net]["connections"]:
                if inst_pin == "A" and REPEATER.match(cells.get(inst, "")) and (inst, "Y") in pin_net:
                    inserted = inst not in logic
                    if inserted:
                        repeaters.add(inst)
                    frontier.append((pin_net[(inst, "Y")], level + inserted))
    else:
        net = start
        while net not in visited:
            visited.append(net)
            drivers = [inst for inst, inst_pin in nets[net]["connections"]
                       if inst_pin == "Y" and REPEATER.match(cells.get(inst, ""))]
            if not drivers or (drivers[0], "A") not in pin_net:
                break
            if drivers[0] not in logic:
                repeaters.add(drivers[0])
                depth += 1
            net = pin_net[(drivers[0], "A")]
    return visited, repeaters, depth


def read_tsv(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows:
        raise Failure(f"{path} is empty")
    header = rows[0]
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Failure(f"{path} line {number} has {len(row)} fields, {len(header)} expected")
    return [dict(zip(header, row)) for row in rows[1:]]


def read_run(folder):
    """Bus slacks and the state of one flat timing run, or why there are none."""
    summary_path = os.path.join(folder, "summary.tsv")
    buses_path = os.path.join(folder, "buses.tsv")
    if not os.path.exists(summary_path) or not os.path.exists(buses_path):
        return None, f"no flat timing run in {folder}"
    with open(summary_path) as handle:
        summary = dict(line.rstrip("\n").split("\t", 1) for line in handle if "\t" in line)
    faults = []
    for key, text in (("unannotated_drivers", "drivers without parasitics"),
                      ("partially_annotated_drivers", "drivers with parasitics in part"),
                      ("unclocked_registers", "registers without a clock")):
        if key not in summary:
            return None, f"{summary_path} lacks {key}"
        if int(summary[key]):
            faults.append(f"{summary[key]} {text}")
    slacks = {(row["bus"], row["instance"]): row for row in read_tsv(buses_path)}
    return {"summary": summary, "slacks": slacks, "faults": faults}, None


def layer_shares(entry, least=5):
    """Layers that carry at least the given share of a bus's wire, in order of length."""
    total = entry["wire_um"]
    if not total:
        return "none"
    shares = [(layer, 100 * length / total) for layer, length in entry["layer_um"].items()]
    return ", ".join(f"{layer} {share:.0f}%" for layer, share in shares if share >= least)


def figure(value, macro):
    """A slack as the table shows it: not measured, untimed, or marked as an estimate."""
    if value is None:
        return "not measured"
    if value == "none":
        return "untimed"
    return f"{float(value):+.1f}" + (" (est.)" if macro else "")


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--queue-netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--synth-netlist", required=True, help="the top's synthesized netlist")
    parser.add_argument("--timing", required=True, help="folder of the flat timing runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst")
    args = parser.parse_args()

    for path in (args.def_path, args.tech_lef, args.bank_netlist, args.queue_netlist, args.floorplan,
                 args.synth_netlist):
        if not os.path.exists(path):
            raise Failure(f"missing input {path}")
    pins_path = os.path.join(args.timing, "func_SS", "bus_pins.tsv")
    if not os.path.exists(pins_path):
        raise Failure(f"missing {pins_path}, which names the pins of each bus (run make flat-timing-func-SS)")

    print("bus figures: reading the floorplan and the layers")
    numbers = read_make_numbers(args.floorplan)
    layers = read_tech_lef(args.tech_lef)

    print("bus figures: feedthroughs of the partitions")
    ports = {}
    for path in (args.bank_netlist, args.queue_netlist):
        module, found = feedthroughs(path)
        ports[module] = found
        print(f"bus figures: {module} has {len(found)} feedthroughs")

    logic = read_instance_names(args.synth_netlist)
    print(f"bus figures: {len(logic)} cells of the top come from synthesis")

    print(f"bus figures: reading {args.def_path}")
    design = read_def(args.def_path, make_cuts(numbers, layers))
    print(f"bus figures: {len(design['nets'])} nets, {len(design['cells'])} cells, {len(design['cuts'])} cuts")

    # Tracks across each cut, all nets together
    cut_figures = []
    used = [dict() for _ in design["cuts"]]
    for net in design["nets"].values():
        for index, layer, position in net["crossings"]:
            used[index].setdefault(layer, set()).add(position)
    for index, cut in enumerate(design["cuts"]):
        counts = track_counts(design, layers, cut)
        by_layer = {layer: {"tracks": counts[layer][0], "free": counts[layer][1],
                            "used": len(used[index].get(layer, ()))} for layer in cut["layers"]}
        cut_figures.append({"name": cut["name"], "label": cut["label"], "channel": cut["channel"], "layers": by_layer,
                            "tracks": sum(v["tracks"] for v in by_layer.values()),
                            "free": sum(v["free"] for v in by_layer.values()),
                            "used": sum(v["used"] for v in by_layer.values())})
        print(f"bus figures: {cut['name']}: {cut_figures[-1]['used']} of {cut_figures[-1]['free']} free tracks used"
              f" ({cut_figures[-1]['tracks']} in all)")

    # Each bus, bit by bit
    bus_pins = {}
    for row in read_tsv(pins_path):
        pin = row["pin"].split("/", 1)[1]
        bus_pins.setdefault((row["bus"], row["instance"]), []).append((pin, row["direction"]))
    buses = []
    for (bus, instance), pins in bus_pins.items():
        if bus not in BUS_NAMES:
            raise Failure(f"{pins_path} names a bus {bus} that the tables do not know")
        nets, repeaters, depths = set(), set(), []
        for pin, direction in pins:
            if direction not in ("input", "output"):
                raise Failure(f"{instance}/{pin} has direction {direction}")
            bit_nets, bit_repeaters, bit_depth = trace(design, instance, pin, direction, logic)
            nets.update(bit_nets)
            repeaters.update(bit_repeaters)
            depths.append(bit_depth)
        depths.sort()
        layer_length = {}
        crossings = {}
        over_blocks = 0.0
        for name in nets:
            net = design["nets"][name]
            for layer, length in net["layers"].items():
                layer_length[layer] = layer_length.get(layer, 0) + length
            over_blocks += net["over_blocks"]
            for index, layer, position in net["crossings"]:
                crossings.setdefault(index, set()).add((layer, position))
        module = "ild_queue" if instance == "u_queue" else "ild_lane_bank"
        pin_names = {pin for pin, _ in pins}
        buses.append({
            "bus": bus, "instance": instance, "bits": len(pins),
            "layer_um": {layer: round(length / design["units"], 1) for layer, length in
                         sorted(layer_length.items(), key=lambda item: -item[1])},
            "repeaters": len(repeaters), "repeaters_in_series": depths[-1],
            "repeaters_in_series_median": depths[len(depths) // 2],
            "feedthroughs": [f for f in ports.get(module, []) if f[0] in pin_names or f[1] in pin_names],
            "crossings": {design["cuts"][index]["label"]: len(tracks) for index, tracks in sorted(crossings.items())},
            "wire_um": round(sum(layer_length.values()) / design["units"], 1),
            "over_blocks_um": round(over_blocks / design["units"], 1),
        })
        print(f"bus figures: {bus} of {instance}: {len(pins)} bits on {layer_shares(buses[-1])},"
              f" {depths[len(depths) // 2]} to {depths[-1]} repeaters in series, {len(repeaters)} in all")

    # Slacks of the functional runs: setup at SS, hold at FF
    missing = []
    runs = {}
    for corner in ("SS", "FF"):
        run, reason = read_run(os.path.join(args.timing, f"func_{corner}"))
        runs[corner] = run
        if reason:
            missing.append(reason)
        elif run["faults"]:
            missing.append(f"the func run at {corner} failed: {', '.join(run['faults'])}")
            runs[corner] = None
    for entry in buses:
        key = (entry["bus"], entry["instance"])
        for corner, field, column in (("SS", "setup", "setup_ps"), ("FF", "hold", "hold_ps")):
            run = runs[corner]
            row = run["slacks"].get(key) if run else None
            entry[f"{field}_{corner}"] = row[column] if row else None
            entry[f"{field}_{corner}_macro"] = bool(row and row[f"{field}_macro"] == "1")
            entry[f"{field}_{corner}_path"] = [row[f"{field}_start"], row[f"{field}_end"]] if row else None
            entry[f"untimed_{corner}"] = row["untimed_pins"].split(",") if row and row["untimed_pins"] else []

    result = {"def": args.def_path, "cuts": cut_figures, "buses": buses,
              "feedthroughs": {module: found for module, found in ports.items()}, "missing": missing}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"bus figures: written to {args.out}")

    if args.rst:
        write_rst(args.rst, result)
        print(f"bus figures: tables written to {args.rst}")

    for reason in missing:
        print(f"bus figures: not measured: {reason}")
    if missing:
        print("bus figures: failed, slack figures are missing")
        return 1
    print("bus figures: done")
    return 0


def write_rst(path, result):
    chunks = []
    header = ["Bus", "Instance", "Bits", "Layers", "In series", "Repeaters", "Feedthroughs",
              "Tracks at each cut", "Setup SS (ps)", "Hold FF (ps)"]
    for title, group in BUS_GROUPS:
        rows = []
        for bus in group:
            for entry in sorted((e for e in result["buses"] if e["bus"] == bus), key=lambda e: e["instance"]):
                crossings = ", ".join(f"{name}: {count}" for name, count in entry["crossings"].items()) or "none"
                rows.append([BUS_NAMES[bus], f"``{entry['instance']}``", entry["bits"],
                             layer_shares(entry),
                             f"{entry['repeaters_in_series_median']} to {entry['repeaters_in_series']}",
                             entry["repeaters"],
                             len(entry["feedthroughs"]), crossings,
                             figure(entry["setup_SS"], entry["setup_SS_macro"]),
                             figure(entry["hold_FF"], entry["hold_FF_macro"])])
        if rows:
            chunks.append(rst_table(title, header, rows))
    rows = [[cut["label"], cut["name"], " ".join(cut["layers"]), cut["tracks"], cut["free"], cut["used"],
             f"{100 * cut['used'] / cut['free']:.0f}%" if cut["free"] else "none"] for cut in result["cuts"]]
    chunks.append(rst_table("Tracks across the channels",
                            ["Cut", "Place", "Layers", "Tracks", "Free of power", "Used", "Share of free"], rows))
    with open(path, "w") as handle:
        handle.write("\n".join(chunks))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"bus figures: failed: {failure}")
        sys.exit(1)
