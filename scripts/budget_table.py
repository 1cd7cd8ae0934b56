#!/usr/bin/env python3
"""Port budgets beside the flat slack of the same ports."""

import argparse
import csv
import fnmatch
import sys
import tomllib
from datetime import datetime, timezone
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
BANKS = {"outer": ("u_bank0", "u_bank3"), "inner": ("u_bank1", "u_bank2")}
LEVEL_INSTANCES = {"ild_lane_bank": ("u_bank0", "u_bank1", "u_bank2", "u_bank3"), "ild_queue": ("u_queue",)}
BEGIN = ".. budget table begin"
END = ".. budget table end"


def fail(message):
    print(f"budget table: {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path):
    if not path.is_file():
        fail(f"{path} is missing; run make port-timing first")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no port")
    return rows


def value(text):
    return None if text == "none" else float(text)


def read_paths(path):
    """{(instance, port, check): row} of the flat session's path shares"""
    if not path.is_file():
        fail(f"{path} is missing; run make port-timing first")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no path")
    return {(row["instance"], row["port"], row["check"]): row for row in rows}


def slacks(rows):
    """{(instance, port): (group, direction, setup, hold)}"""
    return {(row["instance"], row["port"]): (row["group"], row["direction"], value(row["setup_ps"]),
                                             value(row["hold_ps"])) for row in rows}


def port_budgets(config):
    """[(patterns, modes, key, (min_ps, max_ps))] from the [[timing.port]] entries"""
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    entries = []
    for entry in data.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for key in ("input_ns", "output_ns"):
            if key in entry:
                low, high = entry[key]
                entries.append((names, entry.get("modes"), key, (round(low * 1000), round(high * 1000))))
    if not entries:
        fail(f"{config} has no port budget")
    return entries


def budget_of(entries, port, direction, mode):
    key = "input_ns" if direction == "in" else "output_ns"
    found = [window for names, modes, entry_key, window in entries
             if entry_key == key and (modes is None or mode in modes)
             and any(fnmatch.fnmatchcase(port, name) for name in names)]
    if not found:
        return None
    return min(low for low, _ in found), max(high for _, high in found)


def least(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(number, sign=True):
    if number is None:
        return "--"
    return f"{number:+.1f}" if sign else f"{round(number)}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ports", required=True, type=Path, help="folder of make port-timing")
    parser.add_argument("--config", action="append", required=True, help="LEVEL=sign-off configuration")
    parser.add_argument("--doc", type=Path, help="document whose marked block is replaced")
    parser.add_argument("--out", required=True, type=Path, help="excerpt written alone")
    args = parser.parse_args()

    configs = dict(item.split("=", 1) for item in args.config)
    budgets = {level: port_budgets(path) for level, path in configs.items()}
    for level in LEVEL_INSTANCES:
        if level not in budgets:
            fail(f"no configuration for {level}")

    # Read every session
    alone, bare, flat, paths = {}, {}, {}, {}
    for mode in MODES:
        for corner in CORNERS:
            flat[mode, corner] = slacks(read_rows(args.ports / f"flat_{mode}_{corner}.tsv"))
            paths[mode, corner] = read_paths(args.ports / f"flat_{mode}_{corner}.paths.tsv")
            for level in LEVEL_INSTANCES:
                alone[level, mode, corner] = slacks(read_rows(args.ports / f"{level}_{mode}_{corner}.tsv"))
                bare[level, mode, corner] = slacks(read_rows(args.ports / f"{level}_{mode}_{corner}_bare.tsv"))
    print(f"budget table: read {len(flat) * 5 } sessions from {args.ports}")

    # Gather each group's figures per mode
    figures = {}
    kinder = []
    unmatched = []
    lowest = None
    for level, instances in LEVEL_INSTANCES.items():
        for mode in MODES:
            groups = {}
            for (instance, port), (group, direction, _, _) in alone[level, mode, "SS"].items():
                entry = groups.setdefault(group, {"direction": direction, "ports": [], "budget": set()})
                entry["ports"].append(port)
                window = budget_of(budgets[level], port, direction, mode)
                if window is None:
                    unmatched.append(f"{level} {mode} {port}")
                else:
                    entry["budget"].add(window)
            for group, entry in groups.items():
                result = {"direction": entry["direction"], "budget": sorted(entry["budget"])}
                for corner in CORNERS:
                    for check, index in (("setup", 2), ("hold", 3)):
                        alone_values = [alone[level, mode, corner][("-", port)][index] for port in entry["ports"]]
                        result[check, corner, "alone"] = least(alone_values)
                        for instance in instances:
                            flat_values = [flat[mode, corner][(instance, port)][index] for port in entry["ports"]]
                            result[check, corner, instance] = least(flat_values)
                            margins, shifts, worst = [], [], None
                            for port in entry["ports"]:
                                with_drivers = alone[level, mode, corner][("-", port)][index]
                                without = bare[level, mode, corner][("-", port)][index]
                                real = flat[mode, corner][(instance, port)][index]
                                if real is None or with_drivers is None:
                                    continue
                                margins.append(real - with_drivers)
                                shifts.append(real - without)
                                if worst is None or real - with_drivers < worst[0]:
                                    worst = (real - with_drivers, port)
                            result[check, corner, instance, "margin"] = least(margins)
                            result[check, corner, instance, "shift"] = least(shifts)
                            result[check, corner, instance, "worst"] = worst
                            if worst is not None and (lowest is None or worst[0] < lowest[0]):
                                lowest = (worst[0], f"{check} at {corner} in {mode} mode, {instance} {worst[1]} "
                                                    f"({level} {group})")
                            if margins and min(margins) < 0:
                                kinder.append(f"{level} {group} {mode} {check} at {corner} in {instance}: "
                                              f"flat {min(margins):+.1f} ps against alone")
                figures[level, mode, group] = result

    if unmatched:
        fail(f"port bits without a budget in their configuration: {len(unmatched)}, first {unmatched[0]}")

    # Write the excerpt
    stamp = datetime.fromtimestamp((args.ports / "flat_func_SS.tsv").stat().st_mtime, timezone.utc)
    lines = [BEGIN, "",
             "The tables below are written by ``make budget-table`` (``scripts/budget_table.py``) from the",
             f"sessions of ``make port-timing`` on the routed layouts of every level, run at {stamp:%Y-%m-%d %H:%M} UTC.",
             "Slack is the worst of any path through a port's leaf pins, in ps. The budget is the setup and",
             "the hold budget. The margin is flat slack less the partition's own, the least over the group's",
             "bits, SS and FF and every instance, for setup and then for hold.",
             ""]
    for level, title in (("ild_lane_bank", "Lane bank"), ("ild_queue", "Queue")):
        banks = level == "ild_lane_bank"
        for mode in MODES:
            header = ["Port group", "Budget (ps)", "Setup SS, alone"]
            header += (["Outer", "Inner"] if banks else ["Flat"])
            header += ["Hold FF, alone"]
            header += (["Outer", "Inner"] if banks else ["Flat"])
            header += ["Margin"]
            rows = []
            for (row_level, row_mode, group), result in figures.items():
                if row_level != level or row_mode != mode:
                    continue
                budget = ", ".join(f"{result['direction']} {high} / {low}" for low, high in result["budget"])
                row = [f"``{group}``", budget, show(result["setup", "SS", "alone"])]
                sides = list(BANKS.values()) if banks else [("u_queue",)]
                row += [show(least(result["setup", "SS", instance] for instance in side)) for side in sides]
                row.append(show(result["hold", "FF", "alone"]))
                row += [show(least(result["hold", "FF", instance] for instance in side)) for side in sides]
                setup_margin = least(result["setup", corner, instance, "margin"]
                                     for corner in CORNERS for instance in LEVEL_INSTANCES[level])
                hold_margin = least(result["hold", corner, instance, "margin"]
                                    for corner in CORNERS for instance in LEVEL_INSTANCES[level])
                row.append(f"{show(setup_margin)} and {show(hold_margin)}")
                rows.append(row)
            lines.append(f"{title}, ``{mode}`` mode:")
            lines.append("")
            lines += table(header, rows)
            lines.append("")

    # Shares of the path that sets each budget: setup at SS and hold at FF, on the bit with the least margin
    lines += ["The shares below split the path through the bit with the least margin, setup at SS and hold at FF,",
              "at the partition pin. The producer share is the arrival at the output of the register or top pin",
              "that starts the path, and the top share is the delay of the top's cells (counted) and wires from",
              "there to the first cell inside the partition. For an output the partition's own share ends at",
              "its driver, and the top share runs from there to the top's register or pin. A path from one",
              "partition into the other, such as the banks' write bus into the queue, runs on to a register of",
              "the other partition, so its top share also holds that partition's own cells and wires.",
              "``make budget-trace`` splits the banks' registered outputs at both pins. The needed setup",
              "budget is the budget less the margin, at which the partition alone would read its flat slack.",
              "The needed hold budget is the budget plus the margin, the largest minimum delay that the top",
              "keeps. All figures are in ps from the partition's clock reference.", ""]
    for level, title in (("ild_lane_bank", "Lane bank"), ("ild_queue", "Queue")):
        banks = level == "ild_lane_bank"
        sides = list(BANKS.items()) if banks else [("flat", ("u_queue",))]
        for mode in MODES:
            header = ["Port group"] + (["Banks"] if banks else []) + [
                "Budget (ps)", "Setup producer", "Top (cells)", "Needed", "Left",
                "Hold producer", "Top (cells)", "Needed", "Left"]
            rows = []
            for (row_level, row_mode, group), result in figures.items():
                if row_level != level or row_mode != mode:
                    continue
                low, high = result["budget"][0]
                for side_name, side in sides:
                    row = [f"``{group}``"] + ([side_name] if banks else []) + [f"{result['direction']} {high} / {low}"]
                    for check, corner, budget in (("setup", "SS", high), ("hold", "FF", low)):
                        found = [(result[check, corner, instance, "worst"], instance) for instance in side
                                 if result[check, corner, instance, "worst"] is not None]
                        if not found:
                            row += ["--"] * 4
                            continue
                        (margin, port), instance = min(found)
                        share = paths[mode, corner].get((instance, port, check))
                        if share is None or share["pin_ps"] == "none":
                            producer, top = "--", "--"
                        elif result["direction"] == "in":
                            producer = show(value(share["start_ps"]), False)
                            top = f"{value(share['pin_ps']) - value(share['start_ps']):.0f} ({share['cells']})"
                        else:
                            producer = show(value(share["pin_ps"]), False)
                            top = f"{value(share['route_ps']):.0f} ({share['cells']})"
                        needed = budget - margin if check == "setup" else budget + margin
                        row += [producer, top, show(needed, False), show(margin)]
                    rows.append(row)
            lines.append(f"{title}, ``{mode}`` mode, shares in ps:")
            lines.append("")
            lines += table(header, rows)
            lines.append("")

    # Arrivals that the top delivers, against the budgets
    lines += ["The arrival that the top delivers at each partition pin, counted like a budget from the",
              "partition's clock reference, follows from the same sessions. It is the budget moved by the",
              "difference between flat slack and the slack of the partition alone without outside drivers.",
              "For an input it is the latest arrival at SS and the earliest at FF and SS, and for an output the",
              "delay of the path outside, as an output delay would give it.", ""]
    for level, title in (("ild_lane_bank", "Lane bank"), ("ild_queue", "Queue")):
        banks = level == "ild_lane_bank"
        sides = list(BANKS.items()) if banks else [("flat", ("u_queue",))]
        header = ["Port group", "Budget (ps)"]
        for name, _ in sides:
            suffix = f", {name}" if banks else ""
            header += [f"Late SS{suffix}", f"Early FF{suffix}", f"Early SS{suffix}"]
        rows = []
        for (row_level, row_mode, group), result in figures.items():
            if row_level != level or row_mode != "func":
                continue
            low, high = result["budget"][0]
            row = [f"``{group}``", f"{result['direction']} {high} / {low}"]
            for _, side in sides:
                setup_shift = least(result["setup", "SS", instance, "shift"] for instance in side)
                hold_ff = least(result["hold", "FF", instance, "shift"] for instance in side)
                hold_ss = least(result["hold", "SS", instance, "shift"] for instance in side)
                row += [show(None if setup_shift is None else high - setup_shift, False),
                        show(None if hold_ff is None else low + hold_ff, False),
                        show(None if hold_ss is None else low + hold_ss, False)]
            rows.append(row)
        lines.append(f"{title}, ``func`` mode, arrivals in ps:")
        lines.append("")
        lines += table(header, rows)
        lines.append("")
    lines.append(END)
    excerpt = "\n".join(lines) + "\n"

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(excerpt)
    print(f"budget table: excerpt written to {args.out}")
    if args.doc:
        text = args.doc.read_text()
        if BEGIN not in text or END not in text:
            fail(f"{args.doc} has no block between '{BEGIN}' and '{END}'")
        head = text[:text.index(BEGIN)]
        tail = text[text.index(END) + len(END) + 1:]
        args.doc.write_text(head + excerpt + tail)
        print(f"budget table: block replaced in {args.doc}")

    if lowest is not None:
        print(f"budget table: least margin {lowest[0]:+.1f} ps, {lowest[1]}")
    for line in kinder:
        print(f"budget table: budget kinder than flat timing: {line}")
    if kinder:
        fail(f"{len(kinder)} budgets give the partition more margin than flat timing")
    print("budget table: no budget gives a partition more margin than flat timing")


if __name__ == "__main__":
    main()
