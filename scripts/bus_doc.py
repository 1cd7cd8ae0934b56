#!/usr/bin/env python3
"""Bus tables into the bus table document"""

import argparse
import re
import sys
from pathlib import Path

TITLE = re.compile(r"^\.\. table:: (.+)$")


def fail(message):
    print(f"bus doc: {message}")
    sys.exit(1)


def tables_of(lines):
    # Find each table directive and the indented block after it
    tables = {}
    index = 0
    while index < len(lines):
        match = TITLE.match(lines[index])
        if not match:
            index += 1
            continue
        end = index + 1
        while end < len(lines) and (lines[end] == "" or lines[end].startswith("   ")):
            end += 1
        while lines[end - 1] == "":
            end -= 1
        tables[match.group(1)] = (index, end)
        index = end
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", type=Path, required=True, help="tables written by make bus-tracks")
    parser.add_argument("--doc", type=Path, required=True, help="document whose tables are replaced")
    args = parser.parse_args()

    # Read both files
    for path in (args.figures, args.doc):
        if not path.is_file():
            fail(f"{path} is missing")
    figure_lines = args.figures.read_text().splitlines()
    doc_lines = args.doc.read_text().splitlines()
    figures = tables_of(figure_lines)
    tables = tables_of(doc_lines)
    if not figures:
        fail(f"{args.figures} holds no table")

    # Every table on one side must be on the other
    missing = sorted(set(figures) ^ set(tables))
    if missing:
        fail(f"tables not in both files: {', '.join(missing)}")

    # Replace the document's tables from the last one up
    for title, (start, end) in sorted(tables.items(), key=lambda item: -item[1][0]):
        first, last = figures[title]
        doc_lines[start:end] = figure_lines[first:last]
        print(f"bus doc: replaced table '{title}'")
    args.doc.write_text("\n".join(doc_lines) + "\n")
    print(f"bus doc: {len(tables)} tables written into {args.doc}")


if __name__ == "__main__":
    main()
