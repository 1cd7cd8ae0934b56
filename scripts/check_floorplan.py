#!/usr/bin/env python3
"""Floorplan and scan check of the placed levels."""

import argparse
import glob
import os
import re
import sys

# Floorplan and scan targets
UTILIZATION = {"ild_lane_bank": 62.0, "ild_queue": 56.0}
UTILIZATION_TOLERANCE = 1.0
CHANNEL_MAX = 10.0
ROW_HEIGHT = 0.27
CHAIN_MAX = 400
LEVELS = ("ild_lane_bank", "ild_queue", "ild_top")
CHAIN_PARAMETERS = {"ild_lane_bank": "BANK_SCAN_CHAINS", "ild_queue": "QUEUE_SCAN_CHAINS",
                    "ild_top": "TOP_SCAN_CHAINS"}
TOP_LAYER = {"ild_lane_bank": "M6", "ild_queue": "M6", "ild_top": "M7"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Edge of each port, by name
PIN_EDGES = {
    "ild_lane_bank": [
        (r"^(in|la)_", "N"),
        (r"^(map|ent|wr)_|^(stall|stop|mate_stall|rw_req)$|^(tail_count|epoch_now)\[", "S"),
    ],
    "ild_queue": [
        (r"^bank_wr_", "N"),
        (r"^dec_", "S"),
        (r"^(redirect|inj|perr|done)_|^(credit_return|level)\[", "N"),
    ],
    "ild_top": [
        (r"^fetch_", "N"),
        (r"^(redirect|apb)_", "W"),
        (r"^dec_", "S"),
    ],
}

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Check:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        print(f"  {'PASS' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_make_numbers(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    """Die, rows, components and pins of a DEF, in microns."""
    design = {"components": [], "pins": {}, "rows": [], "nets_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    design["name"] = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / units, y / units, count_x, step_x / units))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                design["components"].append(
                    {"name": name.replace("\\", ""), "master": master,
                     "x": int(x) / units, "y": int(y) / units, "orient": orient})
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    design["components"].append({"name": match.group(1), "master": match.group(2),
                                                 "x": None, "y": None, "orient": None})

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if "+ USE POWER" in entry or "+ USE GROUND" in entry:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if not layer or not place:
                design["pins"][name] = None
                continue
            design["pins"][name] = {"layer": layer.group(1),
                                    "x": int(place.group(2)) / units,
                                    "y": int(place.group(3)) / units}

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", section.group(1))) if section else set()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", section.group(1))) if section else set()
    return design


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"W": pin["x"] - x0, "E": x1 - pin["x"], "S": pin["y"] - y0, "N": y1 - pin["y"]}
    return min(distances, key=distances.get)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+domain\s+(\S+)\s+flops\s+(\d+)", line)
            if match:
                chains.append((int(match.group(1)), match.group(2), int(match.group(3))))
    return chains


def read_planned_chains(path):
    """Scan chains of each level, as the RTL's parameter package declares them."""
    with open(path) as handle:
        text = handle.read()
    chains = {}
    for level, name in CHAIN_PARAMETERS.items():
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            sys.exit(f"check_floorplan: {name} is not in {path}")
        chains[level] = int(match.group(1))
    return chains


def check_level(level, paths, numbers, settings, planned_chains):
    check = Check(level)
    print(f"{level}: {paths['def']}")
    design = read_def(paths["def"])
    sizes = read_lef_sizes(paths["lefs"])
    die = design["die"]

    # Core from the rows and the macros beside them, utilization from every placed instance
    boxes = [(row[0], row[1], row[0] + row[2] * row[3], row[1] + ROW_HEIGHT) for row in design["rows"]]
    for component in design["components"]:
        master = component["master"]
        if component["x"] is not None and master in sizes and sizes[master][1] > 10 * ROW_HEIGHT:
            width, height = sizes[master]
            if component["orient"] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    core_area = ((max(box[2] for box in boxes) - min(box[0] for box in boxes))
                 * (max(box[3] for box in boxes) - min(box[1] for box in boxes)))
    area = 0.0
    unknown = set()
    for component in design["components"]:
        if component["master"] not in sizes:
            unknown.add(component["master"])
            continue
        if re.match(r"^(FILLER|DECAP)", component["master"]):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    check.item(not unknown, f"every master has a LEF size ({len(unknown)} unknown: {sorted(unknown)[:5]})")
    unplaced = [c["name"] for c in design["components"] if c["x"] is None]
    check.item(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
    utilization = 100.0 * area / core_area
    if level in UTILIZATION:
        target = UTILIZATION[level]
        check.item(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                   f"utilization {utilization:.1f}% against {target:.0f}% +-{UTILIZATION_TOLERANCE:.0f}")
    else:
        print(f"  note  utilization {utilization:.1f}% (no target at this level)")

    # Pin sides
    missing = [name for name, pin in design["pins"].items() if pin is None]
    check.item(not missing, f"every port has a placed pin ({len(missing)} without: {missing[:3]})")
    wrong = []
    for name, pin in design["pins"].items():
        if pin is None:
            continue
        for pattern, edge in PIN_EDGES[level]:
            if re.search(pattern, name):
                if pin_edge(pin, die) != edge:
                    wrong.append(f"{name} on {pin_edge(pin, die)}")
                break
    check.item(not wrong, f"ports on their planned edges ({len(wrong)} off: {wrong[:4]})")

    # Routing layers
    top_layer = TOP_LAYER[level]
    allowed = LAYERS[:LAYERS.index(top_layer) + 1]
    check.item(settings.get("MAX_ROUTING_LAYER") == top_layer,
               f"signal routing up to {settings.get('MAX_ROUTING_LAYER')} (target {top_layer})")
    high_pins = [name for name, pin in design["pins"].items() if pin and pin["layer"] not in allowed]
    check.item(not high_pins, f"signal pins at or below {top_layer} ({len(high_pins)} above)")
    high_wires = sorted(design["signal_layers"] - set(allowed))
    check.item(not high_wires, f"signal wires at or below {top_layer} (found on {high_wires or 'none above'})")
    if level == "ild_top":
        check.item({"M8", "M9"} <= design["special_layers"],
                   f"power straps on M8 and M9 (supply layers {sorted(design['special_layers'])})")
    else:
        pdn = open(paths["pdn"]).read()
        check.item(re.search(r"-pins\s+\{?M6\}?", pdn) is not None and "M6" in design["special_layers"]
                   and not {"M7", "M8", "M9"} & design["special_layers"],
                   f"supply pins on M6 straps, supplies within M6 (supply layers {sorted(design['special_layers'])})")

    # Macros and partitions
    bank_width = float(numbers["BANK_WIDTH"])
    mate_gap = float(numbers["MATE_GAP"])
    center_width = float(numbers["CENTER_WIDTH"])
    edge = float(numbers["TOP_EDGE"])
    bank_x = [edge, edge + bank_width + mate_gap]
    bank_x += [bank_x[1] + bank_width + center_width, bank_x[1] + 2 * bank_width + center_width + mate_gap]
    if level == "ild_queue":
        queue_x = edge + float(numbers["QUEUE_INSET"])
        macros = [c for c in design["components"] if re.search(r"u_set_t\d_(even|odd)[./]u_macro\d$", c["name"])]
        check.item(len(macros) == 16, f"16 register file macros ({len(macros)} found)")
        for macro in macros:
            thread, parity, index = re.search(r"u_set_t(\d)_(even|odd)[./]u_macro(\d)$", macro["name"]).groups()
            bank = 2 * int(thread) + (parity == "odd")
            width = sizes[macro["master"]][0]
            left = queue_x + macro["x"]
            right = left + width
            inside = bank_x[bank] <= left and right <= bank_x[bank] + bank_width
            facing = "FN" if bank < 2 else "N"
            check.item(inside and macro["orient"] == facing,
                       f"{macro['name']} under bank {bank} ({left:.2f}..{right:.2f} in "
                       f"{bank_x[bank]:.2f}..{bank_x[bank] + bank_width:.2f}), "
                       f"{ORIENT_NAMES.get(macro['orient'], macro['orient'])} (planned {ORIENT_NAMES[facing]})")
    if level == "ild_top":
        parts = {c["name"]: c for c in design["components"] if re.match(r"^(u_bank\d|u_queue)$", c["name"])}
        check.item(len(parts) == 5, f"four banks and the queue placed ({len(parts)} found)")
        banks = [parts.get(f"u_bank{b}") for b in range(4)]
        if all(banks) and "u_queue" in parts:
            for bank, part in enumerate(banks):
                planned = "N" if bank % 2 == 0 else "FN"
                check.item(part["orient"] == planned,
                           f"u_bank{bank} {ORIENT_NAMES.get(part['orient'], part['orient'])} (planned {ORIENT_NAMES[planned]})")
            check.item(len({round(b["y"], 2) for b in banks}) == 1, "banks in one row")
            width, height = sizes[banks[0]["master"]]
            for left, right in ((0, 1), (2, 3)):
                gap = banks[right]["x"] - (banks[left]["x"] + width)
                check.item(0 <= gap <= CHANNEL_MAX, f"channel u_bank{left} to u_bank{right} {gap:.2f} um")
            queue = parts["u_queue"]
            queue_width, queue_height = sizes[queue["master"]]
            gap = banks[0]["y"] - (queue["y"] + queue_height)
            check.item(0 <= gap <= CHANNEL_MAX, f"channel banks to queue {gap:.2f} um")
            die_ratio = (die[2] - die[0]) / (die[3] - die[1])
            check.item(2.5 <= die_ratio <= 3.5, f"strip of {die_ratio:.2f}:1 (about 3:1)")

    # Scan chains
    chains = read_chains(paths["chains"])
    check.item(len(chains) == planned_chains[level], f"{len(chains)} scan chains (planned {planned_chains[level]})")
    longest = max((length for _, _, length in chains), default=0)
    check.item(longest <= CHAIN_MAX, f"longest chain {longest} flops (at most {CHAIN_MAX})")
    for domain in sorted({domain for _, domain, _ in chains}):
        lengths = [length for _, name, length in chains if name == domain]
        check.item(max(lengths) - min(lengths) <= 1,
                   f"chains of {domain} balanced ({min(lengths)} to {max(lengths)} flops)")
    return check


def level_paths(level, root):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms/asap7/lef")
    lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(lef_dir, "fakeregfile_32x46.lef"))
    lefs += [os.path.join(root, f"build/{part}/pnr/views/{part}.lef") for part in ("ild_lane_bank", "ild_queue")
             if level == "ild_top"]
    return {
        "def": os.path.join(root, f"build/{level}/pnr/{level}.placed.def"),
        "lefs": [path for path in lefs if os.path.exists(path)],
        "config": os.path.join(root, f"flow/{level}/config.mk"),
        "numbers": os.path.join(root, "flow/floorplan.mk"),
        "pdn": os.path.join(root, f"flow/pdn_{level}.tcl"),
        "chains": os.path.join(root, f"build/{level}/pnr/reports/asap7/{level}/base/scan_chains.txt"),
    }


def case_paths(folder):
    with open(os.path.join(folder, "level")) as handle:
        level = handle.read().strip()
    return level, {
        "def": os.path.join(folder, f"{level}.placed.def"),
        "lefs": sorted(glob.glob(os.path.join(folder, "*.lef"))),
        "config": os.path.join(folder, "config.mk"),
        "numbers": os.path.join(folder, "floorplan.mk"),
        "pdn": os.path.join(folder, "pdn.tcl"),
        "chains": os.path.join(folder, "scan_chains.txt"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], choices=LEVELS)
    parser.add_argument("--case", help="folder holding one level's DEF, LEF, settings and chain report")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    args = parser.parse_args()

    jobs = []
    if args.case:
        jobs.append(case_paths(args.case))
    for level in args.level:
        jobs.append((level, level_paths(level, args.root)))
    if not jobs:
        print("check_floorplan: no placed level to check")
        return 1

    planned_chains = read_planned_chains(os.path.join(args.root, "rtl/ild_pkg.sv"))
    passed = failed = 0
    for level, paths in jobs:
        for key in ("def", "config", "numbers", "pdn", "chains"):
            if not os.path.exists(paths[key]):
                print(f"{level}: FAIL  missing {paths[key]}")
                failed += 1
                break
        else:
            check = check_level(level, paths, read_make_numbers(paths["numbers"]), read_make_numbers(paths["config"]),
                                planned_chains)
            passed += check.passed
            failed += check.failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
