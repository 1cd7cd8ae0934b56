#!/usr/bin/env python3
"""Power breakdown by component, partition, module and register group."""

import argparse
import collections
import gzip
import itertools
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import textwrap
import tomllib
from pathlib import Path

LEVELS = ("ild_lane_bank", "ild_queue", "ild_top")
TITLES = {"ild_lane_bank": "Lane bank", "ild_queue": "Queue", "ild_top": "Top"}
COPIES = {"ild_lane_bank": 4, "ild_queue": 1, "ild_top": 1}
CLOCK_PORTS = {"ild_lane_bank": ("clk",), "ild_queue": ("clk",), "ild_top": ("clk", "pclk")}
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
MACRO_LEFS = ("fakeregfile_32x46.lef",)
COMPONENTS = ("clock", "sequential", "combinational", "macro", "pad")
GROUP_COLUMNS = ("level", "group", "kind", "flops", "enable", "clock", "range", "release", "gate", "reason")
RELEASES = ("1.2", "1.3", "1.5", "1.5.1", "1.5.2")
LEVEL_COLUMNS = ("level", "item", "mw")
BEFORE_COLUMNS = ("level", "group", "kind", "flops", "flop_mw", "clock_mw", "register_mw", "load_fraction",
                  "unknown_fraction", "gate_duty", "idle_mw", "enable")
GATE_CELL = "u_icg"
INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PROBE_MODULE = "tests/power/ild_power_count.sv"
SIM_MODELS = ("models/ICG_ASAP7_75t_SL.sv", "models/ICGx1_ASAP7_75t_R.sv", "models/fakeregfile_32x46.sv")

# Every sum of a level's parts must meet the sign-off's own figure within 1 nW.
# The sums repeat the sign-off's own additions, so only rounding can part them.
TOLERANCE_MW = 1e-6

# A record's group table rounds to 1 nW, so a sum of its columns may miss by 2 nW.
TABLE_TOLERANCE_MW = 2e-6

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER_LIKE = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
LOAD_LINE = re.compile(r'^POWER_LOAD (\S+) group "([^"]*)" cycles (\d+) loads (\d+) unknown (\d+)$')


class BreakdownError(Exception):
    pass


def say(text):
    print(f"power-breakdown: {text}", flush=True)


def require(path):
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    return path


def open_text(path):
    path = require(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return path.open()


def run_file(folder, name):
    """A file of a sign-off run, or its gzip copy in a test case."""
    plain = Path(folder) / name
    packed = Path(folder) / (name + ".gz")
    return packed if packed.is_file() and not plain.is_file() else plain


# Group table

def expand_ranges(text):
    if text == "-":
        return [{}]
    axes = []
    for part in text.split():
        match = re.fullmatch(r"(\w+)=(\d+)-(\d+)", part)
        if not match:
            raise BreakdownError(f"unparsed range {part}")
        name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        axes.append([(name, value) for value in range(first, last + 1)])
    return [dict(choice) for choice in itertools.product(*axes)]


def read_groups(path, release):
    groups = []
    seen = set()
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    if not lines or tuple(lines[0].split("\t")) != GROUP_COLUMNS:
        raise BreakdownError(f"{path}: the header must be {' '.join(GROUP_COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(GROUP_COLUMNS):
            raise BreakdownError(f"{path}:{number}: {len(fields)} fields, {len(GROUP_COLUMNS)} expected")
        row = dict(zip(GROUP_COLUMNS, fields))
        if row["level"] not in LEVELS:
            raise BreakdownError(f"{path}:{number}: unknown level {row['level']}")
        if row["clock"] not in CLOCK_PORTS[row["level"]]:
            raise BreakdownError(f"{path}:{number}: {row['clock']} is no clock of {row['level']}")
        releases = row["release"].split()
        if not releases or any(item not in RELEASES for item in releases):
            raise BreakdownError(f"{path}:{number}: unknown release {row['release']}")
        if row["gate"] != "-" and row["reason"] != "-":
            raise BreakdownError(f"{path}:{number}: a gated group gives no reason")
        if release not in releases:
            continue
        for values in expand_ranges(row["range"]):
            name = row["group"].format(**values)
            if (row["level"], name) in seen:
                raise BreakdownError(f"{path}:{number}: group {name} is listed twice")
            seen.add((row["level"], name))
            try:
                pattern = re.compile(row["flops"].format(**values))
            except (re.error, KeyError, IndexError) as error:
                raise BreakdownError(f"{path}:{number}: bad flop pattern: {error}")
            groups.append({"level": row["level"], "name": name, "kind": row["kind"], "pattern": pattern,
                           "enable": row["enable"].format(**values), "clock": row["clock"],
                           "gate": row["gate"].format(**values), "reason": row["reason"]})
    return groups


def register_path(name):
    return re.sub(r"\$.*$", "", name)


def module_of(name, level):
    parts = re.split(r"\.(?![^\[]*\])", register_path(name))
    if len(parts) == 1:
        return level
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:-1]))


# Sign-off reports

def read_report(folder, level):
    path = require(Path(folder) / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path} does not parse: {error}")
    if report.get("top") != level:
        raise BreakdownError(f"{path} is a run of {report.get('top')}, not of {level}")
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power")
    if power is None:
        raise BreakdownError(f"{path} has no power check")
    if power.get("status") != "pass":
        raise BreakdownError(f"{path}: the power check did not pass ({power.get('status')})")
    wanted = ["power_mw", "leakage_power_mw", "workload_ns"] + [f"{name}_power_mw" for name in COMPONENTS]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise BreakdownError(f"{path} lacks the figures {', '.join(missing)}")
    run = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), None)
    if run is None:
        raise BreakdownError(f"{path} has no total item in its power check")
    return {"figures": figures, "notes": power.get("notes", []), "total_text": run,
            "verdict": report.get("verdict"), "version": report.get("version")}


def read_instances(folder):
    path = require(run_file(Path(folder) / "power", "instances.tsv"))
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != INSTANCE_COLUMNS:
            raise BreakdownError(f"{path}: the header must be {' '.join(INSTANCE_COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise BreakdownError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed number in {line.strip()[:80]}")
            if fields[0] in rows:
                raise BreakdownError(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    if not rows:
        raise BreakdownError(f"{path} lists no instance")
    return rows


def read_activity(folder):
    """Duty of every clock gate enable pin in the sign-off's activity file."""
    path = require(run_file(Path(folder) / "activity", "activity.tcl"))
    duties = {}
    with open_text(path) as handle:
        for line in handle:
            if ".ENA)" not in line:
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                raise BreakdownError(f"{path}: unparsed line {line.strip()[:80]}")
            duties[match.group(1).replace("\\", "")[:-len(".ENA")]] = float(match.group(3))
    return duties


def read_workload(folder):
    """Plusargs of the run whose activity gave the sign-off's power."""
    path = require(Path(folder) / "activity" / "run.log.cmd")
    words = shlex.split(path.read_text())
    plusargs = [word for word in words if word.startswith("+") and not word.startswith(("+verilator", "+so_"))]
    if not any(word.startswith("+test=") for word in plusargs):
        raise BreakdownError(f"{path} names no +test")
    return plusargs


def read_macro_mw(root, level):
    path = Path(root) / "signoff" / f"{level}.limits.toml"
    with require(path).open("rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError(f"{path} does not parse: {error}")
    return {name: float(value) for name, value in limits.get("power", {}).get("macro_mw", {}).items()}


# Netlist and library

def read_lef(path, masters):
    current = None
    pin = None
    for line in require(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            current = {}
            masters[words[1]] = current
            pin = None
        elif current is None:
            continue
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            current[re.sub(r"\[\d+\]$", "", pin)] = words[1].upper()
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


def split_nets(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    items = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    nets = []
    for item in items:
        item = item.strip().lstrip("\\").strip()
        if re.match(r"^\d*'[bBhHdDoO]", item):
            continue
        if item in widths:
            high, low = widths[item]
            step = -1 if high >= low else 1
            nets += [f"{item}[{bit}]" for bit in range(high, low + step, step)]
        else:
            nets.append(item)
    return nets


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = {}
    widths = {}
    instances = {}
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement or statement.startswith("module "):
            continue
        declaration = re.match(r"^(input|output|inout|wire|reg|supply0|supply1)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.*)$",
                               statement, re.S)
        if declaration:
            kind, bus, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                if bus:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    ports[name] = kind
            continue
        if statement.startswith("assign "):
            continue
        instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise BreakdownError(f"{path}: unparsed statement {' '.join(statement.split())[:80]}")
        master, name, body = instance.groups()
        pins = {pin: split_nets(expression, widths)
                for pin, expression in re.findall(r"\.\s*(\w+)\s*\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    return {"ports": ports, "widths": widths, "instances": instances}


class Library:
    def __init__(self, lef_dir):
        self.pins = {}
        for name in CELL_LEFS + MACRO_LEFS:
            read_lef(Path(lef_dir) / name, self.pins)
        self.macros = set()
        for name in MACRO_LEFS:
            found = {}
            read_lef(Path(lef_dir) / name, found)
            self.macros |= set(found)

    def add_partition(self, level, netlist):
        self.pins[level] = {name: kind.upper() for name, kind in netlist["ports"].items()}

    def direction(self, master, pin):
        pins = self.pins.get(master)
        if pins is None:
            raise BreakdownError(f"cell {master} is in no LEF or partition netlist that was read")
        if pin not in pins:
            raise BreakdownError(f"pin {pin} of {master} has no direction")
        return pins[pin]


# Clock network

def trace_clocks(level, netlist, library, partitions):
    """Clock cells with their sinks, and for every sink the clock power rate path."""
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for name, (master, pins) in netlist["instances"].items():
        for pin, nets in pins.items():
            direction = library.direction(master, pin)
            for net in nets:
                if direction == "INPUT":
                    loads[net].append((name, pin))
                elif direction == "OUTPUT":
                    outputs[name].append(net)
    parent = {}
    children = collections.defaultdict(list)
    sinks = {}
    roots = []
    stray = []
    pending = []
    for port in CLOCK_PORTS[level]:
        if port not in netlist["ports"]:
            raise BreakdownError(f"{level}: clock port {port} is not in the netlist")
        pending.append((port, None))
    while pending:
        net, driver = pending.pop()
        for name, pin in loads.get(net, ()):
            master = netlist["instances"][name][0]
            if (BUFFER_LIKE.match(master) and pin == "A") or (CLOCK_GATE.match(master) and pin == "CLK"):
                if name in parent:
                    raise BreakdownError(f"{level}: clock cell {name} is reached twice")
                parent[name] = driver
                if driver is None:
                    roots.append(name)
                else:
                    children[driver].append(name)
                for out in outputs.get(name, ()):
                    pending.append((out, name))
            elif (FLOP.match(master) and pin == "CLK") or master in library.macros or master in partitions:
                sinks.setdefault(name, []).append(driver)
                if driver is not None:
                    children[driver].append(name)
            elif CLOCK_GATE.match(master):
                continue
            else:
                stray.append(f"{name}/{pin}")
    if stray:
        raise BreakdownError(f"{level}: the clock reaches {len(stray)} pins that are neither clock cells nor "
                             f"register clock pins, such as {', '.join(stray[:3])}")
    return {"parent": parent, "children": children, "sinks": sinks, "roots": roots}


def clock_shares(tree, power):
    """Each clock cell's power split evenly over the sinks below it."""
    below = {}

    def count(name):
        if name in below:
            return below[name]
        if name not in tree["parent"]:
            below[name] = 1
            return 1
        below[name] = sum(count(child) for child in tree["children"].get(name, ()))
        return below[name]

    sys.setrecursionlimit(100000)
    share = collections.defaultdict(float)
    gates = {}

    def walk(name, rate, gate):
        if name not in tree["parent"]:
            share[name] += rate
            gates[name] = gate
            return
        total = count(name)
        own = power[name]["total"] / total if total else 0.0
        if CLOCK_GATE.match(power[name]["cell"]):
            gate = re.sub(r"_copy\d+$", "", name)
        for child in tree["children"].get(name, ()):
            walk(child, rate + own, gate)

    for root in tree["roots"]:
        walk(root, 0.0, None)
    return share, gates


def gate_of(cell):
    """The RTL gate instance of a gate cell, with the layout's copies folded in."""
    return re.sub(rf"\.{GATE_CELL}$", "", re.sub(r"_copy\d+$", "", cell))


def flop_gates(level, tree, masters):
    """The gate in front of every clock sink, or None, failing on two gates in series."""
    found = {}
    series = []

    def walk(name, gate):
        if CLOCK_GATE.match(masters[name]) and name in tree["parent"]:
            if gate is not None:
                series.append(name)
            gate = gate_of(name)
        if name not in tree["parent"]:
            found[name] = gate
            return
        for child in tree["children"].get(name, ()):
            walk(child, gate)

    sys.setrecursionlimit(100000)
    for root in tree["roots"]:
        walk(root, None)
    if series:
        raise BreakdownError(f"{level}: {len(series)} clock gates sit behind another gate, such as {series[0]}")
    return found


def check_gates(level, own_groups, members, sink_gate, masters):
    """Every flop of a group behind the table's gate, and each gate's flops and cells."""
    listed = any(group["gate"] != "-" for group in own_groups)
    if listed:
        silent = [group["name"] for group in own_groups if group["gate"] == "-" and group["reason"] == "-"]
        if silent:
            raise BreakdownError(f"{level}: the table gives no gate and no reason for {', '.join(silent)}")
    gates = {}
    wrong = []
    for group in own_groups:
        for name in members[group["name"]]:
            gate = sink_gate.get(name)
            if listed and gate != (None if group["gate"] == "-" else group["gate"]):
                wrong.append((name, group, gate))
            if gate is not None:
                entry = gates.setdefault(gate, {"groups": [], "flops": 0, "cells": 0})
                entry["flops"] += 1
                if group["name"] not in entry["groups"]:
                    entry["groups"].append(group["name"])
    if wrong:
        name, group, gate = wrong[0]
        raise BreakdownError(f"{level}: {len(wrong)} flops sit behind another gate than the table gives, such as "
                             f"{name} of {group['name']}, behind {gate or 'no gate'} and not {group['gate']}")
    for name, master in masters.items():
        if CLOCK_GATE.match(master):
            gate = gate_of(name)
            if gate not in gates:
                raise BreakdownError(f"{level}: clock gate {name} drives no flop of a group")
            gates[gate]["cells"] += 1
    if listed:
        named = {group["gate"] for group in own_groups if group["gate"] != "-"}
        if named != set(gates):
            raise BreakdownError(f"{level}: the table names the gates {', '.join(sorted(named - set(gates))) or 'none'} "
                                 f"that the netlist lacks, and the netlist has {', '.join(sorted(set(gates) - named)) or 'none'} "
                                 "that the table does not name")
    return gates, listed


def sort_flops(level, flops, own_groups):
    """Each flop into exactly one group."""
    members = {group["name"]: [] for group in own_groups}
    unmatched = []
    for name in flops:
        path = register_path(name)
        matches = [group["name"] for group in own_groups if group["pattern"].fullmatch(path)]
        if len(matches) != 1:
            unmatched.append((name, matches))
            continue
        members[matches[0]].append(name)
    if unmatched:
        name, matches = unmatched[0]
        what = "no group" if not matches else f"the groups {', '.join(matches)}"
        raise BreakdownError(f"{level}: {len(unmatched)} flops match no group or several, such as {name}, "
                             f"which matches {what}")
    for name, names in members.items():
        if not names:
            raise BreakdownError(f"{level}: group {name} holds no flop")
    return members


# Load fractions from the simulator

def gate_probes(groups):
    """One counter on the enable pin of every gate that the table names."""
    probes = {}
    for group in groups:
        if group["gate"] != "-":
            probes.setdefault((group["level"], group["gate"]),
                              {"level": group["level"], "name": f"gate {group['gate']}", "clock": group["clock"],
                               "enable": f"{group['gate']}.enable"})
    return list(probes.values())


def write_probe(groups, path):
    lines = ["// Load counters bound into each level", ""]
    for number, group in enumerate(groups):
        lines.append(f"bind {group['level']} ild_power_count #(.GROUP(\"{group['level']}:{group['name']}\")) "
                     f"u_power_count_{number} (.clk({group['clock']}), .enable({group['enable']}));")
    Path(path).write_text("\n".join(lines) + "\n")


def simulate(root, groups, plusargs, sim, out, timeout, rtl_root=None):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    probe = out / "power_probe.sv"
    write_probe(groups, probe)
    rtl_root = Path(rtl_root or root)
    design = json.loads(require(rtl_root / "design.json").read_text())
    sources = [Path(root) / name for name in SIM_MODELS] + [rtl_root / name for name in design["files"]]
    sources += [Path(root) / PROBE_MODULE, probe] + [Path(root) / name for name in design["bench"]["files"]]
    for source in sources:
        require(source)
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(source.resolve()) for source in sources) + "\n")
    seed = next((word.split("=", 1)[1] for word in plusargs if word.startswith("+seed=")), "1")
    command = sim.format(files=file_list, top=design["bench"]["top"], seed=seed) + " " + " ".join(plusargs)
    log_path = out / "workload.log"
    say(f"simulating the workload: {command}")
    start = time.time()
    with log_path.open("w") as log:
        try:
            process = subprocess.Popen(shlex.split(command), cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise BreakdownError(f"the simulator did not start: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise BreakdownError(f"the simulation passed its limit of {timeout} s, see {log_path}")
    say(f"simulation finished in {time.time() - start:.0f} s with exit code {code}")
    text = log_path.read_text(errors="replace")
    if code != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise BreakdownError(f"the workload run failed (exit {code}), see {log_path}")
    return read_loads(log_path, groups), " ".join(plusargs)


def read_loads(path, groups):
    counts = collections.defaultdict(list)
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("POWER_LOAD"):
            match = LOAD_LINE.match(line.strip())
            if not match:
                raise BreakdownError(f"{path}: unparsed line {line.strip()[:80]}")
            scope, key = match.group(1), match.group(2)
            counts[key].append((scope, int(match.group(3)), int(match.group(4)), int(match.group(5))))
    fractions = {}
    for group in groups:
        key = f"{group['level']}:{group['name']}"
        found = counts.pop(key, [])
        if len(found) != COPIES[group["level"]]:
            raise BreakdownError(f"{path}: {len(found)} counts of group {key}, {COPIES[group['level']]} expected")
        cycles = sum(item[1] for item in found)
        if cycles == 0:
            raise BreakdownError(f"{path}: group {key} saw no clock edge")
        fractions[(group["level"], group["name"])] = (sum(item[2] for item in found) / cycles,
                                                      sum(item[3] for item in found) / cycles)
    if counts:
        raise BreakdownError(f"{path}: counts of unknown groups {', '.join(sorted(counts))}")
    return fractions


# Named parts of the top

def read_parts(items, new_items):
    """Named parts as (name, description, test of a cell name)."""
    parts = []
    for item in items:
        name, _, pattern = item.partition("=")
        if not name or not pattern:
            raise BreakdownError(f"--part takes NAME=PATTERN, not {item}")
        try:
            compiled = re.compile(pattern)
        except re.error as error:
            raise BreakdownError(f"--part {name}: bad pattern: {error}")
        parts.append((name, f"``{pattern}``", compiled.search))
    for item in new_items:
        name, _, path = item.partition("=")
        if not name or not path:
            raise BreakdownError(f"--new-part takes NAME=NETLIST, not {item}")
        start = set(read_netlist(require(path))["instances"])
        parts.append((name, f"not in ``{path}``", lambda cell, start=start: cell not in start))
    return parts


def sinks_below(tree):
    """Clock sinks below every clock cell, counted as clock_shares counts them."""
    below = {}
    for name in tree["parent"]:
        pending = [name]
        while pending:
            current = pending[-1]
            waiting = [child for child in tree["children"].get(current, ())
                       if child in tree["parent"] and child not in below]
            if waiting:
                pending += waiting
                continue
            pending.pop()
            below[current] = sum(below.get(child, 1) if child in tree["parent"] else 1
                                 for child in tree["children"].get(current, ()))
    return below


def part_sums(parts, power, component, tree):
    """Each part's cells by component, fill and tap cells left out, and the share of the clock cells above
    its sinks that it does not hold."""
    below = sinks_below(tree)
    rows = []
    for name, description, test in parts:
        cells = {cell for cell in power if component[cell] != "fill" and test(cell.replace("\\", ""))}
        if not cells:
            raise BreakdownError(f"part {name} matches no cell of the top")
        sums = collections.Counter()
        for cell in cells:
            sums[component[cell]] += power[cell]["total"]
        above = 0.0
        for sink in cells:
            if sink not in tree["sinks"] or sink in tree["parent"]:
                continue
            for driver in tree["sinks"][sink]:
                while driver is not None:
                    if driver not in cells and below.get(driver):
                        above += power[driver]["total"] / below[driver]
                    driver = tree["parent"].get(driver)
        rows.append({"name": name, "description": description, "cells": len(cells), "sums": sums,
                     "own": sum(sums.values()), "above": above,
                     "flops": sum(1 for cell in cells if FLOP.match(power[cell]["cell"]))})
    return rows


# Breakdown of one level

def close(value, reference):
    return abs(value - reference) <= TOLERANCE_MW


def level_breakdown(level, folder, library, groups, macro_mw, partition_power, parts=()):
    report = read_report(folder, level)
    figures = report["figures"]
    power = read_instances(folder)
    netlist = read_netlist(require(run_file(Path(folder) / "layout", "final.v")))
    checks = []

    # compare the table with the netlist
    cells = {name: master for name, (master, _) in netlist["instances"].items()}
    physical = {name for name, row in power.items()
                if row["cell"].startswith(("FILLER", "DECAP", "TAPCELL")) and row["total"] == 0.0}
    only_table = sorted(set(power) - set(cells) - physical)
    only_netlist = sorted(set(cells) - set(power))
    for name in power:
        if name in cells and cells[name] != power[name]["cell"]:
            raise BreakdownError(f"{level}: {name} is {power[name]['cell']} in the power table and "
                                 f"{cells[name]} in the netlist")

    # add the parts up to the level's figure
    own_total = sum(row["total"] for row in power.values())
    macro_cells = [name for name, row in power.items() if row["cell"] in macro_mw]
    macro_own = sum(power[name]["total"] for name in macro_cells)
    macro_extra = sum(macro_mw[power[name]["cell"]] for name in macro_cells)
    partitions = {name: row["cell"] for name, row in power.items() if row["cell"] in partition_power}
    partition_total = sum(partition_power[cell] for cell in partitions.values())
    for name in partitions:
        if power[name]["total"] != 0.0:
            raise BreakdownError(f"{level}: partition {name} has power of its own in the table")
    total = own_total + macro_extra + partition_total
    checks.append(("instances, macro additions and partitions against power_mw", total, figures["power_mw"]))
    if not close(total, figures["power_mw"]):
        raise BreakdownError(f"{level}: the instances add up to {total:.6f} mW with macros and partitions, "
                             f"the report says {figures['power_mw']:.6f} mW")
    if only_table or only_netlist:
        names = (only_table + only_netlist)[:3]
        raise BreakdownError(f"{level}: {len(only_table)} instances of the power table are not in the netlist and "
                             f"{len(only_netlist)} of the netlist not in the table, such as {', '.join(names)}")

    # split the own cells into components
    tree = trace_clocks(level, netlist, library, set(partition_power))
    component = {}
    for name, row in power.items():
        if row["cell"] in macro_mw or name in partitions:
            component[name] = "macro"
        elif name in tree["parent"]:
            component[name] = "clock"
        elif FLOP.match(row["cell"]) or CLOCK_GATE.match(row["cell"]):
            component[name] = "sequential"
        elif row["cell"].startswith(("FILLER", "DECAP", "TAPCELL")):
            component[name] = "fill"
        else:
            component[name] = "combinational"
    sums = collections.Counter()
    for name, row in power.items():
        sums[component[name]] += row["total"]
    sums["macro"] += macro_extra + partition_total
    if sums["fill"] > TOLERANCE_MW:
        raise BreakdownError(f"{level}: fill and tap cells draw {sums['fill']:.4f} mW")
    sums["combinational"] += sums.pop("fill", 0.0)
    for key in COMPONENTS:
        checks.append((f"{key} cells against {key}_power_mw", sums[key], figures[f"{key}_power_mw"]))
        if not close(sums[key], figures[f"{key}_power_mw"]):
            raise BreakdownError(f"{level}: the {key} cells add up to {sums[key]:.4f} mW, the report's "
                                 f"{key}_power_mw is {figures[f'{key}_power_mw']:.4f} mW")
    leakage = sum(row["leakage"] for row in power.values())
    checks.append(("leakage of the instances against leakage_power_mw", leakage, figures["leakage_power_mw"]))
    if not close(leakage, figures["leakage_power_mw"]):
        raise BreakdownError(f"{level}: the instances leak {leakage:.4f} mW, the report says "
                             f"{figures['leakage_power_mw']:.4f} mW")

    # sort the flops into groups
    share, gates = clock_shares(tree, power)
    own_groups = [group for group in groups if group["level"] == level]
    rows = {group["name"]: {"group": group, "flops": 0, "flop_mw": 0.0, "clock_mw": 0.0, "gates": collections.Counter()}
            for group in own_groups}
    modules = collections.defaultdict(lambda: {"flops": 0, "flop_mw": 0.0, "clock_mw": 0.0})
    members = sort_flops(level, [name for name, row in power.items() if FLOP.match(row["cell"])], own_groups)
    for group_name, names in members.items():
        for name in names:
            if name not in tree["sinks"]:
                raise BreakdownError(f"{level}: flop {name} takes no clock from a clock port")
            row = power[name]
            entry = rows[group_name]
            entry["flops"] += 1
            entry["flop_mw"] += row["total"]
            entry["clock_mw"] += share[name]
            entry["gates"][gates.get(name)] += 1
            module = modules[module_of(name, level)]
            module["flops"] += 1
            module["flop_mw"] += row["total"]
            module["clock_mw"] += share[name]
    gate_rows, listed = check_gates(level, own_groups, members, flop_gates(level, tree, cells), cells)

    # clock power that reaches macro and partition clock pins
    sink_clock = collections.Counter()
    for name in tree["sinks"]:
        if name in partitions:
            sink_clock[f"{partitions[name]} clock pins"] += share[name]
        elif power[name]["cell"] in macro_mw:
            sink_clock[f"{power[name]['cell']} clock pins"] += share[name]

    return {"level": level, "report": report, "figures": figures, "sums": sums, "checks": checks,
            "groups": rows, "modules": modules, "sink_clock": sink_clock, "own_total": own_total,
            "parts": part_sums(parts, power, component, tree) if parts else [],
            "macro_own": macro_own, "macro_extra": macro_extra, "macro_count": len(macro_cells),
            "partitions": partitions, "partition_total": partition_total, "gate_rows": gate_rows,
            "gates_listed": listed,
            "clock_cells": len(tree["parent"]), "gate_cells": sum(1 for name in tree["parent"]
                                                                  if CLOCK_GATE.match(power[name]["cell"]))}


# Report

def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def mw(value):
    return f"{value:,.3f}"


def percent(value):
    return "n/a" if value is None else f"{100 * value:.1f}"


def levels_file(tsv):
    tsv = Path(tsv)
    return tsv.with_name(tsv.stem + ".levels.tsv")


def top_parts(results):
    """The top with every partition: its own cells, the banks, the queue logic and the register files."""
    banks = results.get("ild_lane_bank")
    queue = results.get("ild_queue")
    top = results.get("ild_top")
    if not (top and banks and queue):
        return None
    bank_power = banks["figures"]["power_mw"]
    queue_power = queue["figures"]["power_mw"]
    files = queue["macro_own"] + queue["macro_extra"]
    count = sum(1 for cell in top["partitions"].values() if cell == "ild_lane_bank")
    return [
        ("top's own cells", top["own_total"], top["own_total"]),
        (f"lane banks ({count} x {bank_power:.3f})", count * bank_power, count * bank_power),
        ("queue logic", queue_power - files, queue_power - files),
        (f"queue register files ({queue['macro_count']}, model and estimate)", files, 0.0),
    ]


def level_items(results):
    """Each level's components, total, leakage and logic power, and the top's parts."""
    items = []
    for level, result in results.items():
        for key in COMPONENTS:
            items.append((level, key, result["sums"][key]))
        items.append((level, "total", result["figures"]["power_mw"]))
        items.append((level, "leakage", result["figures"]["leakage_power_mw"]))
        files = result["macro_own"] + result["macro_extra"]
        items.append((level, "logic", result["figures"]["power_mw"] - files - result["partition_total"]))
    parts = top_parts(results)
    if parts:
        items.append(("ild_top", "own cells", parts[0][1]))
        items.append(("ild_top", "lane banks", parts[1][1]))
        items.append(("ild_top", "queue logic", parts[2][1]))
        items.append(("ild_top", "register files", parts[3][1]))
        items.append(("ild_top", "logic with every partition", sum(part[2] for part in parts)))
    for part in results.get("ild_top", {}).get("parts", []):
        items.append(("ild_top", f"part {part['name']}", part["own"] + part["above"]))
    return items


def read_tsv(path, columns):
    rows = []
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    if not lines or tuple(lines[0].split("\t")) != columns:
        raise BreakdownError(f"{path}: the header must be {' '.join(columns)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise BreakdownError(f"{path}:{number}: unparsed line {line.strip()[:80]}")
        rows.append((number, dict(zip(columns, fields))))
    if not rows:
        raise BreakdownError(f"{path} holds no row")
    return rows


def number_of(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise BreakdownError(f"{path}:{line}: unparsed number {text}")


def read_before(path):
    """An earlier record's groups and levels, with their sums checked."""
    groups = {}
    for line, row in read_tsv(path, BEFORE_COLUMNS):
        flop, clock, register = (number_of(path, line, row[key]) for key in ("flop_mw", "clock_mw", "register_mw"))
        if abs(flop + clock - register) > TABLE_TOLERANCE_MW:
            raise BreakdownError(f"{path}:{line}: flop and clock power add up to {flop + clock:.6f} mW, "
                                 f"not to {register:.6f} mW")
        groups[(row["level"], row["group"])] = {"flops": int(number_of(path, line, row["flops"])),
                                                "register": register}
    levels_path = levels_file(path)
    levels = collections.defaultdict(dict)
    for line, row in read_tsv(levels_path, LEVEL_COLUMNS):
        levels[row["level"]][row["item"]] = number_of(levels_path, line, row["mw"])
    for level, items in levels.items():
        missing = [key for key in COMPONENTS + ("total", "logic") if key not in items]
        if missing:
            raise BreakdownError(f"{levels_path}: {level} lacks {', '.join(missing)}")
        if abs(sum(items[key] for key in COMPONENTS) - items["total"]) > TOLERANCE_MW + TABLE_TOLERANCE_MW:
            raise BreakdownError(f"{levels_path}: the components of {level} do not add up to its total")
    top = levels.get("ild_top", {})
    parts = ("own cells", "lane banks", "queue logic", "register files")
    if all(key in top for key in parts) and abs(sum(top[key] for key in parts) - top["total"]) > TOLERANCE_MW + TABLE_TOLERANCE_MW:
        raise BreakdownError(f"{levels_path}: the top's parts do not add up to its total")
    return groups, levels


def change(before, after):
    if before is None or after is None:
        return "n/a"
    if before == 0:
        return "n/a"
    text = f"{100 * (after - before) / before:+.1f}"
    return "0.0" if text in ("+0.0", "-0.0") else text


def before_after(results, path, name, fractions):
    groups, levels = read_before(path)
    now = collections.defaultdict(dict)
    for level, item, value in level_items(results):
        now[level][item] = value
    lines = ["Against the earlier release", "---------------------------", ""]
    lines += [f"The before figures are those of {name}, read from its table ``{path}`` and the levels table "
              "beside it. A group that exists in one release only has no change.", ""]
    rows = []
    for level in results:
        for item in COMPONENTS + ("total", "logic"):
            before = levels.get(level, {}).get(item)
            after = now[level][item]
            rows.append([TITLES[level], item, "n/a" if before is None else mw(before), mw(after),
                         change(before, after)])
    if "logic with every partition" in now.get("ild_top", {}):
        for item in ("own cells", "lane banks", "queue logic", "register files", "logic with every partition"):
            before = levels.get("ild_top", {}).get(item)
            after = now["ild_top"][item]
            rows.append(["Top with every partition", item, "n/a" if before is None else mw(before), mw(after),
                         change(before, after)])
    lines += table("Power of each level before and after, in mW",
                   ["Level", "Part", "Before", "After", "Change (%)"], rows, widths=[24, 26, 12, 12, 12])
    rows = []
    for level, result in results.items():
        for group_name, entry in result["groups"].items():
            after = entry["flop_mw"] + entry["clock_mw"]
            before = groups.pop((level, group_name), None)
            gain = None if before is None else before["register"] - after
            rows.append([f"{TITLES[level]}, {group_name}", "n/a" if before is None else f"{before['flops']:,}",
                         f"{entry['flops']:,}", "n/a" if before is None else mw(before["register"]), mw(after),
                         "n/a" if gain is None else mw(gain)])
    for (level, group_name), before in groups.items():
        if level in results:
            rows.append([f"{TITLES[level]}, {group_name}", f"{before['flops']:,}", "n/a", mw(before["register"]),
                         "n/a", "n/a"])
    lines += table("Flop and clock power of each group before and after, one instance, in mW",
                   ["Group", "Flops before", "Flops after", "Before", "After", "Gain"], rows,
                   widths=[40, 10, 10, 10, 10, 10])
    return lines


def gate_sections(results, fractions, duties):
    lines = ["Clock gates", "-----------", ""]
    lines += ["Each gate of the RTL is listed with the groups behind it, its flops and its cells, where "
              "layout's copies count as the same gate. \"Enable\" is the fraction of workload edges at which "
              "the gate's enable pin is high, counted in the simulator, and \"Duty\" the share of the workload "
              "during which it is high in the sign-off's activity file. \"Loads\" is the groups' own load "
              "fraction, so the difference to \"Enable\" is the share of open cycles without a load.", ""]
    for level, result in results.items():
        if not result["gates_listed"]:
            continue
        rows = []
        for gate, entry in sorted(result["gate_rows"].items()):
            loads = [fractions.get((level, group)) for group in entry["groups"]]
            load = None if None in loads or not loads else (
                sum(fraction[0] * result["groups"][group]["flops"] for fraction, group in zip(loads, entry["groups"]))
                / sum(result["groups"][group]["flops"] for group in entry["groups"]))
            enable = fractions.get((level, f"gate {gate}"))
            rows.append([f"``{gate}``", ", ".join(entry["groups"]), f"{entry['flops']:,}", str(entry["cells"]),
                         percent(None if enable is None else enable[0]),
                         percent(duties.get(level, {}).get(f"{gate}.{GATE_CELL}")), percent(load)])
        lines += table(f"{TITLES[level]} clock gates, enable, duty and loads in %",
                       ["Gate", "Groups", "Flops", "Cells", "Enable", "Duty", "Loads"], rows,
                       widths=[34, 26, 8, 6, 8, 8, 8])
    lines += ["Groups left ungated", "-------------------", ""]
    lines += ["These groups stay on the free-running clock, for the reasons that the specification's section "
              "Clock gating gives.", ""]
    rows = []
    for level, result in results.items():
        for group_name, entry in result["groups"].items():
            group = entry["group"]
            if group["gate"] == "-" and result["gates_listed"]:
                fraction = fractions.get((level, group_name))
                rows.append([f"{TITLES[level]}, {group_name}", f"{entry['flops']:,}",
                             percent(None if fraction is None else fraction[0]), group["reason"]])
    lines += table("Groups on the free-running clock", ["Group", "Flops", "Loads (%)", "Reason"], rows,
                   widths=[34, 8, 8, 50])
    return lines


def part_section(top, parts):
    logic = sum(part[2] for part in parts) if parts else None
    lines = ["Named parts of the top", "----------------------", ""]
    lines += ["Each part holds the top's cells whose names match its pattern, or that an earlier netlist "
              "lacks. Its clock column holds the "
              "clock gates and clock buffers among them, and \"Tree above\" is the share of the clock cells "
              "above its flops that the part does not hold, split over their sinks as for the register "
              "groups. The shares are of the power of the top's own cells"
              + (" and of the logic power of the top with every partition." if parts else "."), ""]
    rows = []
    for part in top["parts"]:
        total = part["own"] + part["above"]
        row = [f"{part['name']} ({part['description']})", f"{part['cells']:,}", f"{part['flops']:,}"]
        row += [mw(part["sums"][key]) for key in ("clock", "sequential", "combinational")]
        row += [mw(part["own"]), mw(part["above"]), mw(total), f"{100 * total / top['own_total']:.2f}"]
        if parts:
            row.append(f"{100 * total / logic:.2f}")
        rows.append(row)
        say(f"part {part['name']}: {part['cells']} cells, {part['flops']} flops, own {part['own']:.4f} mW "
            f"(clock {part['sums']['clock']:.4f}, sequential {part['sums']['sequential']:.4f}, combinational "
            f"{part['sums']['combinational']:.4f}), tree above {part['above']:.4f} mW, "
            f"{100 * total / top['own_total']:.2f}% of the top's own cells"
            + (f", {100 * total / logic:.2f}% of the logic with every partition" if parts else ""))
    header = ["Part", "Cells", "Flops", "Clock", "Sequential", "Combinational", "Own", "Tree above", "Total",
              "Top's own cells (%)"] + (["Logic with every partition (%)"] if parts else [])
    lines += table("Named parts of the top, power in mW", header, rows)
    return lines


def write_outputs(results, fractions, duties, args, command):
    banks = results.get("ild_lane_bank")
    queue = results.get("ild_queue")
    top = results.get("ild_top")
    lines = ["Power breakdown by component, partition and register group",
             "===========================================================", ""]
    lines += [f"The tables below break down the power of {args.name} on the sign-off's workload at TT. "
              "Each figure comes from the full sign-off run of its level: the component sums from the "
              "cells of ``power/instances.tsv``, the clock tree by the registers that each clock cell "
              "drives, and the register groups from ``scripts/power_groups.tsv``. "
              "The record is generated by ``make power-breakdown``. You can write it again from another "
              "build by giving the build folder in ``POWER_BUILD``, its name in ``POWER_NAME`` and "
              "``POWER_OUT=runs/NAME``.", ""]
    workload = next(iter(results.values()))["report"]["total_text"]
    lines += [f"The sign-off measured every level on the same run ({workload.split(' on the run ')[-1]}). "
              "Its activity comes from a simulation without cell delays, so glitch power is left out.", ""]

    # components
    lines += ["Components", "----------", ""]
    lines += ["The sign-off counts each register file at its abstract model's figure plus the requirements' "
              "estimate of 1.2 mW, and each hardened partition of the top at the power of its own run. "
              "Logic power is the level's power less that of its register files, which is the part that a "
              "design change can move.", ""]
    header = ["Component (mW)"] + [TITLES[level] for level in results]
    rows = []
    for key in COMPONENTS:
        rows.append([key] + [mw(result["sums"][key]) for result in results.values()])
    rows.append(["total"] + [mw(result["figures"]["power_mw"]) for result in results.values()])
    rows.append(["of it leakage"] + [mw(result["figures"]["leakage_power_mw"]) for result in results.values()])
    lines += table("Power of each level by component", header, rows)

    if top and banks and queue:
        parts = top_parts(results)
        total = sum(part[1] for part in parts)
        logic = sum(part[2] for part in parts)
        if not close(total, top["figures"]["power_mw"]):
            raise BreakdownError(f"the top's parts add up to {total:.4f} mW, its report says "
                                 f"{top['figures']['power_mw']:.4f} mW")
        lines += ["Top with every partition", "------------------------", ""]
        lines += [f"The top's figure of {top['figures']['power_mw']:.2f} mW holds its own cells and each "
                  "partition at the power of that partition's own run. Its macro component is the "
                  f"partitions' sum ({top['figures']['macro_power_mw']:.3f} mW). The parts below add up to "
                  f"the top's figure within {TOLERANCE_MW * 1e6:g} nW, and the logic power of the top with every "
                  f"partition is {logic:.2f} mW.", ""]
        rows = [[name, mw(value), mw(logic_part), f"{100 * logic_part / logic:.1f}"]
                for name, value, logic_part in parts]
        rows.append(["total", mw(total), mw(logic), "100.0"])
        lines += table("Power of the top with every partition", ["Part", "Power (mW)", "Logic (mW)", "Logic share (%)"],
                       rows)

    if top and top["parts"]:
        lines += part_section(top, top_parts(results) if banks and queue else None)

    # checks
    lines += ["Sums against the sign-off's figures", "-----------------------------------", ""]
    lines += [f"The generator fails where a sum differs from the report's figure by more than "
              f"{TOLERANCE_MW * 1e6:g} nW, "
              "where a report, file or section is missing or a line does not parse, where the power table "
              "and the routed netlist list different cells, and where a flop matches no register group or "
              "several.", ""]
    rows = []
    for result in results.values():
        for name, value, reference in result["checks"]:
            rows.append([TITLES[result["level"]], name, f"{value:.9f}", f"{reference:.9f}"])
    lines += table("Sums and the figures they must meet", ["Level", "Sum", "Parts (mW)", "Report (mW)"], rows,
                   widths=[12, 50, 19, 19])

    # groups
    lines += ["Register groups", "---------------", ""]
    lines += ["Every flop of a level belongs to exactly one register group of ``scripts/power_groups.tsv``. "
              "A clock cell's power is split evenly over the register, macro and partition clock pins that "
              "it drives, through any clock cells below it, so column \"Clock\" holds the group's share of "
              "the whole tree up to the clock port. \"Loads\" is the fraction of clock edges of the workload "
              "at which the group's load enable is high, counted in the simulator by "
              "``tests/power/ild_power_count.sv`` over every instance of the level. \"Gate duty\" is the "
              "share of the workload during which the enable of the clock gate in front of the group is "
              "high, read from the sign-off's activity file, where the group sits behind a gate. "
              "\"Idle\" is the group's flop and clock power times the fraction of edges at which it does "
              "not load, the most that a gate at its enable could save.", ""]
    if command:
        lines += [f"The simulator ran the locked testbench on the RTL of {args.rtl_name} with ``{command}``, the "
                  "plusargs of the sign-off's activity run.", ""]
    else:
        lines += ["The load fractions were not measured in this run.", ""]
    tsv = ["\t".join(("level", "group", "kind", "flops", "flop_mw", "clock_mw", "register_mw", "load_fraction",
                      "unknown_fraction", "gate_duty", "idle_mw", "enable"))]
    ranking = []
    undecided = []
    for result in results.values():
        level = result["level"]
        rows = []
        for name, entry in result["groups"].items():
            group = entry["group"]
            fraction, unknown = fractions.get((level, name), (None, None))
            if unknown and unknown > 0.01:
                undecided.append(f"the {TITLES[level].lower()}'s {name} ({percent(unknown)}%)")
            gate_names = [gate for gate in entry["gates"] if gate]
            duty = None
            if gate_names and None not in entry["gates"]:
                weights = [(duties[level].get(f"{gate}"), entry["gates"][gate]) for gate in gate_names]
                if all(value is not None for value, _ in weights):
                    duty = sum(value * weight for value, weight in weights) / sum(weight for _, weight in weights)
            register = entry["flop_mw"] + entry["clock_mw"]
            idle = None if fraction is None else register * (1 - fraction)
            gate_text = "partly" if gate_names and None in entry["gates"] else percent(duty)
            rows.append([name, group["kind"], f"{entry['flops']:,}", mw(entry["flop_mw"]), mw(entry["clock_mw"]),
                         mw(register), percent(fraction), gate_text, "n/a" if idle is None else mw(idle)])
            tsv.append("\t".join((level, name, group["kind"], str(entry["flops"]), f"{entry['flop_mw']:.6f}",
                                  f"{entry['clock_mw']:.6f}", f"{register:.6f}",
                                  "" if fraction is None else f"{fraction:.6f}",
                                  "" if unknown is None else f"{unknown:.6f}",
                                  "" if duty is None else f"{duty:.6f}", "" if idle is None else f"{idle:.6f}",
                                  group["enable"])))
            if idle is not None and group["kind"] == "holding":
                ranking.append((idle * COPIES[level], level, name, entry, fraction))
        for sink, value in sorted(result["sink_clock"].items()):
            rows.append([f"({sink})", "clock pins", "", "", mw(value), mw(value), "", "", ""])
        lines += table(f"{TITLES[level]} register groups, one instance, power in mW, loads and duty in %",
                       ["Group", "Kind", "Flops", "Flops", "Clock", "Sum", "Loads", "Gate duty", "Idle"], rows,
                       widths=[26, 12, 8, 9, 9, 9, 8, 8, 9])

    if undecided:
        lines += ["An edge at which a load enable is unknown counts as no load. Every enable is unknown at the "
                  "first edge, before reset acts. Beyond that, the enable was unknown at more than 1% of the "
                  "edges of " + ", ".join(undecided) + ", because it reads a register without reset that the "
                  "workload has not yet loaded, where the sign-off's simulation starts from random values.", ""]

    # gates
    if any(result["gates_listed"] for result in results.values()):
        lines += gate_sections(results, fractions, duties)

    # release against release
    if args.before:
        lines += before_after(results, args.before, args.before_name, fractions)

    # modules
    lines += ["Modules", "-------", ""]
    lines += ["The flops and their clock shares add up by the module that their instance names give, with "
              "``[*]`` for every index of a generate loop. Combinational cells lose their module in "
              "synthesis and are left out here.", ""]
    for result in results.values():
        rows = [[module, f"{entry['flops']:,}", mw(entry["flop_mw"]), mw(entry["clock_mw"]),
                 mw(entry["flop_mw"] + entry["clock_mw"])]
                for module, entry in sorted(result["modules"].items())]
        lines += table(f"{TITLES[result['level']]} registers by module, power in mW",
                       ["Module", "Flops", "Flops", "Clock", "Sum"], rows, widths=[40, 12, 16, 16, 16])

    # order
    if ranking:
        ranking.sort(key=lambda item: -item[0])
        lines += ["Gating order", "------------", ""]
        lines += ["Holding groups by the flop and clock power that they draw while they do not load, over "
                  "every instance of the design (the lane bank's four times). Only the first twenty are "
                  "listed.", ""]
        rows = [[f"{TITLES[level]}, {name}", f"{entry['flops']:,}", percent(fraction), mw(value)]
                for value, level, name, entry, fraction in ranking[:20]]
        lines += table("Holding groups by idle register power over all instances",
                       ["Group", "Flops", "Loads (%)", "Idle, all instances (mW)"], rows, widths=[50, 14, 14, 22])
        first = ranking[:5]
        items = [f"the {TITLES[level].lower()}'s {name} ({percent(fraction)}% of edges)"
                 for _, level, name, _, fraction in first]
        names = ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else items[0]
        lines += [f"The groups that draw the most flop and clock power while they hold are {names}. "
                  f"Together the listed groups draw {mw(sum(item[0] for item in ranking[:20]))} mW while idle, "
                  f"and all holding groups {mw(sum(item[0] for item in ranking))} mW. A gate saves less than "
                  "this, because its own cell and enable draw power, and the flops' data pins still toggle.", ""]

    wrapped = []
    for line in lines:
        if line and not line.startswith((" ", ".", "=", "-")) and len(line) > 78:
            wrapped += textwrap.wrap(line, width=78, break_on_hyphens=False)
        else:
            wrapped.append(line.rstrip())
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(wrapped).rstrip() + "\n")
    Path(args.tsv).write_text("\n".join(tsv) + "\n")
    levels_path = levels_file(args.tsv)
    levels_path.write_text("\n".join(["\t".join(LEVEL_COLUMNS)] + ["\t".join((level, item, f"{value:.9f}"))
                                                                   for level, item, value in level_items(results)])
                           + "\n")
    say(f"wrote {args.rst}, {args.tsv} and {levels_path}")


def match_netlists(folder, levels, groups, library, args):
    """Sort the flops of synthesized netlists into groups and check each gate, without power figures."""
    netlists = {}
    for level in LEVELS:
        if level in levels or (level != "ild_top" and "ild_top" in levels):
            netlists[level] = read_netlist(require(folder / level / "synth" / f"{level}.v"))
    for partition in ("ild_lane_bank", "ild_queue"):
        if partition in netlists:
            library.add_partition(partition, netlists[partition])
    lines = ["Register groups of the synthesized netlists", "=" * 43, ""]
    lines += [f"The flops of ``{folder}/LEVEL/synth/LEVEL.v`` sorted into the release {args.release} groups of "
              f"``{args.groups}``, with the gate in front of each.", ""]
    tsv = ["\t".join(("level", "group", "flops", "gate"))]
    for level in levels:
        netlist = netlists[level]
        masters = {name: master for name, (master, _) in netlist["instances"].items()}
        tree = trace_clocks(level, netlist, library, {"ild_lane_bank", "ild_queue"} if level == "ild_top" else set())
        own_groups = [group for group in groups if group["level"] == level]
        flops = [name for name, master in masters.items() if FLOP.match(master)]
        missing = [name for name in flops if name not in tree["sinks"]]
        if missing:
            raise BreakdownError(f"{level}: {len(missing)} flops take no clock from a clock port, such as {missing[0]}")
        members = sort_flops(level, flops, own_groups)
        gates, _ = check_gates(level, own_groups, members, flop_gates(level, tree, masters), masters)
        say(f"{level}: {len(flops)} flops in {len(own_groups)} groups, {len(gates)} gates in "
            f"{sum(entry['cells'] for entry in gates.values())} cells")
        rows = []
        for group in own_groups:
            count = len(members[group["name"]])
            rows.append([group["name"], f"{count:,}", "-" if group["gate"] == "-" else f"``{group['gate']}``"])
            tsv.append("\t".join((level, group["name"], str(count), group["gate"])))
        lines += table(f"{TITLES[level]}: {len(flops):,} flops, {len(gates)} gates", ["Group", "Flops", "Gate"], rows,
                       widths=[40, 10, 50])
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(lines).rstrip() + "\n")
    Path(args.tsv).write_text("\n".join(tsv) + "\n")
    say(f"wrote {args.rst} and {args.tsv}")


def probe_only(root, runs, levels, groups, args):
    """Run every counter on the sign-off workload of a build and list the fractions."""
    plusargs = None
    for level in levels:
        found = read_workload(runs[level])
        if plusargs is not None and found != plusargs:
            raise BreakdownError(f"the levels' sign-off runs took different workloads: {plusargs} and {found}")
        plusargs = found
    wanted = [group for group in groups if group["level"] in levels]
    probes = wanted + gate_probes(wanted)
    if args.loads:
        fractions, command = read_loads(args.loads, probes), f"(counts read from {args.loads})"
    else:
        if not args.sim:
            raise BreakdownError("no simulator command: give --sim or POWER_SIM")
        fractions, command = simulate(root, probes, plusargs, args.sim, args.sim_out, args.timeout, args.rtl_root)
    lines = ["Load fractions on the workload", "=" * 30, ""]
    lines += [f"Every counter of the release {args.release} groups and gates of ``{args.groups}``, run with "
              f"``{command}``.", ""]
    tsv = ["\t".join(("level", "probe", "load_fraction", "unknown_fraction", "enable"))]
    for level in levels:
        rows = []
        for probe in probes:
            if probe["level"] == level:
                fraction, unknown = fractions[(level, probe["name"])]
                rows.append([probe["name"], percent(fraction), percent(unknown), f"``{probe['enable']}``"])
                tsv.append("\t".join((level, probe["name"], f"{fraction:.6f}", f"{unknown:.6f}", probe["enable"])))
        lines += table(f"{TITLES[level]} groups and gates, fractions in %", ["Probe", "Loads", "Unknown", "Enable"],
                       rows, widths=[36, 8, 8, 48])
    Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
    Path(args.rst).write_text("\n".join(lines).rstrip() + "\n")
    Path(args.tsv).write_text("\n".join(tsv) + "\n")
    say(f"{len(probes)} counters present; wrote {args.rst} and {args.tsv}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder with the full sign-off runs")
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--groups", default="scripts/power_groups.tsv")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF views")
    parser.add_argument("--level", action="append", choices=LEVELS, help="levels to break down (default all)")
    parser.add_argument("--name", default="the build in ``build``")
    parser.add_argument("--sim", default=os.environ.get("POWER_SIM", ""), help="simulator command template")
    parser.add_argument("--loads", help="log of an earlier workload run with the load counters")
    parser.add_argument("--no-loads", action="store_true", help="leave the load fractions out")
    parser.add_argument("--sim-out", default="build/power_breakdown/sim")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--release", default="1.3", choices=RELEASES, help="rows of the group table to take")
    parser.add_argument("--rtl-root", help="checkout whose design.json and RTL the counters run on (default --root)")
    parser.add_argument("--rtl-name", default="``rtl/``", help="the counters' RTL as the record names it")
    parser.add_argument("--run", action="append", default=[],
                        help="LEVEL=full sign-off run folder in place of BUILD/signoff-LEVEL-full")
    parser.add_argument("--part", action="append", default=[],
                        help="NAME=PATTERN: the top's cells whose names match, added up by component")
    parser.add_argument("--new-part", action="append", default=[],
                        help="NAME=NETLIST: the top's cells that an earlier netlist of the top lacks")
    parser.add_argument("--before", help="table of an earlier record to compare with, beside its levels table")
    parser.add_argument("--before-name", default="the earlier record")
    parser.add_argument("--netlists", help="build folder whose LEVEL/synth/LEVEL.v to sort into groups, "
                                           "without power figures")
    parser.add_argument("--probe-only", action="store_true",
                        help="run the counters on the workload of --build alone and list the fractions")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    try:
        root = Path(args.root).resolve()
        build = Path(args.build)
        levels = args.level or list(LEVELS)
        runs = {level: build / f"signoff-{level}-full" for level in LEVELS}
        for item in args.run:
            level, _, folder = item.partition("=")
            if level not in LEVELS or not folder:
                raise BreakdownError(f"--run takes LEVEL=FOLDER, not {item}")
            runs[level] = Path(folder)
        parts = read_parts(args.part, args.new_part)
        groups = read_groups(args.groups, args.release)
        library = Library(args.lef_dir)
        say(f"{len(groups)} register groups of release {args.release} from {args.groups}")
        if args.netlists:
            match_netlists(Path(args.netlists), levels, groups, library, args)
            say("PASS")
            return 0
        if args.probe_only:
            probe_only(root, runs, levels, groups, args)
            say("PASS")
            return 0

        # partitions first, since the top counts them at their own runs
        results = {}
        partition_power = {}
        duties = {}
        for level in LEVELS:
            if level not in levels and not (level != "ild_top" and "ild_top" in levels):
                continue
            folder = runs[level]
            macro_mw = read_macro_mw(root, level)
            if level == "ild_top":
                for partition in ("ild_lane_bank", "ild_queue"):
                    partition_folder = runs[partition]
                    library.add_partition(partition, read_netlist(run_file(partition_folder / "layout", "final.v")))
            say(f"{level}: reading {folder}")
            result = level_breakdown(level, folder, library, groups, macro_mw,
                                     partition_power if level == "ild_top" else {},
                                     parts if level == "ild_top" else [])
            partition_power[level] = result["figures"]["power_mw"]
            duties[level] = read_activity(folder)
            say(f"{level}: {result['figures']['power_mw']:.3f} mW; clock {result['sums']['clock']:.3f}, "
                f"sequential {result['sums']['sequential']:.3f}, combinational {result['sums']['combinational']:.3f}, "
                f"macro {result['sums']['macro']:.3f}; every part adds up within {TOLERANCE_MW * 1e6:g} nW")
            if level in levels:
                results[level] = result

        # workload of the sign-off, the same for every level
        plusargs = None
        for level in results:
            found = read_workload(runs[level])
            if plusargs is not None and found != plusargs:
                raise BreakdownError(f"the levels' sign-off runs took different workloads: {plusargs} and {found}")
            plusargs = found
        fractions = {}
        command = ""
        wanted = [group for group in groups if group["level"] in results]
        if args.loads:
            fractions = read_loads(args.loads, wanted + gate_probes(wanted))
            command = f"(counts read from {args.loads})"
        elif not args.no_loads:
            if not args.sim:
                raise BreakdownError("no simulator command: give --sim or POWER_SIM, or --no-loads")
            fractions, command = simulate(root, wanted + gate_probes(wanted), plusargs, args.sim, args.sim_out,
                                          args.timeout, args.rtl_root)
        write_outputs(results, fractions, duties, args, command)
    except BreakdownError as error:
        say(f"FAIL: {error}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
