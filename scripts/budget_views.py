#!/usr/bin/env python3
"""Partition timing views with each input's setup and hold checks raised to its port budgets."""

import argparse
import csv
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
CONSTRAINT = re.compile(r'^\s*(rise|fall)_constraint\b')
NUMBERS = re.compile(r'"([^"]*)"')
CHECKS = {"setup_rising": "setup_ps", "hold_rising": "hold_ps"}


def fail(message):
    print(f"budget views: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(path, clock):
    """{(port, check column): slack in ps} of every input timed alone against its budgets"""
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no port")
    slacks = {}
    for row in rows:
        if row["direction"] != "in" or row["port"] == clock:
            continue
        if row["drivers"] != "1":
            fail(f"{path} was timed without the outside drivers, which the budgets count")
        for column in CHECKS.values():
            if row[column] == "none":
                continue
            slack = float(row[column])
            if slack < 0:
                fail(f"{row['port']} misses its own {column[:-3]} budget by {-slack:.1f} ps in {path}")
            slacks[row["port"], column] = slack
    if not slacks:
        fail(f"{path} holds no input with a slack")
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
    in_table = False
    key = None
    for line in lines:
        match = PIN.match(line)
        if match and pin is None:
            pin, pin_depth = match.group(1), depth
        if pin is not None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            timing = {"type": None, "related": None}
        if timing is not None:
            found = TIMING_TYPE.match(line)
            if found:
                timing["type"] = found.group(1)
            found = RELATED.match(line)
            if found:
                timing["related"] = found.group(1)
            if CONSTRAINT.match(line):
                in_table = True
        if in_table and "values(" in line and timing["related"] == clock and timing["type"] in CHECKS:
            wanted = (pin, CHECKS[timing["type"]])
            if wanted in slacks:
                key = wanted
                raised[key] = raised.get(key, 0) + 1
        if key is not None:
            line = shift(line, slacks[key])
        out.append(line)
        if key is not None and ");" in line:
            key = None
        depth += line.count("{") - line.count("}")
        if in_table and "}" in line:
            in_table = False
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

    header = (f"/* Setup and hold checks of the inputs raised to the port budgets by scripts/budget_views.py "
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
            print(f"budget views: {args.out.name}, {len(values)} {column[:-3]} checks raised by {min(values):.1f} "
                  f"to {max(values):.1f} ps")
    print(f"budget views: {len(unchecked)} input checks without a table in the view"
          f"{': ' + ', '.join(unchecked[:6]) if unchecked else ''}")


if __name__ == "__main__":
    main()
