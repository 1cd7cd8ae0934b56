#!/usr/bin/env python3
"""Partition timing views with the checks and clock-to-output delays at the port budgets."""

import argparse
import csv
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
TABLE = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\b')
SDF_COND = re.compile(r'^\s*sdf_cond\s*:')
NUMBERS = re.compile(r'"([^"]*)"')
# Tables raised in each kind of timing group, and the slack that raises them. The late
# clock-to-output groups are those without an sdf_cond.
RAISED = {("setup_rising", "rise_constraint"): "setup_ps", ("setup_rising", "fall_constraint"): "setup_ps",
          ("hold_rising", "rise_constraint"): "hold_ps", ("hold_rising", "fall_constraint"): "hold_ps",
          ("late_edge", "cell_rise"): "setup_ps", ("late_edge", "cell_fall"): "setup_ps"}


def fail(message):
    print(f"budget views: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(path, clock):
    """{(port, check column): slack in ps} of every port timed alone against its budgets:
    setup and hold at the inputs, setup at the outputs"""
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no port")
    slacks = {}
    for row in rows:
        if row["port"] == clock:
            continue
        if row["drivers"] != "1":
            fail(f"{path} was timed without the outside drivers, which the budgets count")
        columns = ("setup_ps", "hold_ps") if row["direction"] == "in" else ("setup_ps",)
        for column in columns:
            if row[column] == "none":
                continue
            slack = float(row[column])
            if slack < 0:
                fail(f"{row['port']} misses its own {column[:-3]} budget by {-slack:.1f} ps in {path}")
            slacks[row["port"], column] = slack
    if not slacks:
        fail(f"{path} holds no port with a slack")
    return slacks


def shift(line, raise_ps):
    """The line with every number of its quoted value lists raised"""
    def raised(match):
        values = [f"{float(value) + raise_ps:.4g}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'
    return NUMBERS.sub(raised, line)


def raise_view(lines, slacks, clock):
    """Edited lines, and {(port, check column): tables raised}"""
    out = []
    raised = {}
    pin = pin_depth = timing = None
    depth = 0
    key = None
    for line in lines:
        match = PIN.match(line)
        if match and pin is None:
            pin, pin_depth = match.group(1), depth
        if pin is not None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            timing = {"type": None, "related": None, "conditional": False}
        table = None
        if timing is not None:
            found = TIMING_TYPE.match(line)
            if found:
                timing["type"] = found.group(1)
            found = RELATED.match(line)
            if found:
                timing["related"] = found.group(1)
            if SDF_COND.match(line):
                timing["conditional"] = True
            found = TABLE.match(line)
            if found:
                table = found.group(1)
        if table is not None and timing["related"] == clock:
            kind = timing["type"]
            if kind == "rising_edge" and not timing["conditional"]:
                kind = "late_edge"
            wanted = (pin, RAISED.get((kind, table)))
            if wanted in slacks:
                key = wanted
                raised[key] = raised.get(key, 0) + 1
        if key is not None and ("values(" in line or line.lstrip().startswith('"')):
            line = shift(line, slacks[key])
        out.append(line)
        if key is not None and "}" in line:
            key = None
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= pin_depth + 1:
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = pin_depth = None
    return out, raised


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, type=Path, help="timing view of one corner")
    parser.add_argument("--slacks", required=True, type=Path, help="port timing of the partition alone, same corner")
    parser.add_argument("--clock", default="clk", help="clock pin of the view")
    parser.add_argument("--out", required=True, type=Path, help="raised view")
    parser.add_argument("--report", required=True, type=Path, help="raise of each port, as a table")
    args = parser.parse_args()

    text = args.view.read_text()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(f"{args.view} is not in ps")
    for kind in ("hold_falling", "setup_falling"):
        if kind in text:
            fail(f"{args.view} holds {kind} checks, which this script does not expect")
    slacks = read_slacks(args.slacks, args.clock)
    lines, raised = raise_view(text.splitlines(keepends=True), slacks, args.clock)

    # Every raised check has a rise and a fall table
    odd = [port for port, count in raised.items() if count % 2]
    if odd:
        fail(f"{len(odd)} checks have a table without its pair, first {odd[0]}")
    if not raised:
        fail(f"no check of {args.view} was raised")
    unchecked = sorted(f"{port} {column[:-3]}" for port, column in slacks if (port, column) not in raised)

    header = (f"/* Checks and late clock-to-output delays raised to the port budgets by scripts/budget_views.py "
              f"from {args.view.name} */\n")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(header + "".join(lines))
    ports = sorted({port for port, _ in slacks})
    with args.report.open("w") as handle:
        handle.write("port\tsetup_slack_ps\tsetup_tables\thold_slack_ps\thold_tables\n")
        for port in ports:
            cells = []
            for column in ("setup_ps", "hold_ps"):
                slack = slacks.get((port, column))
                cells += ["none" if slack is None else f"{slack:.1f}", str(raised.get((port, column), 0))]
            handle.write("\t".join([port] + cells) + "\n")
    for column in ("setup_ps", "hold_ps"):
        values = [slacks[key] for key in raised if key[1] == column]
        if values:
            print(f"budget views: {args.out.name}, {len(values)} {column[:-3]} slacks taken out, {min(values):.1f} "
                  f"to {max(values):.1f} ps")
    print(f"budget views: {len(unchecked)} port checks without a table in the view"
          f"{': ' + ', '.join(unchecked[:6]) if unchecked else ''}")


if __name__ == "__main__":
    main()
