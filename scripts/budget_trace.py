#!/usr/bin/env python3
"""Hold margins of the banks' outputs, broken into the terms of each flat and alone path."""

import argparse
import csv
import re
import sys
from pathlib import Path

PARTITIONS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_queue")
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
LABEL = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock uncertainty|clock reconvergence pessimism|library hold time|output external delay|"
                   r"input external delay)\s*$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
NUMBER = re.compile(r"^\s*-?\d+\.\d+\s")
TOLERANCE = 0.0025
LEAST = 8


def fail(message):
    print(f"budget trace: {message}", file=sys.stderr)
    sys.exit(1)


def read_dump(path):
    """{name: (consumers, lines)} from the '### name -> consumers' blocks of a session"""
    if not path.is_file():
        fail(f"{path} is missing; run make budget-trace first")
    blocks, name = {}, None
    for line in path.read_text().splitlines():
        if line.startswith("### "):
            head, _, tail = line[4:].partition(" -> ")
            name = head.strip()
            blocks[name] = (tail.split(), [])
        elif name is not None:
            blocks[name][1].append(line)
    if not blocks:
        fail(f"{path} holds no report")
    return blocks


def parse(name, lines, source):
    """Points and checks of one hold report, with every time checked against its increments"""
    report = {"launch": [], "capture": [], "checks": [], "start": None, "end": None}
    section, last, totals, slack = None, None, {}, None
    for line in lines:
        if line.startswith("Startpoint:"):
            report["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            report["end"] = line.split()[1]
        elif line.startswith("Path Type:") and line.split()[-1] != "min":
            fail(f"{source}, {name}: not a hold report")
        found = LABEL.match(line)
        if found:
            delay, time, label = float(found.group(1)), float(found.group(2)), found.group(3)
            if label.startswith("clock ") and label.endswith("edge)"):
                section = "launch" if section is None else "capture"
            elif label in ("clock uncertainty", "clock reconvergence pessimism", "library hold time",
                           "output external delay"):
                report["checks"].append((label, delay))
            if section is None:
                fail(f"{source}, {name}: a line before the clock edge")
            check_step(name, source, last, delay, time, line)
            last = time
            continue
        found = POINT.match(line)
        if found:
            if section is None:
                fail(f"{source}, {name}: a point before the clock edge")
            delay, time = float(found.group(1)), float(found.group(2))
            check_step(name, source, last, delay, time, line)
            report[section].append((found.group(4), found.group(5), time))
            last = time
            continue
        found = TOTAL.match(line)
        if found and found.group(2) not in totals:
            totals[found.group(2)] = float(found.group(1))
            if found.group(2) == "data arrival time":
                section = "done"
                last = None
            continue
        found = SLACK.match(line)
        if found:
            slack = float(found.group(1))
        elif NUMBER.match(line) and not TOTAL.match(line):
            fail(f"{source}, {name}: cannot read '{line.strip()}'")
    if not report["launch"] or not report["capture"] or slack is None or len(totals) != 2:
        fail(f"{source}, {name}: the report could not be read whole")
    arrival, required = totals["data arrival time"], totals["data required time"]
    if abs(arrival - report["launch"][-1][2]) > TOLERANCE or abs(required - (arrival - slack)) > TOLERANCE:
        fail(f"{source}, {name}: the arrival, required time and slack do not add up")
    report.update(arrival=arrival, required=required, slack=slack)
    return report


def check_step(name, source, last, delay, time, line):
    if last is not None and abs(last + delay - time) > TOLERANCE:
        fail(f"{source}, {name}: '{line.strip()}' does not add up with the line before")


def owner(pin):
    head = pin.split("/", 1)[0]
    return head if head in PARTITIONS and "/" in pin else "top"


def time_of(points, pin, source, name):
    for point, _, time in points:
        if point == pin:
            return time
    fail(f"{source}, {name}: no point {pin}")


def first_index(points, test, what, name):
    for index, (pin, _, _) in enumerate(points):
        if test(pin):
            return index
    fail(f"{name}: the flat path has no {what}")


def terms(name, flat, alone, partners):
    """Split the flat slack less the alone slack into the terms of both paths"""
    bank = name.split("/", 1)[0]
    launch = flat["launch"]
    first = first_index(launch, lambda pin: owner(pin) == bank, "clock pin in the bank", name)
    clock_pin = launch[first][0]
    start_pin = first_index(launch, lambda pin: pin.startswith(flat["start"] + "/"), "launch register", name)
    driver = max(index for index, (pin, _, _) in enumerate(launch) if owner(pin) == bank)
    into = next((index for index in range(driver + 1, len(launch)) if owner(launch[index][0]) != "top"), None)
    consumer = owner(launch[into][0]) if into is not None else "top"
    entry = launch[into][2] if into is not None else flat["arrival"]
    end = into if into is not None else len(launch) - 1
    top_cells = [pin.rsplit("/", 1)[0] for pin, _, _ in launch[driver + 1:end] if owner(pin) == "top"]
    top_cells = list(dict.fromkeys(top_cells))
    capture = flat["capture"]
    capture_pin = capture[-1][2]
    if consumer != "top":
        capture_pin = capture[first_index(capture, lambda pin: owner(pin) == consumer, "capture clock pin", name)][2]
    checks = sum(delay for _, delay in flat["checks"])

    # Find the same clock pin, the launch register, its driver and the port in the bank alone
    alone_launch = alone["launch"]
    alone_clock = time_of(alone_launch, clock_pin.split("/", 1)[1], "bank alone", name)
    alone_start = alone_launch[first_index(alone_launch, lambda pin: pin.startswith(alone["start"] + "/"),
                                           "launch register alone", name)][2]
    alone_driver, alone_port = alone_launch[-2][2], alone_launch[-1][2]

    parts = {
        "top_clock_bank": launch[first][2] - alone_clock,
        "bank_tree": (launch[start_pin][2] - launch[first][2]) - (alone_start - alone_clock),
        "bank_data": (launch[driver][2] - launch[start_pin][2]) - (alone_driver - alone_start),
        "top_data": (entry - launch[driver][2]) - (alone_port - alone_driver),
        "consumer_data": flat["arrival"] - entry,
        "top_clock_consumer": -capture_pin,
        "consumer_tree": -(capture[-1][2] - capture_pin),
        "flat_checks": -checks,
        "alone_required": alone["required"],
    }
    margin = flat["slack"] - alone["slack"]
    if abs(sum(parts.values()) - margin) > 0.01:
        fail(f"{name}: the terms give {sum(parts.values()):.3f} ps against a margin of {margin:.3f} ps")
    consumer_slack = partners[consumer]["slack"] if consumer in partners else None
    row = {
        "instance": bank, "port": name.split("/", 1)[1], "consumer": consumer,
        "endpoint": flat["end"], "margin_ps": margin, "flat_ps": flat["slack"], "alone_ps": alone["slack"],
        "consumer_alone_ps": consumer_slack,
        "gap_ps": None if consumer_slack is None else margin - consumer_slack,
        "bank_clock_pin_ps": launch[first][2], "consumer_clock_pin_ps": capture_pin,
        "top_path_ps": entry - launch[driver][2], "top_cells": " ".join(top_cells) or "-",
        "crpr_ps": dict(flat["checks"]).get("clock reconvergence pessimism", 0.0),
        "hold_ps": dict(flat["checks"]).get("library hold time", 0.0),
    }
    row.update({f"{key}_ps": value for key, value in parts.items()})
    return row


def port_margins(ports, corner):
    """{(instance, port): flat less alone hold slack} as make port-timing wrote them"""
    tables = {}
    for session in ("flat", "ild_lane_bank"):
        path = ports / f"{session}_func_{corner}.tsv"
        if not path.is_file():
            fail(f"{path} is missing; run make port-timing first")
        with path.open() as handle:
            tables[session] = {(row["instance"], row["port"]): row["hold_ps"]
                               for row in csv.DictReader(handle, delimiter="\t")}
    margins = {}
    for (instance, port), hold in tables["flat"].items():
        alone = tables["ild_lane_bank"].get(("-", port))
        if instance.startswith("u_bank") and hold != "none" and alone not in (None, "none"):
            margins[instance, port] = float(hold) - float(alone)
    return margins


def show(value, digits=1):
    return "--" if value is None else f"{value:+.{digits}f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", required=True, type=Path, help="folder of the trace sessions")
    parser.add_argument("--ports", type=Path, help="folder of make port-timing, to compare the margins with")
    parser.add_argument("--group", default="registered", help="port group of the bank that was traced")
    parser.add_argument("--corners", default="FF,SS", help="corners to read")
    parser.add_argument("--out", required=True, type=Path, help="terms of every bit")
    parser.add_argument("--rst", type=Path, help="tables of the least bits")
    args = parser.parse_args()

    rows = []
    for corner in args.corners.split(","):
        flat = read_dump(args.trace / f"flat_{corner}.txt")
        banks = read_dump(args.trace / f"ild_lane_bank_{corner}.txt")
        queue = read_dump(args.trace / f"ild_queue_{corner}.txt")
        reports, pathless = {}, {}
        for source, blocks in (("flat", flat), ("bank alone", banks), ("queue alone", queue)):
            for name, (_, lines) in blocks.items():
                if any(line.strip() == "No paths found." for line in lines):
                    pathless.setdefault(source, []).append(name)
                    continue
                reports[source, name] = parse(name, lines, f"{source} at {corner}")
        unconnected = pathless.get("flat", [])
        print(f"budget trace: {corner}, {len(reports)} hold reports read and checked; without a path: "
              + (", ".join(f"{source} {len(names)} ({' '.join(names[:4])})" for source, names in pathless.items())
                 or "none"))

        # Pair each flat path with the bank alone at the port and the consumer alone at its pin
        found = []
        for name, (consumers, _) in flat.items():
            if name in unconnected:
                continue
            port = name.split("/", 1)[1]
            if ("bank alone", port) not in reports:
                fail(f"the bank alone at {corner} has no report for {port}")
            partners = {}
            for consumer in consumers:
                instance, _, pin = consumer.partition("/")
                source = "queue alone" if instance == "u_queue" else "bank alone"
                if instance in PARTITIONS and (source, pin) in reports:
                    partners[instance] = reports[source, pin]
            row = terms(name, reports["flat", name], reports["bank alone", port], partners)
            row["corner"] = corner
            found.append(row)

        # Compare with the margins that the budget table reads
        if args.ports:
            margins = port_margins(args.ports, corner)
            for name in unconnected:
                if tuple(name.split("/", 1)) in margins:
                    fail(f"{name} at {corner} has no flat path, but make port-timing gives it a margin")
            for row in found:
                expected = margins.get((row["instance"], row["port"]))
                if expected is None or abs(expected - row["margin_ps"]) > 0.11:
                    fail(f"{row['instance']}/{row['port']} at {corner}: the trace reads {row['margin_ps']:.2f} ps "
                         f"and make port-timing {expected} ps")
            print(f"budget trace: {corner}, {len(found)} margins agree with make port-timing within 0.1 ps")
        rows += found

    # Write every bit
    columns = ["corner", "instance", "port"] + [key for key in rows[0] if key not in ("corner", "instance", "port")]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with args.out.open("w") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})
    print(f"budget trace: {len(rows)} bits written to {args.out}")

    if args.rst:
        lines = []
        for corner in args.corners.split(","):
            least = sorted((row for row in rows if row["corner"] == corner), key=lambda row: row["margin_ps"])
            lines += [f"Least hold margins of the ``{args.group}`` outputs at {corner}, in ps:", ""]
            lines += table(["Bit", "Margin", "Consumer alone", "Gap", "Bank clock pin", "Consumer clock pin",
                            "Top path (cells)", "Consumer's path", "Endpoint"],
                           [[f"``{row['instance']}/{row['port']}``", show(row["margin_ps"]),
                             show(row["consumer_alone_ps"]), show(row["gap_ps"]),
                             f"{row['bank_clock_pin_ps']:.1f}", f"{row['consumer_clock_pin_ps']:.1f}",
                             f"{row['top_path_ps']:.1f} ({0 if row['top_cells'] == '-' else len(row['top_cells'].split())})",
                             f"{row['consumer_data_ps']:.1f}", f"``{row['endpoint']}``"] for row in least[:LEAST]])
            lines.append("")
            summary = []
            for bank in PARTITIONS[:4]:
                own = [row for row in least if row["instance"] == bank]
                if not own:
                    continue
                direct = [row for row in own if row["top_cells"] == "-"]
                gaps = [row["gap_ps"] for row in own if row["gap_ps"] is not None]
                summary.append([f"``{bank}``", f"``{own[0]['port']}``", show(own[0]["margin_ps"]),
                                f"{len(direct)} of {len(own)}", sum(1 for row in own if row["margin_ps"] < 10),
                                f"{show(min(gaps))} to {show(max(gaps))}" if gaps else "--"])
            lines += [f"Each bank at {corner}:", ""]
            lines += table(["Bank", "Least bit", "Margin", "Bits without a top cell", "Bits under 10 ps", "Gap"],
                           summary)
            lines.append("")
        args.rst.write_text("\n".join(lines))
        print(f"budget trace: tables written to {args.rst}")


if __name__ == "__main__":
    main()
