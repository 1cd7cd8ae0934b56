#!/usr/bin/env python3
"""Cells per level from the synthesized netlists."""

import argparse
import collections
import re
import sys
from pathlib import Path

LEVELS = ("ild_lane_bank", "ild_queue", "ild_top")
COPIES = {"ild_lane_bank": 4, "ild_queue": 1, "ild_top": 1}
TARGET = 120000
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def kind_of(cell):
    if re.match(r"(S?DFF|ASYNC_DFF|SDF|DHL|DLL)", cell):
        return "flops"
    if re.match(r"(BUF|HB)", cell):
        return "buffers"
    if cell.startswith("TIE"):
        return "ties"
    return "logic"


def count(netlist):
    """Counts of one netlist: kinds, threshold flavours, and macros or blocks."""
    kinds, flavours, others = collections.Counter(), collections.Counter(), collections.Counter()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\].]+)\s*\(", netlist.read_text(), re.M):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
        if not flavour:
            others[cell] += 1
            continue
        kinds[kind_of(cell)] += 1
        flavours[flavour.group(1)] += 1
    return kinds, flavours, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", default=[], metavar="PASSES:FOLDER",
                        help="prefixes per pass and the build folder that holds LEVEL/synth/LEVEL.v")
    parser.add_argument("--out", help="reStructuredText report")
    arguments = parser.parse_args()
    runs = [entry.split(":", 1) for entry in arguments.run] or [["4", "build"]]

    rows, totals = [], {}
    for passes, folder in runs:
        placed = unique = 0
        for level in LEVELS:
            netlist = Path(folder) / level / "synth" / f"{level}.v"
            if not netlist.is_file():
                sys.exit(f"size_report.py: {netlist} is missing")
            print(f"size_report.py: counting {netlist}")
            kinds, flavours, others = count(netlist)
            cells = sum(kinds.values())
            slvt = 100.0 * flavours["SL"] / cells if cells else 0.0
            macros = ", ".join(f"{number} {name}" for name, number in sorted(others.items())) or "none"
            rows.append([passes, level, kinds["logic"], kinds["buffers"], kinds["flops"], kinds["ties"], cells, f"{slvt:.1f}", macros])
            placed += COPIES[level] * cells
            unique += cells
        totals[passes] = (placed, unique)

    nearest = min(totals, key=lambda passes: abs(totals[passes][0] - TARGET))
    lines = [
        "Synthesis size",
        "==============",
        "",
        "Cell counts of the synthesized netlists at the slow corner, before scan",
        "insertion, placement and repair. Macros and hardened blocks are not",
        "counted as cells. The placed total counts the lane bank four times.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Prefixes per pass",
        "     - Level",
        "     - Logic",
        "     - Buffers",
        "     - Flops",
        "     - Ties",
        "     - Cells",
        "     - SLVT (%)",
        "     - Macros and blocks",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    lines += [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Prefixes per pass",
        "     - Placed cells",
        "     - Unique cells",
        f"     - Distance from {TARGET:,}",
    ]
    for passes, (placed, unique) in totals.items():
        lines += [f"   * - {passes}", f"     - {placed:,}", f"     - {unique:,}", f"     - {placed - TARGET:+,}"]
    placed = [total for total, _ in totals.values()]
    spread = 100.0 * (max(placed) - min(placed)) / min(placed)
    figures = [f"{total:,} at {passes} ({total - TARGET:+,})" for passes, (total, _) in totals.items()]
    over = [passes for passes, (total, _) in totals.items() if total > TARGET]
    if len(over) == len(totals):
        verdict = f"Every placed total is over the estimate of {TARGET:,} cells: "
    else:
        verdict = f"Against the estimate of {TARGET:,} cells, the placed totals are "
    lines += ["", f"The placed total nearest {TARGET:,} cells is the one at {nearest} prefixes per pass,",
              f"{totals[nearest][0]:,} cells ({totals[nearest][0] - TARGET:+,}).",
              verdict + ", ".join(figures[:-1]) + f" and {figures[-1]} prefixes per pass.",
              f"The placed totals lie within {spread:.1f}% of each other.", ""]

    text = "\n".join(lines)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
        print(f"size_report.py: wrote {arguments.out}")
    else:
        print(text)


if __name__ == "__main__":
    main()
