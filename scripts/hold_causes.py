#!/usr/bin/env python3
"""Hold buffers by cause, from the report of flow/hold_causes.tcl"""

import argparse
import re
import statistics
import sys
from pathlib import Path

CAUSES = ["scan", "input", "partition", "output", "register"]
CAUSE_NAMES = {
    "scan": "scan shift path",
    "input": "input port",
    "partition": "partition pin",
    "output": "output port",
    "register": "register to register",
}
ENDPOINT_FIELDS = [
    "start", "end", "launch", "launch_leaf", "launch_kind", "capture", "capture_leaf", "capture_kind",
    "crpr", "uncertainty", "hold_time", "own_delay", "buffer_delay", "buffers", "slack",
]
NUMBERS = {"launch", "capture", "crpr", "uncertainty", "hold_time", "own_delay", "buffer_delay", "slack"}
EARLY_DERATE = 0.95
LATE_DERATE = 1.05


class ReportError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


def read_report(path, sections):
    """Read every line of a report into its section, and fail on any other line"""
    if not path.is_file():
        raise ReportError(f"{path}: the report is missing")
    data = {"buffers": [], "endpoints": [], "fetch_hold": {}, "fetch_setup": {}, "fetch_delay": {}}
    seen = set()
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number_}"
        fields = line.split("\t")
        if re.fullmatch(r"level \S+", line):
            data["level"] = line.split()[1]
            seen.add("level")
        elif re.fullmatch(r"buffers total \d+", line):
            data["total"] = int(line.split()[2])
            seen.add("total")
        elif re.fullmatch(r"margin [0-9.]+", line):
            data["margin"] = float(line.split()[1])
            seen.add("margin")
        elif line == "end":
            seen.add("end")
        elif fields[0] == "buffer" and len(fields) == 5:
            data["buffers"].append({"name": fields[1], "cause": fields[2], "detail": fields[3], "end": fields[4]})
        elif fields[0] == "endpoint" and len(fields) == 3 + len(ENDPOINT_FIELDS):
            record = {"cause": fields[1], "detail": fields[2]}
            for name, value in zip(ENDPOINT_FIELDS, fields[3:]):
                if name in NUMBERS:
                    value = number(value, where)
                elif name == "buffers":
                    if not value.isdigit():
                        raise ReportError(f"{where}: '{value}' is not a buffer count")
                    value = int(value)
                record[name] = value
            data["endpoints"].append(record)
        elif fields[0] == "fetch_hold" and len(fields) == 5:
            if fields[2] == "none":
                raise ReportError(f"{where}: fetch input {fields[1]} has no timed hold path")
            data["fetch_hold"][fields[1]] = (number(fields[2], where), int(fields[3]), fields[4])
        elif fields[0] == "fetch_setup" and len(fields) == 3:
            if fields[2] == "none":
                raise ReportError(f"{where}: fetch input {fields[1]} has no timed setup path")
            data["fetch_setup"][fields[1]] = number(fields[2], where)
        elif fields[0] == "fetch_delay" and len(fields) == 4:
            data["fetch_delay"][fields[1]] = (fields[2], number(fields[3], where))
        else:
            raise ReportError(f"{where}: unparsed line '{line}'")
    for section in sections + ["level", "end"]:
        if section not in seen:
            raise ReportError(f"{path}: the report has no '{section}' section")
    return data


def mean(values):
    return statistics.fmean(values) if values else 0.0


def summarize(data):
    """Rows by cause and detail, with the need of each cause's endpoints"""
    buffers = data["buffers"]
    untimed = [buffer["name"] for buffer in buffers if buffer["cause"] == "none"]
    if untimed:
        raise ReportError(f"{len(untimed)} hold buffers lie on no timed hold path, the first {untimed[0]}")
    unknown = sorted({buffer["cause"] for buffer in buffers} - set(CAUSES))
    if unknown:
        raise ReportError(f"unknown causes {', '.join(unknown)}")
    if len(buffers) != data["total"]:
        raise ReportError(f"the report lists {len(buffers)} buffers, and its total is {data['total']}")
    margin = data["margin"]

    rows = []
    for cause in CAUSES:
        for detail in [None] + sorted({b["detail"] for b in buffers if b["cause"] == cause}):
            chosen = [b for b in buffers if b["cause"] == cause and (detail is None or b["detail"] == detail)]
            if not chosen:
                continue
            ends = [e for e in data["endpoints"] if e["cause"] == cause and (detail is None or e["detail"] == detail)]
            ends_of_buffers = {(b["detail"], b["end"]) for b in chosen}
            if len(ends) != len(ends_of_buffers) or {(e["detail"], e["end"]) for e in ends} != ends_of_buffers:
                raise ReportError(f"cause {cause} {detail or ''}: {len(ends)} endpoint lines for "
                                  f"{len(ends_of_buffers)} endpoints of its buffers")
            rows.append(cause_row(cause, detail, chosen, ends, margin))

    # Every level of the split must add up to the total
    top_rows = [row for row in rows if row["detail"] is None]
    if sum(row["buffers"] for row in top_rows) != data["total"]:
        raise ReportError(f"the causes add up to {sum(row['buffers'] for row in top_rows)} buffers, "
                          f"and the total is {data['total']}")
    for top in top_rows:
        details = [row for row in rows if row["cause"] == top["cause"] and row["detail"] is not None]
        if sum(row["buffers"] for row in details) != top["buffers"]:
            raise ReportError(f"the rows of cause {top['cause']} add up to "
                              f"{sum(row['buffers'] for row in details)} buffers, not {top['buffers']}")
    return rows


def cause_row(cause, detail, buffers, ends, margin):
    """Means and worst values of one cause's endpoints"""
    for end in ends:
        end["need"] = (end["capture"] - end["launch"] + end["uncertainty"] + end["crpr"] + end["hold_time"]
                       + margin - end["own_delay"])
        end["launch_derate"] = end["launch"] * (1 - EARLY_DERATE) / EARLY_DERATE
        end["capture_derate"] = end["capture"] * (LATE_DERATE - 1) / LATE_DERATE
        balance = end["buffer_delay"] - end["need"] + margin - end["slack"]
        if abs(balance) > 0.05:
            raise ReportError(f"endpoint {end['end']}: the parts of its need miss its slack by {balance:.2f} ps")
    crossing = [e for e in ends if e["launch_kind"] not in ("port", "partition")
                and e["capture_kind"] not in ("port", "partition") and e["launch_leaf"] != e["capture_leaf"]]
    kinds = {}
    for end in ends:
        for side in ("launch", "capture"):
            key = f"{side} {end[side + '_kind']}"
            kinds[key] = kinds.get(key, 0) + 1
    return {
        "cause": cause,
        "detail": detail,
        "buffers": len(buffers),
        "endpoints": len(ends),
        "need_mean": mean([e["need"] for e in ends]),
        "need_worst": max(e["need"] for e in ends),
        "launch_mean": mean([e["launch"] for e in ends]),
        "launch_worst": min(e["launch"] for e in ends),
        "launch_derate": mean([e["launch_derate"] for e in ends]),
        "capture_mean": mean([e["capture"] for e in ends]),
        "capture_worst": max(e["capture"] for e in ends),
        "capture_derate": mean([e["capture_derate"] for e in ends]),
        "crpr": mean([e["crpr"] for e in ends]),
        "uncertainty": mean([e["uncertainty"] for e in ends]),
        "hold_time": mean([e["hold_time"] for e in ends]),
        "margin": margin,
        "own_delay": mean([e["own_delay"] for e in ends]),
        "buffer_delay": mean([e["buffer_delay"] for e in ends]),
        "slack_worst": min(e["slack"] for e in ends),
        "crossing": len(crossing),
        "crossing_skew": mean([e["capture"] - e["launch"] for e in crossing]),
        "kinds": kinds,
    }


COLUMNS = [
    ("buffers", "Buffers", "d"), ("endpoints", "Endpoints", "d"), ("need_mean", "Need", ".1f"),
    ("need_worst", "Need max", ".1f"), ("launch_mean", "Launch", ".1f"), ("launch_worst", "Launch min", ".1f"),
    ("launch_derate", "Launch derate", ".1f"), ("capture_mean", "Capture", ".1f"),
    ("capture_worst", "Capture max", ".1f"), ("capture_derate", "Capture derate", ".1f"), ("crpr", "CRPR", ".1f"),
    ("uncertainty", "Uncertainty", ".1f"), ("hold_time", "Hold time", ".1f"), ("margin", "Margin", ".1f"),
    ("own_delay", "Path delay", ".1f"), ("buffer_delay", "Buffer delay", ".1f"), ("slack_worst", "Slack min", ".1f"),
    ("crossing", "Crossing", "d"), ("crossing_skew", "Crossing skew", ".1f"),
]


def row_label(row):
    return CAUSE_NAMES[row["cause"]] if row["detail"] is None else f"  {row['detail']}"


def write_tables(rows, data, out):
    level = data["level"]
    tsv = ["\t".join(["level", "cause", "detail"] + [column[0] for column in COLUMNS])]
    for row in rows:
        tsv.append("\t".join([level, row["cause"], row["detail"] or "-"]
                             + [format(row[key], spec) for key, _, spec in COLUMNS]))
    Path(f"{out}.tsv").write_text("\n".join(tsv) + "\n")

    width = max(len(row_label(row)) for row in rows) + 2
    lines = [f"Hold buffers of {level} by cause, hold at FF (ps)"]
    lines.append("Cause".ljust(width) + " ".join(f"{title:>10}" for _, title, _ in COLUMNS[:4]))
    for row in rows:
        lines.append(row_label(row).ljust(width) + " ".join(f"{row[key]:>10{spec}}" for key, _, spec in COLUMNS[:4]))
    lines.append("Total".ljust(width) + f"{data['total']:>10d}")
    lines.append("")
    lines.append(f"Need of each cause's endpoints at FF (ps, means unless marked)")
    lines.append("Cause".ljust(width) + " ".join(f"{title:>14}" for _, title, _ in COLUMNS[4:]))
    for row in rows:
        if row["detail"] is None:
            lines.append(row_label(row).ljust(width)
                         + " ".join(f"{row[key]:>14{spec}}" for key, _, spec in COLUMNS[4:]))
    lines.append("")
    lines.append("Clock pin drivers of each cause's worst paths (endpoints)")
    for row in rows:
        if row["detail"] is None:
            kinds = ", ".join(f"{key} {count}" for key, count in sorted(row["kinds"].items()))
            lines.append(f"{row_label(row)}: {kinds}")
    text = "\n".join(lines) + "\n"
    Path(f"{out}.txt").write_text(text)
    return text


def write_cause_table(rows, data, path):
    """The causes alone, as the cell breakdown reads them"""
    lines = [f"{'Cause':<34} {'Buffers':>8} {'Endpoints':>10}"]
    for row in rows:
        if row["detail"] is None:
            lines.append(f"{CAUSE_NAMES[row['cause']]:<34} {row['buffers']:>8d} {row['endpoints']:>10d}")
    lines.append(f"{'Total':<34} {data['total']:>8d}")
    path.write_text("\n".join(lines) + "\n")


def fetch_table(data, setup, out, reference):
    """Setup at SS, hold at FF and hold buffers of each fetch input bit"""
    if set(setup["fetch_setup"]) != set(data["fetch_hold"]) or set(setup["fetch_delay"]) != set(data["fetch_hold"]):
        raise ReportError("the fetch inputs of the setup report differ from those of the hold report")
    if not data["fetch_hold"]:
        raise ReportError("the report has no fetch input")
    lines = ["port\tsetup_ss\thold_ff\thold_buffers\tdelay_cell\tdelay_ss\tholds_delay_cell\thold_endpoint"]
    holds = 0
    buffered = 0
    buffered_holding = 0
    for port in sorted(data["fetch_hold"], key=port_order):
        hold, buffers, end = data["fetch_hold"][port]
        cell, delay = setup["fetch_delay"][port]
        slack = setup["fetch_setup"][port]
        fits = slack >= delay
        holds += fits
        buffered += buffers > 0
        buffered_holding += fits and buffers > 0
        lines.append(f"{port}\t{slack:.2f}\t{hold:.2f}\t{buffers}\t{cell}\t{delay:.2f}\t{'yes' if fits else 'no'}\t{end}")
    Path(f"{out}.fetch.tsv").write_text("\n".join(lines) + "\n")
    delays = [delay for _, delay in setup["fetch_delay"].values()]
    count = len(data["fetch_hold"])
    cell = setup["fetch_delay"][next(iter(setup["fetch_delay"]))][0]
    slacks = list(setup["fetch_setup"].values())
    at_reference = sum(slack >= reference for slack in slacks)
    return (f"Fetch inputs: {count} bits, {buffered} with hold buffers on the worst hold path at FF, "
            f"{sum(data['fetch_hold'][port][1] for port in data['fetch_hold'])} buffers on those paths\n"
            f"Setup slack at SS: least {min(slacks):.1f} ps, mean {mean(slacks):.1f} ps\n"
            f"Delay cell {cell} at SS before each bit's hold endpoint, on the endpoint's own load: "
            f"mean {mean(delays):.1f} ps, {min(delays):.1f} to {max(delays):.1f} ps\n"
            f"Setup slack at SS holds that delay cell at {holds} of {count} bits "
            f"({buffered_holding} of the {buffered} with hold buffers), "
            f"and {reference:.0f} ps at {at_reference} of {count}\n")


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--setup-report", type=Path)
    parser.add_argument("--out", required=True, help="path and stem of the tables")
    parser.add_argument("--cause-table", type=Path,
                        help="also write the buffers and endpoints of each cause alone, with the total, here")
    parser.add_argument("--delay-reference", type=float, default=69.0,
                        help="a second delay in ps against which each fetch bit's setup slack is counted")
    args = parser.parse_args()
    try:
        print(f"hold causes: reading {args.report}")
        data = read_report(args.report, ["total", "margin"])
        rows = summarize(data)
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        text = write_tables(rows, data, args.out)
        if args.cause_table:
            write_cause_table(rows, data, args.cause_table)
        if args.setup_report:
            print(f"hold causes: reading {args.setup_report}")
            setup = read_report(args.setup_report, [])
            text += "\n" + fetch_table(data, setup, args.out, args.delay_reference)
            Path(f"{args.out}.txt").write_text(text)
    except ReportError as error:
        print(f"hold causes: FAIL, {error}")
        return 1
    print(text, end="")
    print(f"hold causes: {data['level']} passed, tables in {args.out}.txt and {args.out}.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
