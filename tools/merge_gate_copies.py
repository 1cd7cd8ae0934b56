#!/usr/bin/env python3
"""Netlist copy with the layout's clock gate copies joined to their originals.

Layout copies each clock gate to groups of at most 32 registers, as NAME_copyN
beside NAME. The equivalence checker pairs one gate latch of the reference with
one of the netlist, so each copy is removed and its registers are clocked by the
original, after the copy's clock, enable and test enable are traced through
buffers and inverter pairs to the same nets as the original's. A copy that does
not trace to its original's nets stops the script.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
GATE_INPUTS = ("CLK", "ENA", "SE")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gate_copies.py NETLIST OUT")
    source, target = sys.argv[1:]
    text = open(source).read()

    # Read every instance with its pins, and the driver of each net
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances[plain(name)] = (cell, pins, match.span())
        for pin in ("Y", "GCLK", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = plain(name)

    # Trace a net back through buffers and inverters, counting the inversions
    def root(net):
        inverted = False
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            cell, pins, _ = instances[drivers[net]]
            if cell.startswith(("BUF", "HB")):
                net = pins["A"]
            elif cell.startswith("INV"):
                net = pins["A"]
                inverted = not inverted
            else:
                break
        return net, inverted

    # Join each copy to its original
    removed = []
    renames = {}
    for name, (cell, pins, span) in instances.items():
        match = re.fullmatch(r"(.*)_copy\d+", name)
        if not match or not cell.startswith("ICG"):
            continue
        original = match.group(1)
        if original not in instances or not instances[original][0].startswith("ICG"):
            sys.exit(f"merge_gate_copies.py: {name} has no clock gate {original}")
        original_pins = instances[original][1]
        for pin in GATE_INPUTS:
            if root(pins[pin]) != root(original_pins[pin]):
                sys.exit(f"merge_gate_copies.py: pin {pin} of {name} reaches {root(pins[pin])}, "
                         f"that of {original} {root(original_pins[pin])}")
        renames[pins["GCLK"]] = original_pins["GCLK"]
        removed.append(span)

    # Remove the copies, then clock their registers from the originals
    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]
    for old, new in renames.items():
        text = re.sub(rf"\(\s*{re.escape(old)}\s*\)", f"({new})", text)
        text = re.sub(rf"^\s*wire\s+{re.escape(old)}\s*;\n", "", text, flags=re.M)
    open(target, "w").write(text)
    print(f"merge_gate_copies.py: {target} written with {len(removed)} clock gate copies joined to their originals")


if __name__ == "__main__":
    main()
