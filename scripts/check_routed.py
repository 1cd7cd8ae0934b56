#!/usr/bin/env python3
"""Checks of the routed layouts."""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import sys
import time
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (CHAIN_MAX, CHANNEL_MAX, ROW_HEIGHT, UTILIZATION, UTILIZATION_TOLERANCE,  # noqa: E402
                             read_chains, read_lef_sizes, read_planned_chains)

LEVELS = ("ild_lane_bank", "ild_queue", "ild_top")
PARTITIONS = ("ild_lane_bank", "ild_queue")
CHECKS = ("util", "slvt", "channels", "chains", "ir", "macroclock")
SLVT_MAX = 25.0
IR_TOTAL_MAX = 2.0
IR_RAILS = ("VDD", "VSS")

# Cell classes by master name
# Tap cells end in _L like LVT logic, so physical cells are sorted out first.
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(SL|L|R)$")
FILL_CELL = re.compile(r"^(FILLER|FILLERxp5)_")
DECAP_CELL = re.compile(r"^DECAPx\d+_")
TAP_CELL = re.compile(r"^TAPCELL_")
MACROS = ("fakeregfile_32x46",)
MACRO_CLOCK_PINS = ("rclk", "wclk")
REGISTER_FILES = 16
CLOCK_PORT = "clk"

# The gap between the inner banks holds the center column of the top's logic, not a plain channel.
LOGIC_COLUMNS = {("u_bank1", "u_bank2")}

ORIENT_TURNED = ("W", "E", "FW", "FE")


class CheckError(Exception):
    """The check could not run."""


def say(text):
    print(f"routed: {text}", flush=True)


class Result:
    def __init__(self):
        self.lines = []
        self.failed = []
        self.errors = []
        self.passed = 0
        self.figures = {}

    def note(self, text):
        say(text)
        self.lines.append(text)

    def item(self, name, ok, text):
        self.note(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
        if ok:
            self.passed += 1
        elif name not in self.failed:
            self.failed.append(name)

    def error(self, name, text):
        self.note(f"ERROR {name}: {text}")
        self.errors.append(name)


# Layout files

def level_layout(root, level):
    return os.path.join(root, f"build/{level}/route/results/asap7/{level}/base")


def default_paths(root, level):
    return {
        "def": os.path.join(level_layout(root, level), "6_final.def"),
        "layout_def": os.path.join(level_layout(root, level), "6_final.def"),
        "netlist": os.path.join(level_layout(root, level), "6_final.v"),
        "signoff": os.path.join(root, f"build/signoff-{level}-full"),
        "limits": os.path.join(root, f"signoff/{level}.limits.toml"),
        "chains": os.path.join(root, f"build/{level}/route/reports/asap7/{level}/base/scan_chains.txt"),
        "placed_chains": os.path.join(root, f"build/{level}/pnr/reports/asap7/{level}/base/scan_chains.txt"),
    }


def kit_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    paths = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths.append(os.path.join(lef_dir, "fakeregfile_32x46.lef"))
    missing = [path for path in paths if not os.path.isfile(path)]
    if len(paths) < 4 or missing:
        raise CheckError(f"kit LEFs missing in {lef_dir}: {missing or 'standard cells'}")
    return paths


def read_def(path):
    """Units, die, rows and components of a DEF, reading no further than END COMPONENTS."""
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    design = {"path": path, "rows": [], "components": [], "units": None, "die": None, "name": None}
    declared = None
    entry = ""
    with open(path) as handle:
        section = None
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(v) for v in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise CheckError(f"{path} line {number}: die area is not a rectangle")
                    design["die"] = values
                elif words[0] == "ROW":
                    match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                     r"\s+STEP\s+(\d+)\s+(\d+)", text)
                    if not match:
                        raise CheckError(f"{path} line {number}: cannot read '{text}'")
                    design["rows"].append([int(v) for v in match.groups()])
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = "components"
            elif text.startswith("END COMPONENTS"):
                break
            else:
                entry += " " + text
                if not text.endswith(";"):
                    continue
                match = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)(.*?)\s*;", entry)
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                  entry)
                if not match or not place:
                    raise CheckError(f"{path} near line {number}: cannot read component '{entry.strip()}'")
                design["components"].append({
                    "name": match.group(1).replace("\\", ""), "master": match.group(2),
                    "x": int(place.group(2)), "y": int(place.group(3)), "orient": place.group(4)})
                entry = ""
        else:
            raise CheckError(f"{path}: no complete COMPONENTS section")
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if declared != len(design["components"]):
        raise CheckError(f"{path}: COMPONENTS declares {declared}, {len(design['components'])} read")
    units = design["units"]
    design["die"] = [v / units for v in design["die"]]
    design["rows"] = [(x / units, y / units, count_x * step_x / units) for x, y, count_x, _, step_x, _ in
                      design["rows"]]
    for component in design["components"]:
        component["x"] /= units
        component["y"] /= units
    return design


def outline(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ORIENT_TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def classify(master, level):
    if PHYSICAL_CELL.match(master):
        return "physical"
    if STANDARD_CELL.match(master):
        return "standard"
    if master in MACROS:
        return "macro"
    if level == "ild_top" and master in PARTITIONS:
        return "partition"
    return None


# Utilization

def check_util(level, design, sizes, result):
    macros = [c for c in design["components"] if classify(c["master"], level) == "macro"]
    boxes = [(x, y, x + width, y + ROW_HEIGHT) for x, y, width in design["rows"]]
    boxes += [outline(c, sizes) for c in macros]
    if not boxes:
        raise CheckError(f"{design['path']}: no rows")
    core = ((max(b[2] for b in boxes) - min(b[0] for b in boxes))
            * (max(b[3] for b in boxes) - min(b[1] for b in boxes)))

    # Sum areas by class
    area = {"logic": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0, "decap": 0.0}
    for component in design["components"]:
        master = component["master"]
        width, height = sizes[master]
        if TAP_CELL.match(master):
            area["tap"] += width * height
        elif FILL_CELL.match(master):
            area["fill"] += width * height
        elif DECAP_CELL.match(master):
            area["decap"] += width * height
        elif master in MACROS:
            area["macro"] += width * height
        else:
            area["logic"] += width * height
    counted = area["logic"] + area["tap"] + area["macro"]
    utilization = 100.0 * counted / core
    target = UTILIZATION[level]
    result.figures[f"{level}_utilization_pct"] = round(utilization, 2)
    result.item(f"util/{level}", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"{utilization:.1f}% against {target:.0f}% +-{UTILIZATION_TOLERANCE:.0f} "
                f"(logic {area['logic']:.2f}, taps {area['tap']:.2f}, macros {area['macro']:.2f} um2 "
                f"over a core of {core:.2f} um2; fill {area['fill']:.2f} and decap {area['decap']:.2f} um2 "
                f"left out)")


# Threshold voltage share

def check_slvt(level, design, result):
    counts = {"SL": 0, "L": 0, "R": 0}
    physical = {"tap": 0, "decap": 0, "fill": 0}
    for component in design["components"]:
        master = component["master"]
        kind = classify(master, level)
        if kind == "physical":
            physical["tap" if TAP_CELL.match(master) else "decap" if DECAP_CELL.match(master) else "fill"] += 1
        elif kind == "standard":
            counts[STANDARD_CELL.match(master).group(2)] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise CheckError(f"{design['path']}: no standard cells")
    share = 100.0 * counts["SL"] / cells
    result.figures[f"{level}_slvt_pct"] = round(share, 2)
    result.item(f"slvt/{level}", share <= SLVT_MAX,
                f"{share:.1f}% SLVT of {cells} standard cells, at most {SLVT_MAX:.0f}% "
                f"({counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT; "
                f"{physical['tap']} tap, {physical['decap']} decap and {physical['fill']} fill cells left out)")


# Channels between partitions

def check_channels(design, sizes, result):
    parts = {c["name"]: c for c in design["components"] if c["master"] in PARTITIONS}
    result.item("channels/partitions", sorted(parts) == ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_queue"],
                f"partitions placed: {', '.join(sorted(parts)) or 'none'}")
    boxes = {name: outline(part, sizes) for name, part in parts.items()}

    # Find neighbours facing each other
    names = sorted(boxes)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                overlap = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
                if overlap <= 0:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                between = [name for name, box in boxes.items() if name not in (first, second)
                           and box[axis] >= low[axis + 2] - 1e-6 and box[axis + 2] <= high[axis] + 1e-6
                           and min(box[other + 2], a[other + 2], b[other + 2])
                           > max(box[other], a[other], b[other])]
                if between:
                    continue
                pair = (first, second)
                label = f"{first} to {second}, {'across' if axis == 0 else 'up'}"
                result.figures[f"channel_{first}_{second}_um"] = round(gap, 3)
                if pair in LOGIC_COLUMNS:
                    result.note(f"note  channels/{first}:{second}: {label} {gap:.3f} um, the center column "
                                f"of logic, not a plain channel")
                    continue
                result.item(f"channels/{first}:{second}", 0.0 <= gap <= CHANNEL_MAX,
                            f"{label} {gap:.3f} um, at most {CHANNEL_MAX:.0f}")


# Static drop

IR_FIELDS = ("Net", "Corner", "Total power", "Supply voltage", "Worstcase voltage", "Average voltage",
             "Average IR drop", "Worstcase IR drop", "Percentage drop", "Maximum current", "Average current",
             "Number of resistors")


def read_ir_log(path, rail):
    """Fields of one rail's drop report, every line read or the check stops."""
    if not os.path.isfile(path):
        raise CheckError(f"missing drop report {path}")
    fields = {}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            field = re.fullmatch(r"([A-Za-z ]+?)\s*:\s*(\S.*)", text)
            if not text or re.fullmatch(r"#+(\s[A-Za-z ]+\s#+)?", text) or re.match(r"\[INFO [A-Z]+-\d+\]", text):
                continue
            if text == "SCRIPT FINISHED":
                finished = True
            elif field and field.group(1) in IR_FIELDS:
                fields.setdefault(field.group(1), field.group(2))
            else:
                raise CheckError(f"{path} line {number}: cannot read '{text}'")
    if not finished:
        raise CheckError(f"{path}: the drop analysis did not finish")
    missing = [name for name in IR_FIELDS[:9] if name not in fields]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    if fields["Net"] != rail:
        raise CheckError(f"{path} is the report of {fields['Net']}, not {rail}")
    try:
        volts = {name: float(fields[name].split()[0]) for name in
                 ("Supply voltage", "Worstcase voltage", "Worstcase IR drop")}
        printed = float(re.fullmatch(r"(-?[\d.]+)\s*%", fields["Percentage drop"]).group(1))
        mantissa, exponent = re.fullmatch(r"-?\d\.(\d*)e([-+]\d+) V", fields["Worstcase IR drop"]).groups()
    except (ValueError, AttributeError):
        raise CheckError(f"{path}: cannot read the voltages or the percentage")

    # Allow for the rounding of the printed drop (three digits) and percentage (two decimals)
    volts["rounding"] = 0.5 * 10.0 ** (int(exponent) - len(mantissa))
    return volts, printed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_drops(level, run, layout_def, root):
    """Worst drop of each rail in percent of the supply, from one sign-off run folder."""
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        raise CheckError(f"no finished sign-off run in {run} (no report.json)")
    with open(report_path) as handle:
        report = json.load(handle)
    if report.get("top") != level:
        raise CheckError(f"{report_path} is a run of {report.get('top')}, not {level}")

    # Match the run to the layout
    # The run lists each input with its hash, so a run of an older layout is refused.
    if layout_def is not None:
        key = os.path.relpath(layout_def, root)
        if key not in report.get("inputs", {}):
            raise CheckError(f"{report_path} does not list {key} among its inputs")
        if not os.path.isfile(layout_def):
            raise CheckError(f"missing DEF {layout_def}")
        if report["inputs"][key] != sha256(layout_def):
            raise CheckError(f"{report_path} judged an older {key}")

    # Read the drop items of the report
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        state = "not run" if check is None else check.get("status")
        raise CheckError(f"{report_path}: the drop check is {state}")
    items = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"(\d+(?:\.\d+)?) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d., ]+)\)",
                             item.get("text", ""))
        rail = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match or not rail:
            raise CheckError(f"{report_path}: cannot read drop item {item.get('name')}: '{item.get('text')}'")
        items[rail.group(1)] = (float(match.group(1)), float(match.group(3)), match.group(4), match.group(5))
    if sorted(items) != sorted(IR_RAILS):
        raise CheckError(f"{report_path}: drop items for {', '.join(sorted(items)) or 'no rail'}, "
                         f"expected {', '.join(IR_RAILS)}")

    # Compare with the analysis reports of each rail
    logs = {rail: read_ir_log(os.path.join(run, "ir", f"{rail}.log"), rail) for rail in IR_RAILS}
    supply = logs["VDD"][0]["Supply voltage"]
    if supply <= 0:
        raise CheckError(f"{run}: VDD supply of {supply} V")
    drops = {}
    for rail, (volts, printed) in logs.items():
        computed = 100.0 * volts["Worstcase IR drop"] / supply
        tolerance = 100.0 * volts["rounding"] / supply + 0.006
        percent, millivolts, instance, place = items[rail]
        if abs(computed - printed) > tolerance or abs(computed - percent) > tolerance:
            raise CheckError(f"{run}: {rail} drops {volts['Worstcase IR drop']} V of {supply} V "
                             f"({computed:.3f}%), but the reports print {printed}% and {percent}%")
        drops[rail] = {"percent": percent, "mv": millivolts, "at": f"{instance} ({place})"}
    return drops, report, supply


def check_ir(paths, root, result):
    drops = {}
    for level in LEVELS:
        run = paths[level]["signoff"]
        drops[level], report, supply = read_drops(level, run, paths[level]["layout_def"], root)
        with open(paths[level]["limits"], "rb") as handle:
            share = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        for rail, drop in drops[level].items():
            result.figures[f"{level}_ir_{rail}_pct"] = drop["percent"]
            result.note(f"      {level} {rail}: {drop['percent']}% ({drop['mv']} mV of {supply} V) at {drop['at']}, "
                        f"share {share}%")
        layout = paths[level]["layout_def"]
        result.note(f"      {level}: from {os.path.relpath(run, root)}, verdict {report.get('verdict')}, "
                    f"drop check {report['checks']['ir']['status']}, "
                    + (f"run of {os.path.relpath(layout, root)} as it is now" if layout else "no layout given"))
    for part in PARTITIONS:
        for rail in IR_RAILS:
            top = drops["ild_top"][rail]["percent"]
            own = drops[part][rail]["percent"]
            total = top + own
            result.figures[f"ir_{part}_{rail}_total_pct"] = round(total, 4)
            result.item(f"ir/{part}:{rail}", total <= IR_TOTAL_MAX,
                        f"top {top:.3f}% + {part} {own:.3f}% = {total:.3f}% on {rail}, at most {IR_TOTAL_MAX:.0f}%")


# Register file clock trace

def kit_buffers():
    """Buffer and inverter masters of the kit, with their input pins, from the slow Liberty."""
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_INVBUF_*_SS_nldm_*.lib*")))
    if len(paths) < 3:
        raise CheckError(f"buffer libraries missing in {lib_dir}")
    buffers = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", chunk, re.S)
            inputs = [pin for pin, body in pins if re.search(r"direction\s*:\s*input", body)]
            outputs = [(pin, body) for pin, body in pins if re.search(r"direction\s*:\s*output", body)]
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", outputs[0][1])
            if function and function.group(1).replace(" ", "") in (inputs[0], f"!{inputs[0]}", f"(!{inputs[0]})"):
                buffers[name] = inputs[0]
    if not buffers:
        raise CheckError(f"no buffer or inverter found in {', '.join(paths)}")
    return buffers


def lef_outputs(paths):
    """Output pins of every LEF macro."""
    outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    if words[1] in ("OUTPUT", "INOUT"):
                        outputs[macro].add(pin)
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return outputs


def signal_bits(expression):
    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return [word.strip() for word in text.split(",") if word.strip()]


def read_netlist(path, level):
    """Ports, instances and assignments of one module of a structural netlist."""
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(level)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path} holds no module {level}")
    netlist = {"path": path, "inputs": set(), "instances": {}, "assigns": {}}
    statements = match.group(1).split(";")
    for statement in statements[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] == "input":
            declared = re.sub(r"\[[^\]]*\]", " ", " ".join(words[1:]))
            netlist["inputs"].update(name.strip() for name in declared.split(",") if name.strip())
        elif words[0] in ("output", "inout", "wire", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            target, _, source = " ".join(words[1:]).partition("=")
            netlist["assigns"][target.strip()] = source.strip()
        else:
            instance = re.fullmatch(r"\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*", statement, re.S)
            if not instance:
                raise CheckError(f"{path}: cannot read '{' '.join(words)[:80]}'")
            master, name, body = instance.groups()
            pins = {pin: signal_bits(value) for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            netlist["instances"][name.lstrip("\\")] = {"master": master, "pins": pins}
    return netlist


def trace_clock(netlist, net, buffers, outputs):
    """Follow a net back through buffers and inverters: the input port reached, or the blocking cell."""
    drivers = {}
    for name, instance in netlist["instances"].items():
        for pin in outputs.get(instance["master"], ()):
            for bit in instance["pins"].get(pin, ()):
                drivers[bit] = (name, instance["master"], pin)
    path = []
    seen = set()
    while True:
        if net in seen:
            return None, f"a loop at net {net}", path
        seen.add(net)
        if net in netlist["inputs"]:
            return net, None, path
        if net in netlist["assigns"]:
            net = netlist["assigns"][net]
            continue
        if net not in drivers:
            return None, f"net {net} has no driver", path
        name, master, pin = drivers[net]
        if master not in buffers:
            return None, f"{name} ({master}, pin {pin})", path
        path.append(name)
        net = netlist["instances"][name]["pins"].get(buffers[master], [None])[0]
        if net is None:
            return None, f"{name} ({master}) has no input net", path


def macro_clock_pins(netlist, buffers, outputs):
    """Every register file clock pin of a netlist with the port it reaches or the cell that blocks it."""
    pins = []
    for name, instance in sorted(netlist["instances"].items()):
        if instance["master"] not in MACROS:
            continue
        for pin in MACRO_CLOCK_PINS:
            bits = instance["pins"].get(pin)
            if not bits or len(bits) != 1:
                pins.append((f"{name}/{pin}", None, "not connected", 0))
                continue
            port, blocker, path = trace_clock(netlist, bits[0], buffers, outputs)
            pins.append((f"{name}/{pin}", port, blocker, len(path)))
    return pins


def judge_macro_pins(item, pins, result):
    blocked = [(pin, port, blocker) for pin, port, blocker, _ in pins if port != CLOCK_PORT]
    macros = len({pin.rsplit("/", 1)[0] for pin, _, _, _ in pins})
    depths = [depth for _, port, _, depth in pins if port == CLOCK_PORT]
    for pin, port, blocker in blocked:
        reason = f"reaches port {port}, not {CLOCK_PORT}" if port else f"blocked by {blocker}"
        result.note(f"      {pin}: {reason}")
    text = (f"{len(pins) - len(blocked)} of {len(pins)} clock pins of {macros} register files reach port "
            f"{CLOCK_PORT} through buffers and inverters alone")
    if depths:
        text += f" ({min(depths)} to {max(depths)} cells deep)"
    if blocked:
        text += f"; first blocked: {blocked[0][0]}, {blocked[0][2] or 'port ' + str(blocked[0][1])}"
    result.item(item, not blocked and macros == REGISTER_FILES and bool(pins),
                text + ("" if macros == REGISTER_FILES else f"; {REGISTER_FILES} register files expected"))


def check_macro_clocks(levels, paths, root, lefs, result):
    buffers = kit_buffers()
    outputs = lef_outputs(lefs)
    queue = read_netlist(paths["ild_queue"]["netlist"], "ild_queue")
    say(f"ild_queue: tracing register file clocks in {os.path.relpath(queue['path'], root)}")
    pins = macro_clock_pins(queue, buffers, outputs)
    if not pins:
        raise CheckError(f"{queue['path']}: no {', '.join(MACROS)} instance")
    if "ild_queue" in levels:
        judge_macro_pins("macroclock/ild_queue", pins, result)
    if "ild_top" in levels:
        top = read_netlist(paths["ild_top"]["netlist"], "ild_top")
        say(f"ild_top: tracing the queue's clock pins in {os.path.relpath(top['path'], root)}")
        queues = [name for name, instance in top["instances"].items() if instance["master"] == "ild_queue"]
        if len(queues) != 1:
            raise CheckError(f"{top['path']}: {len(queues)} instances of ild_queue, not 1")
        top_pins = []
        for pin, port, blocker, depth in pins:
            name = f"{queues[0]}/{pin}"
            if port is None:
                top_pins.append((name, None, blocker, depth))
                continue
            bits = top["instances"][queues[0]]["pins"].get(port)
            if not bits or len(bits) != 1:
                top_pins.append((name, None, f"{queues[0]}/{port} not connected", depth))
                continue
            outer, outer_blocker, path = trace_clock(top, bits[0], buffers, outputs)
            top_pins.append((name, outer, outer_blocker, depth + len(path)))
        judge_macro_pins("macroclock/ild_top", top_pins, result)


def parse_pairs(values, what):
    pairs = {}
    for value in values:
        level, _, path = value.partition("=")
        if level not in LEVELS or not path:
            sys.exit(f"check_routed: --{what} takes LEVEL=PATH, not '{value}'")
        pairs[level] = path
    return pairs


def check_chains(level, paths, planned, result):
    """Chains of the routed layout, as the stage after the clock tree stitched them."""
    for key in ("chains", "placed_chains"):
        if not os.path.isfile(paths[key]):
            raise CheckError(f"missing chain report {paths[key]}")
    chains = read_chains(paths["chains"])
    placed = read_chains(paths["placed_chains"])
    if not chains:
        raise CheckError(f"{paths['chains']} lists no chain")
    result.item(f"chains/{level}/count", len(chains) == planned,
                f"{level}: {len(chains)} scan chains (planned {planned})")
    longest = max(length for _, _, length in chains)
    result.item(f"chains/{level}/longest", longest <= CHAIN_MAX,
                f"{level}: longest chain {longest} flops (at most {CHAIN_MAX})")
    for domain in sorted({domain for _, domain, _ in chains}):
        lengths = [length for _, name, length in chains if name == domain]
        result.item(f"chains/{level}/{domain}/balanced", max(lengths) - min(lengths) <= 1,
                    f"{level}: chains of {domain} from {min(lengths)} to {max(lengths)} flops")
    ports = sorted((index, domain) for index, domain, _ in chains)
    placed_ports = sorted((index, domain) for index, domain, _ in placed)
    result.item(f"chains/{level}/ports", ports == placed_ports,
                f"{level}: chains on the scan ports and domains of placement ({len(placed_ports)} there)")
    total = sum(length for _, _, length in chains)
    placed_total = sum(length for _, _, length in placed)
    if "added" not in paths:
        result.item(f"chains/{level}/flops", total == placed_total,
                    f"{level}: {total} flops on the chains ({placed_total} at placement)")
        return

    # Registers that an ECO added after placement join the chains beside placement's
    added = read_added(paths["added"])
    result.item(f"chains/{level}/flops", total == placed_total + len(added),
                f"{level}: {total} flops on the chains ({placed_total} at placement and {len(added)} "
                f"added by the ECO, {placed_total + len(added)} expected)")
    members = read_chain_members(paths["chains"])
    counts = {name: members.count(name) for name in added}
    missing = [name for name, count in counts.items() if count == 0]
    repeated = [name for name, count in counts.items() if count > 1]
    text = f"{level}: {len(added) - len(missing) - len(repeated)} of {len(added)} added registers on the chains once"
    if missing:
        text += f"; {len(missing)} on no chain, first {missing[0]}"
    if repeated:
        text += f"; {len(repeated)} on more than one place, first {repeated[0]}"
    result.item(f"chains/{level}/added", not missing and not repeated, text)


def read_added(path):
    """New registers of an ECO join summary, without the netlist's escapes."""
    if not os.path.isfile(path):
        raise CheckError(f"missing join summary {path}")
    try:
        with open(path) as handle:
            names = json.load(handle)["new_registers"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no list of new registers ({error})")
    if not names or not all(isinstance(name, str) for name in names):
        raise CheckError(f"{path}: the list of new registers is empty or not names")
    return [name.replace("\\", "") for name in names]


def read_chain_members(path):
    """Flop names listed under the chains of a chain report, without escapes."""
    members = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(" ") and line.strip():
                members.append(line.strip().replace("\\", ""))
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--only", help="comma list of " + ", ".join(CHECKS))
    parser.add_argument("--level", action="append", choices=LEVELS, help="level to check (default all)")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=DEF in place of 6_final.def")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=netlist in place of 6_final.v")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=folder of its full sign-off run")
    parser.add_argument("--lef", action="append", default=[], help="more LEF, such as a partition's abstract")
    parser.add_argument("--chains", action="append", default=[],
                        help="LEVEL=chain report of the routed layout, in place of the clock tree stage's")
    parser.add_argument("--placed-chains", action="append", default=[],
                        help="LEVEL=chain report of placement, in place of the placement stage's")
    parser.add_argument("--added", action="append", default=[],
                        help="LEVEL=summary of an ECO join, whose new registers join placement's flops on the chains")
    parser.add_argument("--out", help="folder of the summary (default build/checks/routed)")
    parser.add_argument("--expect-fail", help="comma list of items that must fail, and no others")
    parser.add_argument("--expect-error", help="comma list of checks that must be unable to run, and no others")
    args = parser.parse_args()

    start = time.time()
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out or os.path.join(root, "build/checks/routed"))
    os.makedirs(out, exist_ok=True)
    checks = args.only.split(",") if args.only else list(CHECKS)
    unknown = [check for check in checks if check not in CHECKS]
    if unknown:
        sys.exit(f"check_routed: unknown check {', '.join(unknown)}")
    levels = args.level or list(LEVELS)
    paths = {level: default_paths(root, level) for level in LEVELS}
    defs = parse_pairs(args.defs, "def")
    for level, path in defs.items():
        paths[level]["def"] = paths[level]["layout_def"] = os.path.join(root, path)

    for level, path in parse_pairs(args.netlist, "netlist").items():
        paths[level]["netlist"] = os.path.join(root, path)
    for level, path in parse_pairs(args.chains, "chains").items():
        paths[level]["chains"] = os.path.join(root, path)
    for level, path in parse_pairs(args.placed_chains, "placed-chains").items():
        paths[level]["placed_chains"] = os.path.join(root, path)
    for level, path in parse_pairs(args.added, "added").items():
        paths[level]["added"] = os.path.join(root, path)

    # A run folder given by hand is matched to a layout only where a DEF is given too
    for level, path in parse_pairs(args.signoff, "signoff").items():
        paths[level]["signoff"] = os.path.join(root, path)
        if level not in defs:
            paths[level]["layout_def"] = None
    result = Result()

    # Layout checks, one level at a time
    try:
        lefs = kit_lefs() + [os.path.join(root, path) for path in args.lef]
        if "ild_top" in levels and "channels" in checks and not args.lef:
            lefs += [os.path.join(root, f"build/{part}/route/views/{part}.lef") for part in PARTITIONS]
        missing = [path for path in lefs if not os.path.isfile(path)]
        if missing:
            raise CheckError(f"missing LEF {', '.join(missing)}")
        sizes = read_lef_sizes(lefs)
    except CheckError as error:
        result.error("lef", str(error))
        sizes = None

    layout_checks = [check for check in checks if check not in ("ir", "macroclock", "chains")]
    for level in levels:
        wanted = [check for check in layout_checks
                  if not (check == "util" and level not in UTILIZATION)
                  and not (check == "channels" and level != "ild_top")]
        if not wanted or sizes is None:
            continue
        try:
            path = paths[level]["def"]
            say(f"{level}: reading {os.path.relpath(path, root)}")
            design = read_def(path)
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
            result.note(f"{level}: {os.path.relpath(path, root)} ({stamp}), "
                        f"{len(design['components'])} instances")
            if design["name"] != level:
                raise CheckError(f"{path} holds {design['name']}, not {level}")
            strange = sorted({c["master"] for c in design["components"] if classify(c["master"], level) is None})
            if strange:
                raise CheckError(f"{len(strange)} masters are neither kit cells nor known macros: {strange[:5]}")
            sizeless = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
            if sizeless:
                raise CheckError(f"{len(sizeless)} masters have no LEF size: {sizeless[:5]}")
            for check in wanted:
                if check == "util":
                    check_util(level, design, sizes, result)
                elif check == "slvt":
                    check_slvt(level, design, result)
                elif check == "channels":
                    check_channels(design, sizes, result)
        except CheckError as error:
            result.error(f"{'/'.join(wanted)}/{level}", str(error))

    # Chains stitched after the clock tree
    if "chains" in checks:
        try:
            planned = read_planned_chains(os.path.join(root, "rtl/ild_pkg.sv"))
            for level in levels:
                check_chains(level, paths[level], planned[level], result)
        except (CheckError, OSError, KeyError) as error:
            result.error("chains", str(error))

    # Register file clocks, in the queue and through it at the top
    traced = [level for level in levels if level in ("ild_queue", "ild_top")]
    if "macroclock" in checks and traced:
        try:
            part_lefs = [os.path.join(root, path) for path in args.lef]
            if "ild_top" in traced and not args.lef:
                part_lefs = [os.path.join(root, f"build/{part}/route/views/{part}.lef") for part in PARTITIONS]
            check_macro_clocks(traced, paths, root, kit_lefs() + part_lefs, result)
        except (CheckError, OSError) as error:
            result.error(f"macroclock/{'+'.join(traced)}", str(error))

    # Static drop over the levels
    if "ir" in checks:
        try:
            check_ir(paths, root, result)
        except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
            result.error("ir", str(error))

    status = 2 if result.errors else 1 if result.failed else 0
    elapsed = time.time() - start
    line = (f"routed checks: {['PASS', 'FAIL', 'ERROR'][status]}, {result.passed} passed, "
            f"{len(result.failed)} failed, {len(result.errors)} could not run, in {elapsed:.1f} s")
    if args.expect_fail is not None:
        wanted = sorted(name for name in args.expect_fail.split(",") if name)
        if status == 1 and sorted(result.failed) == wanted:
            line = f"routed checks: {', '.join(wanted)} failed and nothing else, check seen to fail"
            status = 0
        else:
            line += f"; the bad input must fail {', '.join(wanted)} alone"
            status = 2 if status == 2 else 1
    if args.expect_error is not None:
        wanted = sorted(name for name in args.expect_error.split(",") if name)
        if status == 2 and sorted(result.errors) == wanted:
            line = f"routed checks: {', '.join(wanted)} could not run and said why, as the bad input must"
            status = 0
        else:
            line += f"; the bad input must stop {', '.join(wanted)} alone"
            status = 1
    result.note(line)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(result.lines) + "\n")
    with open(os.path.join(out, "figures.json"), "w") as handle:
        json.dump(result.figures, handle, indent=1, sort_keys=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
