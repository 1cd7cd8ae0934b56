#!/usr/bin/env python3
"""Cell breakdown by module and by layout cause."""

import argparse
import collections
import json
import re
import sys
import textwrap
from pathlib import Path

LEVELS = ("ild_lane_bank", "ild_queue", "ild_top")
COPIES = {"ild_lane_bank": 4, "ild_queue": 1, "ild_top": 1}
TITLES = {"ild_lane_bank": "Lane bank", "ild_queue": "Queue", "ild_top": "Top"}
CELL_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
MACRO_LEFS = ("fakeregfile_32x46.lef",)

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER_LIKE = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDF")

# Lane bank flops by RTL field group, first match wins
BANK_FIELDS = (
    ("S0, S1 and skid chunks", r"(s0|s1|skid)(_valid)?(\[|$)"),
    ("S2 pass buffer", r"(buffer|available|prefix|operand_size|address_size|rex_w|run_base|s2_\w+|pass_may_stall)(\[|$)"),
    ("D1 and D2", r"d[12]_\w+(\[|$)"),
    ("S4", r"s4_\w+(\[|$)"),
    ("S5", r"s5_\w+(\[|$)"),
    ("S6 write register", r"wr_\w+(\[|$)"),
    ("stage stop and stall", r"(stop|stall)$"),
    ("tail store", r"u_tail\.(tails|tails_held|tail_read|tail_write|tail_epoch|tail_count|g_tail_entry\[\d+\]\.entry)(\[|$)"),
    ("rewrite store", r"u_tail\.(rewrites|rewrites_held|rewrite_read|rewrite_write|rewrite_epoch|g_rewrite_entry\[\d+\]\.entry)(\[|$)"),
    ("resolved chunk", r"u_tail\.resolved_\w+(\[|$)"),
    ("shown exit map", r"u_tail\.(show_\w+|rw_req)(\[|$)"),
    ("lanes", r"g_lane\[\d+\]\.u_lane\."),
)

# Cells that layout adds, by instance name or master, first match wins
CAUSES = (
    ("tie", "tie cells", None, r"^TIE"),
    ("port", "port buffers", r"^(input|output)\d+$", None),
    ("port", "port buffers", r"^(top_port_buffer|queue_port_buffer|bank_port_buffer)_\d+$", None),
    ("clock", "clock tree buffers and inverters", r"^clkbuf_", None),
    ("clock_own", "clock structure of the flow scripts", r"^(bank_late_leaf|bank_late_delay)_\d+$", None),
    ("clock_own", "clock structure of the flow scripts", r"^(queue_file_clock|queue_file_branch)_[\d_]+$", None),
    ("clock_own", "clock structure of the flow scripts", r"^top_clock(_route)?_trim_\w+$", None),
    ("clock_own", "clock structure of the flow scripts", r"_copy\d+$", r"^ICG"),
    ("hold", "hold buffers", r"^hold\d+$", None),
    ("hold", "hold buffers", r"^hold_eco_\d+$", None),
    ("setup_buffer", "setup repair, buffers and inverters", r"^rebuffer\d+$", None),
    ("setup_logic", "setup repair, rebuilt logic", r"^remap\d+$", None),
    ("wire", "repeaters of long wires", r"^(wire|max_length)\d+$", None),
    ("limits", "slew, capacitance and fanout repair", r"^load_slew\d+$", None),
)
# Cells of a functional ECO, by instance name, where the join's summary is given. Its
# hold buffers count with the others, as the hold cause report counts them.
ECO_CAUSES = (
    ("eco_clock", "ECO leaf clock buffers", r"^clkbuf_eco_\d+$"),
    ("hold", "hold buffers", r"^eco_hold_\d+_\d+$"),
    ("eco_tap", "ECO buffers on tapped nets", r"^eco_tap_\d+_\d+$"),
    ("eco_scan", "ECO scan chain buffers", r"^eco_scan_\d+$"),
    ("eco_logic", "ECO logic of the patched synthesis", r"^eco_\d+_$"),
)
CAUSE_ORDER = ("port", "clock", "clock_own", "hold", "setup_buffer", "setup_logic", "wire", "limits",
               "scan_enable", "tie", "eco_register", "eco_gate", "eco_clock", "eco_tap", "eco_scan", "eco_logic",
               "eco_repair", "other")
CAUSE_TITLES = {key: title for key, title, _, _ in CAUSES}
CAUSE_TITLES.update({key: title for key, title, _ in ECO_CAUSES if key != "hold"})
CAUSE_TITLES["eco_register"] = "ECO registers"
CAUSE_TITLES["eco_gate"] = "ECO clock gates"
CAUSE_TITLES["eco_repair"] = "ECO repair, other cells that the start layout lacks"
CAUSE_TITLES["scan_enable"] = "scan enable tree"
CAUSE_TITLES["other"] = "other"
PREFIX = re.compile(r"^(.*?)(\d+)?$")


class BreakdownError(Exception):
    pass


def note(text):
    print(f"cell_breakdown.py: {text}", flush=True)


def require(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    return path


# Read LEF sizes and pin directions
def read_lef(path, masters):
    current = None
    pin = None
    for line in require(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            current = {"area": None, "pins": {}}
            masters[words[1]] = current
            pin = None
        elif current is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            current["area"] = float(words[1]) * float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            current["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None


# Parse a flat structural netlist into ports and instances
def split_nets(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise BreakdownError(f"unparsed connection {expression[:60]}")
        items = expression[1:-1].split(",")
    else:
        items = [expression]
    nets = []
    for item in items:
        item = item.strip()
        if item.startswith("\\"):
            item = item[1:].strip()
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
    text = require(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    ports = {}
    widths = {}
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        statement = re.sub(r"^endmodule\b", "", statement).strip()
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire|reg|supply0|supply1)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.*)$",
                               statement, re.S)
        if statement.startswith("module "):
            continue
        if declaration:
            kind, bus, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                if bus:
                    widths[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    ports[name] = kind
            continue
        instance = re.match(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise BreakdownError(f"{path}: unparsed statement {' '.join(statement.split())[:80]}")
        master, name, body = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.\s*(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = split_nets(expression, widths)
        instances.append((name.lstrip("\\"), master, pins))
    port_bits = {}
    for name, kind in ports.items():
        if name in widths:
            for net in split_nets(name, widths):
                port_bits[net] = kind
        else:
            port_bits[name] = kind
    return {"ports": ports, "port_bits": port_bits, "instances": instances}


# Read the components of a DEF
def read_def(path):
    components = {}
    declared = None
    inside = False
    with require(path).open() as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                entry = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if entry:
                    components[entry.group(1).replace("\\", "")] = entry.group(2)
    if declared is None:
        raise BreakdownError(f"{path} has no COMPONENTS section")
    if declared != len(components):
        raise BreakdownError(f"{path} declares {declared} components and lists {len(components)}")
    return components


# Classify a master
class Library:
    def __init__(self, lef_dir, partitions):
        self.masters = {}
        for name in CELL_LEFS + MACRO_LEFS:
            read_lef(Path(lef_dir) / name, self.masters)
        self.macros = set()
        for name in MACRO_LEFS:
            found = {}
            read_lef(Path(lef_dir) / name, found)
            self.macros |= set(found)
        self.partitions = partitions

    def kind(self, master):
        if master in self.partitions:
            return "partition"
        if master in self.macros:
            return "macro"
        if master not in self.masters:
            raise BreakdownError(f"cell {master} is in no LEF that was read")
        if master.startswith(("FILLER", "DECAP")):
            return "fill"
        if master.startswith("TAPCELL"):
            return "tap"
        if FLOP.match(master):
            return "flop"
        if master.startswith("ICG"):
            return "clock gate"
        return "logic"

    def area(self, master):
        if master in self.partitions:
            return 0.0
        return self.masters[master]["area"]

    def direction(self, master, pin):
        if master in self.partitions:
            pins = self.partitions[master]
        else:
            pins = self.masters[master]["pins"]
        if pin not in pins:
            raise BreakdownError(f"pin {pin} of {master} has no direction")
        return pins[pin].upper()


def family(master):
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x\w*$", "", base)


def threshold(master):
    found = re.search(r"_ASAP7_75t_(\w+)$", master)
    return found.group(1) if found else ""


def register_path(name):
    return re.sub(r"\$.*$", "", name)


def module_of(name, level):
    parts = register_path(name).split(".")
    if len(parts) == 1:
        return level
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:-1]))


def bank_field(name):
    path = register_path(name)
    for field, pattern in BANK_FIELDS:
        if re.match(pattern, path):
            return field
    raise BreakdownError(f"lane bank flop {name} is in no field group")


# Attribute every cell of a synthesized netlist to a module
def attribute(level, netlist, library):
    instances = netlist["instances"]
    kinds = [library.kind(master) for _, master, _ in instances]
    groups = {}
    group_module = []
    group_of = {}
    for index, (name, master, _) in enumerate(instances):
        if kinds[index] in ("flop", "clock gate", "macro"):
            module = module_of(name, level)
            if level == "ild_lane_bank" and kinds[index] == "flop":
                key = bank_field(name)
            else:
                key = module
            if key not in groups:
                groups[key] = len(groups)
                group_module.append(module)
            group_of[index] = groups[key]

    # Connect drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for index, (name, master, pins) in enumerate(instances):
        for pin, nets in pins.items():
            direction = library.direction(master, pin)
            for net in nets:
                if direction == "OUTPUT":
                    driver[net] = index
                elif direction == "INPUT":
                    loads[net].append(index)
    logic = [index for index, kind in enumerate(kinds) if kind == "logic"]
    successors = {index: set() for index in logic}
    predecessors = {index: set() for index in logic}
    out_bits = dict.fromkeys(logic, 0)
    in_bits = dict.fromkeys(logic, 0)
    for index in logic:
        name, master, pins = instances[index]
        for pin, nets in pins.items():
            direction = library.direction(master, pin)
            for net in nets:
                if direction == "OUTPUT":
                    for load in loads.get(net, ()):
                        if load in group_of:
                            out_bits[index] |= 1 << group_of[load]
                        elif kinds[load] == "logic":
                            successors[index].add(load)
                elif direction == "INPUT":
                    source = driver.get(net)
                    if source is None:
                        continue
                    if source in group_of:
                        in_bits[index] |= 1 << group_of[source]
                    elif kinds[source] == "logic":
                        predecessors[index].add(source)

    # Order the logic from inputs to outputs
    pending = {index: len(predecessors[index]) for index in logic}
    order = [index for index in logic if pending[index] == 0]
    for index in order:
        for load in successors[index]:
            pending[load] -= 1
            if pending[load] == 0:
                order.append(load)
    if len(order) != len(logic):
        raise BreakdownError(f"{level}: {len(logic) - len(order)} logic cells lie on combinational loops")

    fanout = dict(out_bits)
    for index in reversed(order):
        for load in successors[index]:
            fanout[index] |= fanout[load]
    fanin = dict(in_bits)
    for index in order:
        for source in predecessors[index]:
            fanin[index] |= fanin[source]

    # Split each cell evenly over the groups and modules it serves
    names = sorted(groups, key=groups.get)
    modules = sorted(set(group_module))
    module_bit = {module: number for number, module in enumerate(modules)}
    rows = {"group": collections.defaultdict(lambda: collections.Counter()),
            "module": collections.defaultdict(lambda: collections.Counter())}
    rules = collections.Counter()
    for index, kind in enumerate(kinds):
        name, master, _ = instances[index]
        area = library.area(master)
        if kind in ("flop", "clock gate", "macro"):
            group = names[group_of[index]]
            for table, key in (("group", group), ("module", group_module[group_of[index]])):
                rows[table][key][kind] += 1
                rows[table][key][kind + " area"] += area
            continue
        if kind != "logic":
            rules[kind] += 1
            continue
        mask = fanout[index]
        rule = "fan-out"
        if not mask:
            mask = fanin[index]
            rule = "fan-in"
        if not mask:
            rule = "ports only"
            for table in ("group", "module"):
                rows[table]["(port to port)"]["logic"] += 1
                rows[table]["(port to port)"]["logic area"] += area
            rules[rule] += 1
            continue
        served = [names[bit] for bit in range(len(names)) if mask >> bit & 1]
        served_modules = sorted({group_module[groups[group]] for group in served})
        rules[rule] += 1
        if len(served_modules) > 1:
            rules["shared between modules"] += 1
        for table, keys in (("group", served), ("module", served_modules)):
            share = 1.0 / len(keys)
            for key in keys:
                rows[table][key]["logic"] += share
                rows[table][key]["logic area"] += share * area
                if len(keys) > 1:
                    rows[table][key]["shared cells"] += 1
                else:
                    rows[table][key]["own logic"] += 1
    return {"kinds": kinds, "rows": rows, "rules": rules, "modules": modules}


# Compare the routed layout with the synthesized netlist
def classify_added(name, master, eco=None):
    if eco is not None:
        if name in eco["registers"]:
            return "eco_register"
        if name in eco["gates"]:
            return "eco_gate"
        for key, _, pattern in ECO_CAUSES:
            if re.search(pattern, name):
                return key
        if name not in eco["start"]:
            return "eco_repair"
    for key, _, name_pattern, master_pattern in CAUSES:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if master_pattern and not re.search(master_pattern, master):
            continue
        return key
    return "other"


def prefix_of(name):
    stem = PREFIX.match(name).group(1)
    return re.sub(r"\d+", "N", stem) or name


def trace_scan_enable(routed, library):
    """Buffers and inverters fed from the scan_en port, and the pins the tree reaches."""
    loads = collections.defaultdict(list)
    outputs = {}
    for name, master, pins in routed["instances"]:
        for pin, nets in pins.items():
            direction = library.direction(master, pin)
            for net in nets:
                if direction == "INPUT":
                    loads[net].append((name, master, pin))
                elif direction == "OUTPUT":
                    outputs.setdefault(name, []).append(net)
    tree = set()
    reached = collections.Counter()
    queue = ["scan_en"] if "scan_en" in routed["port_bits"] else []
    while queue:
        net = queue.pop()
        for name, master, pin in loads.get(net, ()):
            if BUFFER_LIKE.match(master) and name not in tree:
                tree.add(name)
                queue += outputs.get(name, [])
            elif not BUFFER_LIKE.match(master):
                reached[pin] += 1
    return tree, reached, loads, outputs


def hold_on_chain(hold_cells, loads, outputs, port_bits):
    """Hold buffers whose chain of hold buffers ends only on scan inputs or scan outputs."""
    on_chain = set()
    for start in hold_cells:
        queue = list(outputs.get(start, []))
        seen = {start}
        chain_only = True
        while queue and chain_only:
            net = queue.pop()
            if port_bits.get(net) == "output" and not net.startswith("scan_out"):
                chain_only = False
            for name, master, pin in loads.get(net, ()):
                if name in hold_cells:
                    if name not in seen:
                        seen.add(name)
                        queue += outputs.get(name, [])
                elif not (pin == "SI" or pin.startswith("scan_in")):
                    chain_only = False
        if chain_only:
            on_chain.add(start)
    return on_chain


def read_hold_causes(path):
    causes = []
    total = None
    inside = False
    for line in require(path).read_text().splitlines():
        if line.startswith("Cause"):
            inside = True
            causes = []
            continue
        if not inside:
            continue
        found = re.match(r"^Total\s+(\d+)\s*$", line)
        if found:
            total = int(found.group(1))
            inside = False
            continue
        found = re.match(r"^(.+?)\s+(\d+)\s+(\d+)\s*$", line)
        if not found:
            raise BreakdownError(f"{path}: unparsed line {line!r}")
        causes.append((found.group(1), int(found.group(2)), int(found.group(3))))
    if total is None:
        raise BreakdownError(f"{path} has no table of causes with a total")
    if sum(count for _, count, _ in causes) != total:
        raise BreakdownError(f"{path}: the causes do not add up to the total {total}")
    return causes, total


def read_eco(path, start):
    """New registers, new gates and removed cells of an ECO join summary, without escapes, and the
    cells of the start layout's netlist"""
    try:
        summary = json.loads(require(Path(path)).read_text())
        eco = {key: {name.replace("\\", "") for name in summary[field]}
               for key, field in (("registers", "new_registers"), ("gates", "new_gates"), ("removed", "removed"))}
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise BreakdownError(f"{path}: cannot read the join summary ({error})")
    eco["start"] = {name for name, _, _ in read_netlist(Path(start))["instances"]}
    return eco


def compare(level, build, synth, library, results=None, eco=None):
    results = results or build / level / "route" / "results" / "asap7" / level / "base"
    components = read_def(results / "6_final.def")
    note(f"{level}: read {len(components)} components of {results / '6_final.def'}")
    routed = read_netlist(results / "6_final.v")
    note(f"{level}: read {len(routed['instances'])} instances of {results / '6_final.v'}")

    excluded = collections.Counter()
    excluded_area = collections.Counter()
    placed = {}
    for name, master in components.items():
        kind = library.kind(master)
        if kind in ("fill", "tap", "macro", "partition"):
            excluded[kind] += 1
            excluded_area[kind] += library.area(master)
        else:
            placed[name] = master
    routed_cells = {name: master for name, master, _ in routed["instances"]
                    if library.kind(master) not in ("macro", "partition")}

    synthesized = {name: master for (name, master, _), kind in zip(synth["instances"], synth["kinds"])
                   if kind not in ("macro", "partition")}
    removed = {name: master for name, master in synthesized.items() if name not in placed}
    removed_eco = {}
    if eco is not None:
        kept_by_layout = sorted(name for name in eco["removed"] if name in placed)
        if kept_by_layout:
            raise BreakdownError(f"{level}: the join removed {len(kept_by_layout)} cells that the layout holds, "
                                 f"such as {', '.join(kept_by_layout[:3])}")
        removed_eco = {name: master for name, master in removed.items() if name in eco["removed"]}
    kept = {name: master for name, master in synthesized.items() if name in placed}
    added = {name: master for name, master in placed.items() if name not in synthesized}

    # Changes to the synthesized cells that stay
    changes = collections.Counter()
    change_area = collections.Counter()
    for name, master in kept.items():
        final = placed[name]
        if final == master:
            change = "unchanged"
        elif FLOP.match(master) and SCAN_FLOP.match(final) and not SCAN_FLOP.match(master):
            change = "swapped to scan flops"
        elif family(final) != family(master):
            change = "function changed"
        elif re.sub(r"_ASAP7_75t_\w+$", "", final) != re.sub(r"_ASAP7_75t_\w+$", "", master):
            change = "drive strength changed"
        elif threshold(final) != threshold(master):
            change = "threshold voltage changed"
        else:
            change = "function changed"
        changes[change] += 1
        change_area[change] += library.area(final) - library.area(master)

    # Added cells by cause
    causes = {name: classify_added(name, master, eco) for name, master in added.items()}
    tree, reached, loads, outputs = trace_scan_enable(routed, library)
    for name in tree:
        if name in causes and causes[name] in ("setup_buffer", "wire", "limits", "other"):
            causes[name] = "scan_enable"
    hold_cells = {name for name, cause in causes.items() if cause == "hold"}
    on_chain = hold_on_chain(hold_cells, loads, outputs, routed["port_bits"])

    counts = collections.Counter(causes.values())
    areas = collections.Counter()
    prefixes = collections.defaultdict(collections.Counter)
    for name, cause in causes.items():
        areas[cause] += library.area(added[name])
        prefixes[cause][prefix_of(name) if cause not in ("tie", "other") else
                        (family(added[name]) if cause == "tie" else name)] += 1

    # Hold the causes to the placed count of the DEF and of the routed netlist
    total = len(synthesized) - len(removed) + sum(counts.values())
    if total != len(routed_cells) or total != len(placed):
        raise BreakdownError(f"{level}: the causes add up to {total} cells, the DEF holds {len(placed)} "
                             f"placed cells and the routed netlist {len(routed_cells)}")
    only_routed = sorted(set(routed_cells) - set(placed))
    only_def = sorted(set(placed) - set(routed_cells))
    if only_routed or only_def:
        raise BreakdownError(f"{level}: the routed netlist and the DEF disagree: {len(only_routed)} cells only in "
                             f"the netlist ({', '.join(only_routed[:5])}), {len(only_def)} only in the DEF "
                             f"({', '.join(only_def[:5])})")
    removed_kinds = collections.Counter(family(master) for master in removed.values())
    return {
        "placed": len(placed),
        "placed_area": sum(library.area(master) for master in placed.values()),
        "synthesized": len(synthesized),
        "synthesized_area": sum(library.area(master) for master in synthesized.values()),
        "removed": len(removed),
        "removed_area": sum(library.area(master) for master in removed.values()),
        "removed_kinds": removed_kinds,
        "removed_eco": len(removed_eco),
        "removed_eco_area": sum(library.area(master) for master in removed_eco.values()),
        "removed_eco_layout": 0 if eco is None else len(eco["removed"]) - len(removed_eco),
        "changes": changes,
        "change_area": change_area,
        "counts": counts,
        "areas": areas,
        "prefixes": prefixes,
        "excluded": excluded,
        "excluded_area": excluded_area,
        "hold_on_chain": len(on_chain),
        "hold_total": len(hold_cells),
        "scan_tree": len(tree),
        "scan_reached": reached,
        "tree_causes": collections.Counter(causes.get(name, "synthesized") for name in tree),
    }


# Check the synthesized netlist against the synthesis reports
def check_synthesis(level, build, synth):
    folder = build / level / "synth"
    listed = collections.Counter()
    total = None
    for line in require(folder / f"{level}.cells.txt").read_text().splitlines():
        found = re.match(r"^\s+(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
        if found and found.group(2) != "cells":
            listed[found.group(2)] = int(found.group(1))
        found = re.match(r"^\s+(\d+)\s+[\d.]+\s+cells\s*$", line)
        if found:
            total = int(found.group(1))
    counted = collections.Counter(master for _, master, _ in synth["instances"])
    if total is None or total != sum(counted.values()) or listed != counted:
        raise BreakdownError(f"{level}: the netlist's cells disagree with {folder / (level + '.cells.txt')}")
    kept = 0
    for line in require(folder / f"{level}.registers.tsv").read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            kept += 1
    flops = sum(1 for kind in synth["kinds"] if kind == "flop")
    if kept != flops:
        raise BreakdownError(f"{level}: {flops} flops in the netlist, {kept} kept registers in registers.tsv")
    return flops


# Write the tables
def number(value, digits=0):
    if digits:
        return f"{value:,.{digits}f}"
    return f"{int(round(value)):,}"


def paragraph(text):
    return textwrap.wrap(text, width=78, break_long_words=False, break_on_hyphens=False) + [""]


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def module_rows(rows, order, literal):
    table = []
    totals = collections.Counter()
    for key in order:
        row = rows[key]
        cells = row["flop"] + row["clock gate"] + row["logic"]
        area = row["flop area"] + row["clock gate area"] + row["logic area"]
        label = f"``{key}``" if key in literal else key
        if row["macro"]:
            label += f" ({row['macro']} macros)"
        table.append([label, number(row["flop"]), number(row["clock gate"]), number(row["own logic"]),
                      number(row["shared cells"]), number(row["logic"], 1), number(cells, 1),
                      number(area, 1)])
        for column in ("flop", "clock gate", "own logic", "logic", "flop area", "clock gate area", "logic area"):
            totals[column] += row[column]
    cells = totals["flop"] + totals["clock gate"] + totals["logic"]
    area = totals["flop area"] + totals["clock gate area"] + totals["logic area"]
    table.append(["Total", number(totals["flop"]), number(totals["clock gate"]), number(totals["own logic"]),
                  "", number(totals["logic"], 1), number(cells, 1), number(area, 1)])
    return table


MODULE_HEADER = ["Module", "Flops", "Clock gates", "Logic, own", "Logic, split", "Logic, share",
                 "Cells", "Area (um2)"]
GROUP_HEADER = ["Field group", "Flops", "Clock gates", "Logic, own", "Logic, split", "Logic, share",
                "Cells", "Area (um2)"]


def write_report(levels, data, build_name, out_name):
    lines = ["Cell breakdown by module and by layout cause",
             "============================================", ""]
    lines += paragraph(
        f"The tables below count the cells of {build_name}. Each level's synthesized netlist is broken down by "
        "module and by kind, and each level's routed layout by the cause of every cell that layout adds. Areas "
        "are the cells' footprints in the kit's LEF views. Register file macros and the hardened partitions are "
        "not cells and are left out of every count. The record is generated by ``make cell-breakdown``, and you "
        "can write it again from the same build by giving the build folder in ``BREAKDOWN_BUILD``, the name of "
        f"the build in ``BREAKDOWN_NAME`` and ``BREAKDOWN_OUT={out_name}``.")
    lines += ["Attribution of the synthesized cells", "------------------------------------", ""]
    lines += paragraph(
        "Every flop and clock gate belongs to the module that its instance name gives, and ``g_lane[*].u_lane`` "
        "stands for all sixteen lanes. A register file macro counts as a register of its wrapper. A "
        "combinational cell belongs to the modules of the registers, clock gates and macros in its transitive "
        "fan-out, up to the first of them. If its fan-out reaches none, because it drives only ports or "
        "partition pins, it belongs to the modules of the registers in its transitive fan-in, and if it has "
        "neither it is counted as port to port logic.")
    lines += paragraph(
        "A cell that serves several modules is split evenly among them. Its share goes into \"Logic, share\" "
        "of each, and \"Logic, split\" counts such cells. \"Logic, own\" counts the cells that serve one "
        "module alone. The lane bank's flops are also sorted into RTL field groups by name, and the same rule "
        "splits the logic among the groups.")
    lines += ["Placed cells and layout causes", "------------------------------", ""]
    lines += paragraph(
        "Placed cells are the standard cells of the routed DEF less fill, decap and tap cells. This equals the "
        "number of standard cell instances in the routed netlist, and it is the count that the README gives. "
        "A synthesized cell whose name is still in the layout is kept, even where repair has changed its "
        "master. Synthesized cells whose names are gone were removed by the flow (buffers taken out at the "
        "floorplan and by repair, and logic that the setup repair rebuilt). Every other cell was added, and its "
        "cause is read from the instance name that the repair command or flow script gave it (column "
        "\"Names\", where ``N`` stands for a number). Tie cells are found by their master. The buffers and "
        "inverters that the repair builds behind ``scan_en`` while the scan enable is free count as the scan "
        "enable tree, whatever their name.")
    lines += paragraph(
        "Synthesized cells less removed cells plus added cells must equal the placed cells of both the DEF and "
        "the routed netlist, or the generator fails. It also fails where a report it reads is missing, where "
        "the netlist disagrees with the synthesis cell list or register list, and, at the top, where the hold "
        "buffers differ in number from the report of ``make hold-causes``.")
    lines += paragraph(
        "Repair also resizes kept cells and swaps their threshold voltage, which leaves the count as it is. "
        "These changes are listed apart with the area they add. The scan chains are stitched by nets alone and "
        "add no cell.")

    # Totals over all instances
    lines += ["Totals over all instances", "-------------------------", ""]
    header = ["Cells"] + [f"{TITLES[level]} (x{COPIES[level]})" if COPIES[level] > 1 else TITLES[level]
                          for level in levels] + ["All instances"]
    rows = []

    def total_row(label, values):
        row = [label] + [number(value) for value in values]
        row.append(number(sum(value * COPIES[level] for value, level in zip(values, levels))))
        return row
    rows.append(total_row("Synthesized", [data[level]["layout"]["synthesized"] for level in levels]))
    rows.append(total_row("Removed by the flow", [data[level]["layout"]["removed_eco"] - data[level]["layout"]["removed"]
                                                  for level in levels]))
    if any(data[level]["layout"]["removed_eco"] for level in levels):
        rows.append(total_row("Removed by the ECO", [-data[level]["layout"]["removed_eco"] for level in levels]))
    for cause in CAUSE_ORDER:
        values = [data[level]["layout"]["counts"][cause] for level in levels]
        if any(values):
            rows.append(total_row(f"Added, {CAUSE_TITLES[cause]}", values))
    rows.append(total_row("Placed", [data[level]["layout"]["placed"] for level in levels]))
    lines += list_table("Cells over all instances", header, rows)
    area_rows = [
        ["Synthesized area (um2)"] + [number(data[level]["layout"]["synthesized_area"], 1) for level in levels]
        + [number(sum(data[level]["layout"]["synthesized_area"] * COPIES[level] for level in levels), 1)],
        ["Placed area (um2)"] + [number(data[level]["layout"]["placed_area"], 1) for level in levels]
        + [number(sum(data[level]["layout"]["placed_area"] * COPIES[level] for level in levels), 1)],
    ]
    lines += list_table("Cell area over all instances", ["Area"] + header[1:], area_rows)

    for level in levels:
        synth = data[level]["synth"]
        layout = data[level]["layout"]
        title = f"{TITLES[level]} (``{level}``)"
        lines += [title, "-" * len(title), ""]

        # Kinds
        kinds = collections.Counter()
        kind_area = collections.Counter()
        for row in synth["rows"]["module"].values():
            for kind in ("flop", "clock gate", "logic", "macro"):
                kinds[kind] += row[kind]
                kind_area[kind] += row[kind + " area"]
        rows = [["Flops", number(kinds["flop"]), number(kind_area["flop"], 1)],
                ["Clock gates", number(kinds["clock gate"]), number(kind_area["clock gate"], 1)],
                ["Combinational logic", number(kinds["logic"]), number(kind_area["logic"], 1)],
                ["Total", number(layout["synthesized"]), number(layout["synthesized_area"], 1)]]
        lines += list_table("Synthesized cells by kind", ["Kind", "Cells", "Area (um2)"], rows)
        rules = synth["rules"]
        lines += paragraph(
            f"Of the combinational cells, {number(rules['fan-out'])} are attributed by their fan-out, "
            f"{number(rules['fan-in'])} by their fan-in and {number(rules['ports only'])} are port to port logic. "
            f"{number(rules['shared between modules'])} serve more than one module.")
        if kinds["macro"]:
            lines += paragraph(f"The level also holds {number(kinds['macro'])} register file macros, which are not "
                               "counted as cells.")

        # Modules
        order = sorted(synth["rows"]["module"], key=lambda key: (key.startswith("("), key))
        lines += list_table("Synthesized cells by module", MODULE_HEADER,
                            module_rows(synth["rows"]["module"], order, synth["modules"]))
        if level == "ild_lane_bank":
            fields = [field for field, _ in BANK_FIELDS]
            order = [key for key in fields if key in synth["rows"]["group"]]
            order += sorted(key for key in synth["rows"]["group"] if key not in fields)
            lines += list_table("Synthesized cells by RTL field group of the lane bank", GROUP_HEADER,
                                module_rows(synth["rows"]["group"], order, synth["modules"]))

        # Causes
        rows = [["Synthesized", "", number(layout["synthesized"]), number(layout["synthesized_area"], 1)],
                ["Removed by the flow", ", ".join(f"{name} {count}" for name, count in
                                                  layout["removed_kinds"].most_common()),
                 number(layout["removed_eco"] - layout["removed"]),
                 number(layout["removed_eco_area"] - layout["removed_area"], 1)]]
        if layout["removed_eco"]:
            rows.append(["Removed by the ECO", "cells of the superseded start cones",
                         number(-layout["removed_eco"]), number(-layout["removed_eco_area"], 1)])
        for cause in CAUSE_ORDER:
            count = layout["counts"][cause]
            if not count:
                continue
            names = ", ".join(f"``{name}`` {value}" for name, value in sorted(layout["prefixes"][cause].items()))
            rows.append([f"Added, {CAUSE_TITLES[cause]}", names, number(count), number(layout["areas"][cause], 1)])
        rows.append(["Placed", "", number(layout["placed"]), number(layout["placed_area"], 1)])
        lines += list_table("Synthesized and placed cells by layout cause", ["Cells", "Names", "Count", "Area (um2)"],
                            rows, widths=[30, 40, 10, 10])
        if layout["removed_eco_layout"]:
            lines += paragraph(
                f"The ECO also removed {number(layout['removed_eco_layout'])} cells that layout had added to the "
                "superseded cones, which therefore appear in no row.")
        hold = layout["hold_total"]
        if hold:
            lines += paragraph(
                f"Of the {number(hold)} hold buffers, {number(layout['hold_on_chain'])} lie on scan chain paths "
                "alone, because their chain of hold buffers ends only on scan inputs of flops or partitions or on "
                "``scan_out``.")
        reached = " and ".join(f"{number(count)} ``{pin}``" for pin, count in sorted(layout["scan_reached"].items()))
        elsewhere = sum(count for cause, count in layout["tree_causes"].items() if cause != "scan_enable")
        lines += paragraph(
            f"The scan enable tree holds {number(layout['scan_tree'])} buffers and inverters"
            + (f" ({number(elsewhere)} of them synthesized or counted under another cause)" if elsewhere else "")
            + f" and reaches {reached or 'no'} pins.")
        if "hold_causes" in data[level]:
            causes, total = data[level]["hold_causes"]
            rows = [[cause, number(count), number(endpoints)] for cause, count, endpoints in causes]
            rows.append(["Total", number(total), ""])
            lines += list_table("Hold buffers of the top by the cause of the worst hold path through each, "
                                "from ``make hold-causes``", ["Cause", "Buffers", "Endpoints"], rows)

        # Changes to kept cells
        rows = []
        for change in ("unchanged", "swapped to scan flops", "drive strength changed", "threshold voltage changed",
                       "function changed"):
            rows.append([change[0].upper() + change[1:], number(layout["changes"][change]),
                         number(layout["change_area"][change], 2)])
        lines += list_table("Kept synthesized cells, as changed in layout", ["Change", "Cells", "Area change (um2)"], rows)

        excluded = layout["excluded"]
        area = layout["excluded_area"]
        rows = [[label, number(excluded[kind]), number(area[kind], 1)] for kind, label in
                (("tap", "Tap cells"), ("fill", "Fill and decap cells"), ("macro", "Register file macros"),
                 ("partition", "Partitions")) if excluded[kind]]
        lines += list_table("Layout components not counted as placed cells", ["Component", "Count", "Area (um2)"], rows)
    return "\n".join(lines)


def write_tsv(levels, data, build_name):
    lines = [f"# Generated by make cell-breakdown from {build_name}",
             "level\tsection\titem\tcells\tarea_um2"]
    for level in levels:
        synth = data[level]["synth"]
        layout = data[level]["layout"]
        for table in ("module", "group") if level == "ild_lane_bank" else ("module",):
            for key, row in sorted(synth["rows"][table].items()):
                cells = row["flop"] + row["clock gate"] + row["logic"]
                area = row["flop area"] + row["clock gate area"] + row["logic area"]
                lines.append(f"{level}\t{table}\t{key}\t{cells:.1f}\t{area:.3f}")
                lines.append(f"{level}\t{table} flops\t{key}\t{row['flop']}\t{row['flop area']:.3f}")
        lines.append(f"{level}\tlayout\tsynthesized\t{layout['synthesized']}\t{layout['synthesized_area']:.3f}")
        lines.append(f"{level}\tlayout\tremoved\t{layout['removed_eco'] - layout['removed']}\t"
                     f"{layout['removed_eco_area'] - layout['removed_area']:.3f}")
        if layout["removed_eco"]:
            lines.append(f"{level}\tlayout\tremoved by the ECO\t{-layout['removed_eco']}\t"
                         f"{-layout['removed_eco_area']:.3f}")
        for cause in CAUSE_ORDER:
            if layout["counts"][cause]:
                lines.append(f"{level}\tlayout\t{CAUSE_TITLES[cause]}\t{layout['counts'][cause]}\t"
                             f"{layout['areas'][cause]:.3f}")
        lines.append(f"{level}\tlayout\tplaced\t{layout['placed']}\t{layout['placed_area']:.3f}")
        for change, count in sorted(layout["changes"].items()):
            lines.append(f"{level}\tkept cells\t{change}\t{count}\t{layout['change_area'][change]:.3f}")
        for cause, count, _ in data[level].get("hold_causes", ([], 0))[0]:
            lines.append(f"{level}\thold causes\t{cause}\t{count}\t")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder with LEVEL/synth and LEVEL/route")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF views")
    parser.add_argument("--level", action="append", choices=LEVELS, help="levels to read (default: all three)")
    parser.add_argument("--name", help="name of the build for the record")
    parser.add_argument("--out-name", default="build/cell_breakdown/cell_breakdown",
                        help="value of BREAKDOWN_OUT quoted in the record")
    parser.add_argument("--results", action="append", default=[],
                        help="LEVEL=routed results folder in place of LEVEL/route/results/asap7/LEVEL/base")
    parser.add_argument("--hold-causes", help="hold cause table of the top (default ild_top/route/hold_causes.rpt)")
    parser.add_argument("--eco-summary", help="ECO join summary, whose new and removed cells are counted apart")
    parser.add_argument("--eco-start", help="routed netlist of the ECO's start layout, with --eco-summary")
    parser.add_argument("--rst", required=True, help="reStructuredText record to write")
    parser.add_argument("--tsv", required=True, help="TSV table to write")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    levels = arguments.level or list(LEVELS)

    try:
        results = {}
        for item in arguments.results:
            level, _, folder = item.partition("=")
            if level not in LEVELS or not folder:
                raise BreakdownError(f"--results takes LEVEL=FOLDER, not {item}")
            results[level] = Path(folder)
        if bool(arguments.eco_summary) != bool(arguments.eco_start):
            raise BreakdownError("--eco-summary and --eco-start go together")
        eco = read_eco(arguments.eco_summary, arguments.eco_start) if arguments.eco_summary else None

        # Port directions of the partitions, from their synthesized netlists
        partitions = {}
        for level in ("ild_lane_bank", "ild_queue"):
            if "ild_top" in levels:
                ports = read_netlist(build / level / "synth" / f"{level}.v")["ports"]
                partitions[level] = {name: kind.upper() for name, kind in ports.items()}
        library = Library(arguments.lef_dir, partitions)

        data = {}
        for level in levels:
            netlist_path = build / level / "synth" / f"{level}.v"
            synth = read_netlist(netlist_path)
            note(f"{level}: read {len(synth['instances'])} instances of {netlist_path}")
            synth.update(attribute(level, synth, library))
            check_synthesis(level, build, synth)
            layout = compare(level, build, synth, library, results.get(level), eco if level == "ild_top" else None)
            data[level] = {"synth": synth, "layout": layout}
            if level == "ild_top":
                causes, total = read_hold_causes(Path(arguments.hold_causes) if arguments.hold_causes
                                                 else build / level / "route" / "hold_causes.rpt")
                if total != layout["hold_total"]:
                    raise BreakdownError(f"ild_top: {layout['hold_total']} hold buffers in the layout, "
                                         f"{total} in the hold causes report")
                data[level]["hold_causes"] = (causes, total)
            note(f"{level}: {layout['synthesized']} synthesized, {-layout['removed']} removed, "
                 f"{sum(layout['counts'].values())} added, {layout['placed']} placed")
    except BreakdownError as error:
        sys.exit(f"cell_breakdown.py: error: {error}")

    name = arguments.name or f"the build folder ``{build}``"
    for path, text in ((arguments.rst, write_report(levels, data, name, arguments.out_name)),
                       (arguments.tsv, write_tsv(levels, data, name))):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text)
        note(f"wrote {path}")
    placed = sum(data[level]["layout"]["placed"] * COPIES[level] for level in levels)
    note(f"{placed} placed cells over all instances")


if __name__ == "__main__":
    main()
