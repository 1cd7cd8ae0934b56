#!/usr/bin/env python3
"""The top on the partitions' views against flat timing, per partition bus."""

import argparse
import csv
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
INSTANCES = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_queue")
CHECKS = (("SS", "setup_ps"), ("FF", "hold_ps"), ("FF", "setup_ps"), ("SS", "hold_ps"))

# Slack to keep on the views, from the integration notes: the groups where one register
# drives two bank pins that meet at one gate, and every other group
WIDE_GROUPS = ("sequence", "look_ahead", "registered", "bank_write")
WIDE_MARGINS = {("SS", "setup_ps"): 30.0, ("FF", "hold_ps"): 25.0, ("FF", "setup_ps"): 15.0, ("SS", "hold_ps"): 45.0}
OTHER_MARGIN = 10.0


def fail(message):
    print(f"views compare: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} holds no pin")
    return {(row["instance"], row["port"]): row for row in rows}


def number(text):
    return None if text == "none" else float(text)


def show(value):
    return "--" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path, help="folder of make views-timing")
    parser.add_argument("--ports", required=True, type=Path, help="folder of make port-timing (flat sessions)")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lines = [".. views compare begin", "",
             "Written by ``make views-timing`` (``scripts/views_compare.py``). Worst slack in ps of each",
             "partition bus, on the views and flat, and the largest difference of one bit (views minus flat).",
             ""]
    outside = []
    optimistic = []
    for mode in MODES:
        sessions = {corner: (read(args.views / f"top_{mode}_{corner}.tsv"),
                             read(args.ports / f"flat_{mode}_{corner}.tsv")) for corner in CORNERS}
        groups = {}
        for (instance, port), row in sessions["SS"][0].items():
            groups.setdefault((instance, row["group"]), []).append(port)
        rows = []
        for (instance, group), ports in sorted(groups.items(), key=lambda item: (INSTANCES.index(item[0][0]), item[0][1])):
            cells = [f"``{instance}``", f"``{group}``"]
            for corner, check in (("SS", "setup_ps"), ("FF", "hold_ps")):
                views, flat = sessions[corner]
                worst_views, worst_flat, largest, smallest = None, None, None, None
                for port in ports:
                    if (instance, port) not in flat:
                        fail(f"{instance}/{port} is in the views run but not in flat timing")
                    on_views = number(views[instance, port][check])
                    real = number(flat[instance, port][check])
                    if on_views is not None:
                        worst_views = on_views if worst_views is None else min(worst_views, on_views)
                    if real is not None:
                        worst_flat = real if worst_flat is None else min(worst_flat, real)
                    if on_views is None or real is None:
                        continue
                    difference = on_views - real
                    largest = difference if largest is None else max(largest, difference)
                    smallest = difference if smallest is None else min(smallest, difference)
                    if abs(difference) > args.tolerance:
                        outside.append((mode, corner, check[:-3], instance, port, on_views, real))
                cells += [show(worst_views), show(worst_flat),
                          "--" if largest is None else f"{show(smallest)} to {show(largest)}"]
            rows.append(cells)

        # Views that read more slack than flat timing by more than the margin
        for (instance, port), row in sessions["SS"][0].items():
            for corner, check in CHECKS:
                views, flat = sessions[corner]
                on_views = number(views[instance, port][check])
                real = number(flat[instance, port][check])
                if on_views is None or real is None:
                    continue
                margin = WIDE_MARGINS[corner, check] if row["group"] in WIDE_GROUPS else OTHER_MARGIN
                if on_views - real > margin:
                    optimistic.append((mode, corner, check[:-3], instance, port, on_views, real, margin))
        header = ["Instance", "Bus", "Setup at SS, views", "Flat", "Difference", "Hold at FF, views", "Flat",
                  "Difference"]
        lines += [f"``{mode}`` mode:", "", ".. list-table::", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}" for cell in row[1:]]
        lines.append("")
    lines.append(f"{len(outside)} bits differ by more than {args.tolerance:.0f} ps, and {len(optimistic)} read "
                 "more slack on the views than flat timing by more than the margin of the integration notes.")
    lines += ["", ".. views compare end"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    for mode, corner, check, instance, port, on_views, real in outside[:20]:
        print(f"views compare: {mode} {corner} {check} {instance}/{port}: views {on_views:+.1f}, flat {real:+.1f}")
    print(f"views compare: {len(outside)} bits differ by more than {args.tolerance:.0f} ps; table in {args.out}")
    for mode, corner, check, instance, port, on_views, real, margin in optimistic:
        print(f"views compare: {mode} {check} at {corner}, {instance}/{port}: views {on_views:+.1f}, "
              f"flat {real:+.1f}, over the margin of {margin:.0f} ps")
    print(f"views compare: {len(optimistic)} bits read more slack on the views than the margin allows")
    if optimistic:
        sys.exit(1)


if __name__ == "__main__":
    main()
