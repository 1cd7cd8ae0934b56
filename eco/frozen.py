#!/usr/bin/env python3
"""Write or check the frozen table of the ECO'd top's sign-off configuration.

The table's exceptions are the new sinks of the clock tree and every start cell
that the join removed, grouped by the cone that it belonged to. With --check the
configuration must already hold exactly this table.
"""

import argparse
import json
import sys

BEGIN = "# Frozen table, written by make eco-frozen from the join's list of changes\n"
END = "# End of the frozen table\n"

SINKS = ["u_core_regs.g_perrs*", "u_core_regs.perr_event*", "clkbuf_eco_*"]


def table(summary, start):
    def names(cells):
        return "".join(f'  "{cell.replace(chr(92), "")}",\n' for cell in cells)

    core = summary["removed_core"]
    apb = summary["removed_apb"]
    if sorted(core + apb) != sorted(summary["removed"]):
        sys.exit("frozen: the removed cells are not all in a group")
    return (BEGIN
            + "[frozen]\n"
            + f'start = "{start}"\n'
            + 'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
            + "except = [\n"
            + "  # New sinks of the clock tree: the counters' registers, their gates and leaf buffers,\n"
            + "  # and the two event registers\n"
            + "".join(f'  "{name}",\n' for name in SINKS)
            + f"  # Core read select into read_data, superseded by the patched one ({len(core)} cells)\n"
            + names(core)
            + f"  # APB decode behind request, apb_pready, apb_pslverr and apb_prdata, superseded ({len(apb)} cells)\n"
            + names(apb)
            + "]\n"
            + 'reason = "the counters\' registers, gates and leaf buffers are new sinks of the clock tree, '
            + "and the removed cells are exactly the start cones that the patched read select and APB "
            + 'decode supersede, each listed by the ECO stage\'s join"\n'
            + END)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="summary of the join")
    parser.add_argument("--config", required=True, help="sign-off configuration of the ECO'd top")
    parser.add_argument("--start", required=True, help="start layout as the configuration names it")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    args = parser.parse_args()

    with open(args.summary) as handle:
        summary = json.load(handle)
    with open(args.config) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"frozen: {args.config} has no frozen table between the markers")
    head, rest = text.split(BEGIN)
    old, tail = rest.split(END)
    new = table(summary, args.start)
    if args.check:
        if BEGIN + old + END != new:
            sys.exit(f"frozen: the frozen table of {args.config} differs from the join's list; run make eco-frozen")
        print(f"frozen: the table of {args.config} lists the join's {len(summary['removed'])} removed cells")
        return
    with open(args.config, "w") as handle:
        handle.write(head + new + tail)
    print(f"frozen: {args.config} written with {len(summary['removed'])} removed cells")


if __name__ == "__main__":
    main()
