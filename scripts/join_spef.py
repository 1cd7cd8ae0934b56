#!/usr/bin/env python3
"""Join shared partition port nets into the top's SPEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

HEADER_KEYS = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
               "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
OTHER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION")


class JoinError(Exception):
    pass


def fail(message):
    raise JoinError(message)


def port_widths(netlist, module):
    text = Path(netlist).read_text()
    match = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        fail(f"{netlist}: no module {module}")
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;",
                                   match.group(1), re.M):
        high = int(declaration.group(2)) if declaration.group(2) else None
        low = int(declaration.group(3)) if declaration.group(3) else None
        ports[declaration.group(4)] = (high, low)
    if not ports:
        fail(f"{netlist}: module {module} declares no ports")
    return ports


def connection_items(text, where):
    text = text.strip()
    if text == "":
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"{where}: unclosed concatenation")
        text = text[1:-1]
    items = []
    for item in text.split(","):
        item = item.strip()
        if re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+", item) is None:
            fail(f"{where}: cannot read the connection item '{item}'")
        items.append(item)
    return items


def partition_pins(top_netlist, module, widths):
    """The port bits of each partition instance that each top net reaches."""
    text = Path(top_netlist).read_text()
    groups = {}
    pattern = re.compile(r"^\s*" + re.escape(module) + r"\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for instance_match in pattern.finditer(text):
        instance = instance_match.group(1).strip()
        body = instance_match.group(2)
        pins = defaultdict(list)
        position = 0
        connections = re.compile(r"\s*\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)\s*(,|$)")
        while position < len(body):
            connection = connections.match(body, position)
            if connection is None:
                fail(f"{top_netlist}: cannot read the connections of {instance} near "
                     f"'{body[position:position + 60].strip()}'")
            position = connection.end()
            port = connection.group(1)
            if port not in widths:
                fail(f"{top_netlist}: {instance} connects {port}, which {module} does not have")
            high, low = widths[port]
            items = connection_items(connection.group(2), f"{top_netlist}, {instance}.{port}")
            if not items:
                continue
            if high is None:
                if len(items) != 1:
                    fail(f"{top_netlist}: {instance}.{port} is one bit wide and gets {len(items)} items")
                bits = [port]
            else:
                step = -1 if high >= low else 1
                indices = list(range(high, low + step, step))
                if len(items) != len(indices):
                    fail(f"{top_netlist}: {instance}.{port} has {len(indices)} bits and gets {len(items)} items")
                bits = [f"{port}[{index}]" for index in indices]
            for bit, item in zip(bits, items):
                if "'" not in item:
                    pins[item.lstrip("\\")].append(bit)
        groups[instance] = dict(pins)
    if not groups:
        fail(f"{top_netlist}: no instance of {module}")
    return groups


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


class Spef:
    """Header, name map and entry offsets of a SPEF file, read line by line."""

    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().splitlines()
        self.header = {}
        self.names = {}
        self.entries = {}
        self.port_entry = {}
        self.ports = []
        section = None
        index = 0
        while index < len(self.lines):
            line = self.lines[index]
            fields = line.split()
            if not fields:
                index += 1
                continue
            if fields[0] in HEADER_KEYS:
                self.header[fields[0]] = " ".join(fields[1:])
            elif fields[0] in OTHER_KEYS:
                pass
            elif fields[0] == "*NAME_MAP":
                section = "names"
            elif fields[0] == "*PORTS":
                section = "ports"
            elif fields[0] == "*D_NET":
                section = None
                end = index
                while end < len(self.lines) and self.lines[end].strip() != "*END":
                    end += 1
                if end == len(self.lines):
                    fail(f"{path}:{index + 1}: entry {fields[1]} has no *END")
                name = self.name(fields[1])
                if name in self.entries:
                    fail(f"{path}:{index + 1}: a second entry for {name}")
                self.entries[name] = (index, end)
                for conn in self.lines[index:end]:
                    parts = conn.split()
                    if parts and parts[0] == "*P":
                        self.port_entry[self.name(parts[1])] = name
                index = end + 1
                continue
            elif section == "ports":
                if len(fields) < 2 or fields[1] not in ("I", "O", "B"):
                    fail(f"{path}:{index + 1}: cannot read the port line '{line}'")
                self.ports.append(self.name(fields[0]))
            elif section == "names":
                if len(fields) != 2 or not re.fullmatch(r"\*\d+", fields[0]):
                    fail(f"{path}:{index + 1}: cannot read the name map line '{line}'")
                self.names[fields[0]] = fields[1]
            else:
                fail(f"{path}:{index + 1}: cannot read '{line}'")
            index += 1
        for key in HEADER_KEYS:
            if key not in self.header:
                fail(f"{path}: no {key} line")
        if not self.entries:
            fail(f"{path}: no *D_NET entry")

    def name(self, token):
        """A token with its name map index spelled out, such as *12:3 to net:3."""
        match = re.fullmatch(r"(\*\d+)(.*)", token)
        if match is None:
            return token
        if match.group(1) not in self.names:
            fail(f"{self.path}: {match.group(1)} is not in the name map")
        return self.names[match.group(1)] + match.group(2)

    def entry(self, name):
        """Connections, capacitances and resistors of an entry."""
        start, end = self.entries[name]
        total = self.lines[start].split()
        if len(total) != 3:
            fail(f"{self.path}:{start + 1}: cannot read '{self.lines[start]}'")
        parsed = {"name": name, "token": total[1], "total": float(total[2]),
                  "conn": [], "cap": [], "res": []}
        section = None
        for number in range(start + 1, end):
            line = self.lines[number]
            fields = line.split()
            where = f"{self.path}:{number + 1}"
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
                continue
            if section == "*CONN" and fields[0] in ("*P", "*I"):
                parsed["conn"].append((fields[0], self.name(fields[1]), fields[2:]))
            elif section == "*CAP" and len(fields) == 3 and is_number(fields[2]):
                parsed["cap"].append((self.name(fields[1]), None, fields[2]))
            elif section == "*CAP" and len(fields) == 4 and is_number(fields[3]):
                parsed["cap"].append((self.name(fields[1]), self.name(fields[2]), fields[3]))
            elif section == "*RES" and len(fields) == 4 and is_number(fields[3]):
                parsed["res"].append((self.name(fields[1]), self.name(fields[2]), fields[3]))
            else:
                fail(f"{where}: cannot read '{line}' in the entry for {name}")
        return parsed


def check_headers(top, bank):
    for key in HEADER_KEYS:
        if top.header[key] != bank.header[key]:
            fail(f"{bank.path}: {key} is '{bank.header[key]}', the top's is '{top.header[key]}'")
    if top.header["*DIVIDER"] != "/" or top.header["*DELIMITER"] != ":":
        fail(f"{top.path}: divider and delimiter must be / and :")
    scales = {"1 PF": 1.0, "1 FF": 1e-3}
    if top.header["*C_UNIT"] not in scales:
        fail(f"{top.path}: cannot use the capacitance unit '{top.header['*C_UNIT']}'")
    return scales[top.header["*C_UNIT"]]


def join(top, bank, net, members):
    """One entry of the top net holding each partition's own wire to each of its pins."""
    top_entry = top.entry(net)
    top_pins = {name for kind, name, _ in top_entry["conn"] if kind == "*I"}
    nodes = [node for line in top_entry["cap"] + top_entry["res"] for node in line[:2] if node]
    node_ids = [int(node[len(net) + 1:]) for node in nodes if re.fullmatch(re.escape(net) + r":\d+", node)]
    next_id = max(node_ids, default=0) + 1
    joined = dict(top_entry, total=top_entry["total"])
    joined["conn"] = list(top_entry["conn"])
    joined["cap"] = list(top_entry["cap"])
    joined["res"] = list(top_entry["res"])
    for instance, bit in members:
        if f"{instance}:{bit}" not in top_pins:
            fail(f"{top.path}: the entry for {net} does not reach {instance}:{bit}")
        if bit not in bank.port_entry:
            fail(f"{bank.path}: no entry has the port {bit}")
        port_net = bank.port_entry[bit]
        part = bank.entry(port_net)
        renamed = {}

        def rename(node):
            if node is None:
                return None
            if node == bit:
                return f"{instance}:{bit}"
            if node in renamed:
                return renamed[node]
            if re.fullmatch(re.escape(port_net) + r":\d+", node):
                nonlocal next_id
                renamed[node] = f"{net}:{next_id}"
                next_id += 1
                return renamed[node]
            return f"{instance}/{node}"

        for kind, name, rest in part["conn"]:
            if kind == "*P":
                if name != bit:
                    fail(f"{bank.path}: the entry for {port_net} also has the port {name}")
                continue
            joined["conn"].append((kind, f"{instance}/{name}", rest))
        for first, second, value in part["cap"]:
            joined["cap"].append((rename(first), rename(second), value))
        for first, second, value in part["res"]:
            joined["res"].append((rename(first), rename(second), value))
        joined["total"] += part["total"]
    return joined


def entry_lines(entry):
    lines = [f"*D_NET {entry['token']} {entry['total']:.9g}", "*CONN"]
    lines += [" ".join([kind, name] + rest) for kind, name, rest in entry["conn"]]
    lines.append("*CAP")
    for number, (first, second, value) in enumerate(entry["cap"], 1):
        nodes = first if second is None else f"{first} {second}"
        lines.append(f"{number} {nodes} {value}")
    lines.append("*RES")
    for number, (first, second, value) in enumerate(entry["res"], 1):
        lines.append(f"{number} {first} {second} {value}")
    lines.append("*END")
    return lines


def write_copy(spef, path, replace, drop):
    """The file with some entries replaced by new lines and some left out."""
    starts = {}
    for name, lines in replace.items():
        starts[spef.entries[name][0]] = (spef.entries[name][1], lines)
    for name in drop:
        starts[spef.entries[name][0]] = (spef.entries[name][1], [])
    with open(path, "w") as out:
        index = 0
        while index < len(spef.lines):
            if index in starts:
                end, lines = starts[index]
                for line in lines:
                    out.write(line + "\n")
                index = end + 1
                continue
            out.write(spef.lines[index] + "\n")
            index += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--module", required=True, help="partition module whose instances are joined")
    parser.add_argument("--netlist", required=True, help="the partition's netlist, for its port widths")
    parser.add_argument("--spef", required=True, help="the partition's SPEF")
    parser.add_argument("--out", required=True,
                        help="folder for the top's copy, one copy per instance and the table joined.tsv")
    args = parser.parse_args()

    try:
        # Find the shared nets in the top's netlist
        print(f"join_spef: reading {args.top_netlist}", flush=True)
        widths = port_widths(args.netlist, args.module)
        groups = partition_pins(args.top_netlist, args.module, widths)
        shared = {net for pins in groups.values() for net, bits in pins.items() if len(bits) > 1}
        for net in sorted(shared):
            reached = [f"{instance}:{bit}" for instance in sorted(groups) for bit in groups[instance].get(net, [])]
            print(f"join_spef: {net} reaches {' '.join(reached)}")

        # Read both files
        print(f"join_spef: reading {args.top_spef} and {args.spef}", flush=True)
        top = Spef(args.top_spef)
        bank = Spef(args.spef)
        to_pf = check_headers(top, bank)
        missing = sorted(set(bank.ports) - set(bank.port_entry))
        if missing:
            fail(f"{args.spef}: {len(missing)} ports have no entry ({' '.join(missing[:5])})")

        # Join each shared net's partition entries into its top entry. A shared net
        # takes the wire of every partition pin that it reaches, those of other
        # instances too, so that no part of it is read from a partition's copy.
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        replaced = {}
        rows = []
        drops = defaultdict(set)
        for net in sorted(shared):
            members = [(instance, bit) for instance in sorted(groups) for bit in groups[instance].get(net, [])]
            instances = sorted({instance for instance, _ in members})
            if net not in top.entries:
                fail(f"{top.path}: no entry for {net}, which reaches "
                     f"{' '.join(f'{instance}:{bit}' for instance, bit in members)}")
            joined = join(top, bank, net, members)
            replaced[net] = entry_lines(joined)
            for instance, bit in members:
                drops[instance].add(bank.port_entry[bit])
            parts = [bank.entry(bank.port_entry[bit]) for _, bit in members]
            ports = [bit if len(instances) == 1 else f"{instance}:{bit}" for instance, bit in members]
            rows.append((" ".join(instances), net, " ".join(ports), top.entry(net)["total"] * to_pf,
                         " ".join(f"{part['total'] * to_pf:.6g}" for part in parts), joined["total"] * to_pf))

        # Write the top's copy and one partition copy per instance
        top_copy = out / "top.spef"
        write_copy(top, top_copy, replaced, [])
        print(f"join_spef: wrote {top_copy} with {len(replaced)} joined entries")
        for instance in sorted(groups):
            drop = sorted(drops[instance])
            copy = out / f"{instance}.spef"
            write_copy(bank, copy, {}, drop)
            print(f"join_spef: wrote {copy} without {len(drop)} entries")

        # List the joined nets last, so that the table stands only beside whole copies
        with open(out / "joined.tsv", "w") as table:
            table.write("instance\tnet\tports\ttop_pf\tpartition_pf\tjoined_pf\n")
            for instance, net, ports, top_total, parts, joined_total in rows:
                table.write(f"{instance}\t{net}\t{ports}\t{top_total:.6g}\t{parts}\t{joined_total:.9g}\n")
    except (JoinError, OSError, ValueError) as error:
        print(f"join_spef: ERROR {error}", file=sys.stderr)
        return 1

    print(f"join_spef: {len(rows)} nets joined")
    return 0


if __name__ == "__main__":
    sys.exit(main())
