#!/usr/bin/env python3
"""Netlist copy without some output ports of its top module."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_ports.py NETLIST TOP PORT[,PORT..] OUT")
    source, top, names, target = sys.argv[1:]
    ports = names.split(",")
    text = open(source).read()

    # Find the header of the top module
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module {top} in {source}")
    kept = [name.strip() for name in header.group(1).split(",") if name.strip() not in ports]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Turn each dropped output into an inner wire
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports.py: {top} declares no output {port}")

    text = text[:header.start()] + f"module {top}({', '.join(kept)});" + body + text[body_end:]
    open(target, "w").write(text)
    print(f"drop_ports.py: {target} written without {', '.join(ports)}")


if __name__ == "__main__":
    main()
