#!/usr/bin/env python3
"""Join the new logic of the patched synthesis to the routed start netlist.

Reads flat dumps (eco/dump_netlist.tcl) of the start layout and of the patched
netlist, takes the fan-in cones of the new registers and of the changed
endpoints from the patched netlist, finds the start cones that they supersede,
and writes the change list that the ECO stage applies, with the removed cells
for the sign-off's frozen table.
"""

import argparse
import collections
import fnmatch
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^BUF")
DELAY = re.compile(r"^HB")
CLOCK_PORTS = {"clk", "pclk"}


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.port_xy = {}
        self.pin_xy = {}
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.net_type = {}
        self.routed = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "B":
                    _, name, direction, net, x, y = fields
                    self.ports[name] = (direction, net)
                    self.port_xy[name] = (int(x), int(y))
                    if net == "-":
                        continue
                    if direction == "INPUT":
                        self.drivers[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
                elif kind == "I":
                    _, name, master, mtype, x, y, status, width, height = fields
                    self.cells[name] = {"master": master, "type": mtype, "x": int(x), "y": int(y), "status": status,
                                        "width": int(width), "height": int(height)}
                elif kind == "C":
                    self.core = tuple(int(value) for value in fields[1:])
                elif kind == "P":
                    _, inst, pin, direction, net, x, y = fields
                    self.pins[inst][pin] = (direction, net)
                    self.pin_xy[(inst, pin)] = (int(x), int(y))
                    if net == "-":
                        continue
                    if direction == "OUTPUT":
                        self.drivers[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif kind == "N":
                    _, name, sigtype, routed = fields
                    self.net_type[name] = sigtype
                    self.routed[name] = routed == "1"
                else:
                    sys.exit(f"join: {path}:{number}: unread line")

    def master(self, inst):
        return self.cells[inst]["master"]

    def is_sequential(self, inst):
        return bool(SEQUENTIAL.match(self.master(inst)))

    def is_block(self, inst):
        return self.cells[inst]["type"] == "BLOCK"

    def is_logic(self, inst):
        return self.cells[inst]["type"] in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW") and not self.is_sequential(inst)

    def inputs(self, inst):
        return [(pin, net) for pin, (direction, net) in self.pins[inst].items() if direction != "OUTPUT"]

    def outputs(self, inst):
        return [(pin, net) for pin, (direction, net) in self.pins[inst].items() if direction == "OUTPUT"]


def patterns_match(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="dump of the routed start layout")
    parser.add_argument("--patched", required=True, help="dump of the patched netlist")
    parser.add_argument("--registers", action="append", default=[],
                        help="registers whose data input cone changes (patterns)")
    parser.add_argument("--outputs", action="append", default=[],
                        help="output ports whose cone changes (patterns)")
    parser.add_argument("--chains", required=True, help="chain report of the start layout")
    parser.add_argument("--chain-report", required=True, help="chain report of the ECO'd layout")
    parser.add_argument("--changes", required=True, help="change list for the ECO stage")
    parser.add_argument("--summary", required=True, help="JSON summary")
    parser.add_argument("--density", type=float, default=0.7, help="most cell area a bin may hold")
    parser.add_argument("--depth-cost-um", type=float, default=30.0, help="wire that a buffer level counts as")
    args = parser.parse_args()

    start = Netlist(args.start)
    patched = Netlist(args.patched)
    print(f"join: start {len(start.cells)} cells, patched {len(patched.cells)} cells")

    # New registers and clock gates
    new_sequential = sorted(inst for inst in patched.cells
                            if patched.is_sequential(inst) and inst not in start.cells)
    for inst in patched.cells:
        if patched.is_block(inst) and inst not in start.cells:
            sys.exit(f"join: block {inst} is not in the start layout")
    print(f"join: {len(new_sequential)} new registers and clock gates")

    # Endpoints whose cones are taken from the patched netlist
    changed_registers = sorted(inst for inst in patched.cells if patched.is_sequential(inst)
                               and inst in start.cells and patterns_match(inst, args.registers))
    changed_outputs = sorted(port for port, (direction, _) in patched.ports.items()
                             if direction == "OUTPUT" and patterns_match(port, args.outputs))
    for pattern in args.registers + args.outputs:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed_registers + changed_outputs):
            sys.exit(f"join: pattern {pattern} matches no register or output")
    print(f"join: {len(changed_registers)} changed registers, {len(changed_outputs)} changed outputs")

    # Cone of each endpoint in the patched netlist, back to registers, blocks and ports
    new_logic = set()
    boundary = {}
    pending = []
    for inst in new_sequential:
        for pin, net in patched.inputs(inst):
            if pin == "CLK":
                continue
            pending.append(net)
    for inst in changed_registers:
        pending.append(patched.pins[inst]["D"][1])
    for port in changed_outputs:
        pending.append(patched.ports[port][1])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net == "-":
            continue
        seen.add(net)
        driver = patched.drivers.get(net)
        if driver is None:
            sys.exit(f"join: patched net {net} has no driver")
        inst, pin = driver
        if inst == "port":
            boundary[net] = ("port", pin)
        elif inst in new_sequential:
            continue
        elif patched.is_sequential(inst) or patched.is_block(inst):
            boundary[net] = (inst, pin)
        else:
            new_logic.add(inst)
            for _, input_net in patched.inputs(inst):
                pending.append(input_net)
    print(f"join: {len(new_logic)} new logic cells, {len(boundary)} signals from the start netlist")

    # Map each boundary signal to its driver in the start layout
    signals = {}
    for net, (inst, pin) in sorted(boundary.items()):
        if inst == "port":
            if pin not in start.ports:
                sys.exit(f"join: port {pin} is not in the start layout")
            root = start.ports[pin][1]
        else:
            if inst not in start.cells:
                sys.exit(f"join: driver {inst} of {net} is not in the start layout")
            if pin not in start.pins[inst]:
                sys.exit(f"join: {inst} has no pin {pin} in the start layout ({start.master(inst)})")
            root = start.pins[inst][pin][1]
        if root == "-":
            sys.exit(f"join: {inst}/{pin} drives nothing in the start layout")
        signals[net] = root

    # Endpoints in the start layout: data pins of the changed registers, and the pin
    # at the head of each changed output's buffer chain
    endpoints = []
    for inst in changed_registers:
        endpoints.append((inst, "D", patched.pins[inst]["D"][1]))
    for port in changed_outputs:
        net = start.ports[port][1]
        head = ("port", port)
        while True:
            driver = start.drivers.get(net)
            if driver is None or driver[0] == "port":
                break
            inst = driver[0]
            if not (BUFFER.match(start.master(inst)) or DELAY.match(start.master(inst))):
                break
            if len(start.loads[net]) != 1:
                break
            head = (inst, "A")
            net = start.pins[inst]["A"][1]
        endpoints.append((head[0], head[1], patched.ports[port][1]))

    # Start cones that the endpoints no longer read: every logic cell whose loads are
    # all rewired endpoints or cells of the same cone
    rewired = {(inst, pin) for inst, pin, _ in endpoints}
    old_nets = []
    for inst, pin, _ in endpoints:
        old_nets.append(start.ports[pin][1] if inst == "port" else start.pins[inst][pin][1])
    cone = set()
    pending = list(old_nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = start.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        inst = driver[0]
        if not start.is_logic(inst):
            continue
        cone.add(inst)
        for _, input_net in start.inputs(inst):
            pending.append(input_net)
    removed = set(cone)
    changed = True
    while changed:
        changed = False
        for inst in sorted(removed):
            for _, net in start.outputs(inst):
                for load in start.loads[net]:
                    if load in rewired:
                        continue
                    if load[0] != "port" and load[0] in removed:
                        continue
                    removed.discard(inst)
                    changed = True
                    break
                if inst not in removed:
                    break
    removed_nets = sorted({net for inst in removed for _, net in start.outputs(inst) if net != "-"})

    # Which superseded cone each removed cell belonged to
    def start_cone(nets):
        found = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = start.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] not in removed:
                continue
            found.add(driver[0])
            pending.extend(input_net for _, input_net in start.inputs(driver[0]))
        return found
    core_nets = [net for (inst, pin, _), net in zip(endpoints, old_nets) if inst.startswith("u_core_regs.")]
    removed_core = start_cone(core_nets)
    removed_apb = removed - removed_core
    print(f"join: {len(removed)} start cells superseded ({len(cone) - len(removed)} of their cone kept for other loads)")

    # Scan flops take the scan enable, which the patched netlist does not have
    scan_flops = [inst for inst in new_sequential if patched.master(inst).startswith("DFF")]
    for inst in scan_flops:
        if not re.match(r"^DFFHQN(x[123])_ASAP7_75t_([A-Z]+)$", patched.master(inst)):
            sys.exit(f"join: new register {inst} is a {patched.master(inst)}, which has no scan twin")
    signals["port:scan_en"] = start.ports["scan_en"][1]

    # Signals through buffers: each start net that carries the same value, away
    # from removed cells, ports and clock nets
    equivalents = {}
    depth = {}
    for net, root in signals.items():
        found = [root]
        depth[root] = 0
        pending = [root]
        while pending:
            current = pending.pop(0)
            for inst, pin in start.loads[current]:
                if inst == "port" or inst in removed:
                    continue
                if BUFFER.match(start.master(inst)):
                    output = start.outputs(inst)[0][1]
                    if output != "-" and start.net_type.get(output) == "SIGNAL" and output not in found:
                        found.append(output)
                        depth[output] = depth[current] + 1
                        pending.append(output)
        driver = start.drivers.get(root)
        if driver is not None and driver[0] == "port" and len(found) > 1:
            found = found[1:]
        equivalents[net] = found

    # Where each start net can be joined: its driver and load pins
    def net_points(net):
        points = []
        driver = start.drivers.get(net)
        for inst, pin in ([driver] if driver else []) + start.loads[net]:
            if inst == "port":
                points.append(start.port_xy[pin])
            elif (inst, pin) in start.pin_xy:
                points.append(start.pin_xy[(inst, pin)])
        return points
    # A tap deeper in a buffer tree arrives later, so each buffer level counts as
    # --depth-cost-um of wire
    signal_points = {net: [(point, candidate, depth[candidate] * args.depth_cost_um * 1000)
                           for candidate in equivalents[net] for point in net_points(candidate)]
                     for net in signals}

    # Ungated leaves of the core clock: nets of clock buffers whose loads include
    # register clock pins and whose tree reaches the clock port through buffers only
    def reaches_port(net, clock):
        for _ in range(64):
            driver = start.drivers.get(net)
            if driver is None:
                return False
            if driver[0] == "port":
                return driver[1] == clock
            inst = driver[0]
            if not re.match(r"^(BUF|CKINV|INV)", start.master(inst)):
                return False
            net = start.pins[inst]["A"][1]
        return False
    # Ungated leaves come in two kinds: those of registers, and those of clock gates,
    # which the tree builder made earlier by the delay of a gate and its own leaves.
    # A new register hangs on the first kind and a new gate on the second.
    leaves = {}
    gate_leaves = {}
    for net, loads in start.loads.items():
        driver = start.drivers.get(net)
        if driver is None or driver[0] == "port" or not BUFFER.match(start.master(driver[0])):
            continue
        if not reaches_port(net, "clk"):
            continue
        sinks = [(inst, pin) for inst, pin in loads if inst != "port" and pin == "CLK" and start.is_sequential(inst)]
        flops = [sink for sink in sinks if not start.master(sink[0]).startswith("ICG")]
        gates = [sink for sink in sinks if start.master(sink[0]).startswith("ICG")]
        for kind, group in ((leaves, flops), (gate_leaves, gates)):
            if group:
                xs = [start.pin_xy[sink][0] for sink in group]
                ys = [start.pin_xy[sink][1] for sink in group]
                kind[net] = (sum(xs) / len(xs), sum(ys) / len(ys), len(group))
    if not leaves or not gate_leaves:
        sys.exit("join: the start layout has no ungated leaf of registers or of clock gates on clk")
    print(f"join: {len(leaves)} ungated leaves of registers and {len(gate_leaves)} of clock gates on clk")

    # Connections of each new cell, in the start layout's terms
    new_cells = new_sequential + sorted(new_logic)
    endpoint_of = collections.defaultdict(list)
    for inst, pin, net in endpoints:
        endpoint_of[net].append((inst, pin))
    links = {}
    for inst in new_cells:
        entries = []
        for pin, (direction, net) in sorted(patched.pins[inst].items()):
            if net == "-":
                continue
            driver = patched.drivers.get(net)
            if pin == "CLK" and driver is not None and driver[0] == "port":
                if driver[1] != "clk":
                    sys.exit(f"join: {inst} is clocked by {driver[1]}, which the stage does not place")
                entries.append((pin, "clock", None))
            elif direction != "OUTPUT" and net in signals:
                entries.append((pin, "signal", net))
            else:
                entries.append((pin, "new", net))
        if inst in scan_flops:
            entries.append(("SE", "signal", "port:scan_en"))
        links[inst] = entries
    members = collections.defaultdict(list)
    for inst, entries in links.items():
        for pin, kind, net in entries:
            if kind == "new":
                members[net].append(inst)

    # Place the new cells where their connections pull them: each cell moves to the
    # mean of its neighbours, a signal counting at its nearest joining point
    def nearest(points, here):
        best = None
        for point, candidate, penalty in points:
            distance = abs(point[0] - here[0]) + abs(point[1] - here[1]) + penalty
            if best is None or distance < best[0]:
                best = (distance, point, candidate)
        return best
    anchors = [start.pin_xy[(inst, pin)] if inst != "port" else start.port_xy[pin] for inst, pin, _ in endpoints]
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    position = {inst: centre for inst in new_cells}
    # The counters: the new registers and gates with the logic that feeds them alone,
    # which the stage places apart from the read select
    def cone(pins):
        found = set()
        pending = [net for net in pins]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net == "-":
                continue
            seen.add(net)
            driver = patched.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] not in new_logic:
                continue
            found.add(driver[0])
            pending.extend(input_net for _, input_net in patched.inputs(driver[0]))
        return found
    counter_cone = cone(net for inst in new_sequential for pin, net in patched.inputs(inst) if pin != "CLK")
    select_cone = cone([patched.pins[inst]["D"][1] for inst in changed_registers]
                       + [patched.ports[port][1] for port in changed_outputs])
    # The event registers stay by the queue's error pins and a register leaf
    events = [inst for inst in new_sequential if patched.master(inst).startswith("DFF") and
              not any(patched.pins[inst]["CLK"][1] == patched.pins[gate]["GCLK"][1]
                      for gate in new_sequential if patched.master(gate).startswith("ICG"))]
    event_cone = cone(patched.pins[inst]["D"][1] for inst in events)
    counters = (set(new_sequential) - set(events)) | (counter_cone - select_cone - event_cone)
    print(f"join: {len(counters)} cells in the counters, {len(select_cone)} in the read select and decode")

    # The counters go into the free corner west of the queue and below the banks,
    # since the channel between the queue and the banks is full of the buses
    queue = start.cells["u_queue"]
    region = (start.core[0], start.core[1], queue["x"], queue["y"] + queue["height"])
    def clamp(point):
        return (min(max(point[0], region[0]), region[2]), min(max(point[1], region[1]), region[3]))

    # A net of n pins pulls with a weight of 1 / (n - 1) a pin, so that the wide
    # select and reset nets do not draw the whole cone to one spot, but a gated
    # clock holds its registers together at full weight.
    clock_nets = {patched.pins[inst]["GCLK"][1] for inst in new_sequential if "GCLK" in patched.pins[inst]}
    for _ in range(60):
        moved = {}
        for inst in new_cells:
            here = position[inst]
            sum_x = 0.0
            sum_y = 0.0
            total = 0.0
            for pin, kind, net in links[inst]:
                if kind == "signal":
                    _, point, _ = nearest(signal_points[net], here)
                    sum_x += point[0]
                    sum_y += point[1]
                    total += 1.0
                elif kind == "new":
                    points = [position[other] for other in members[net] if other != inst]
                    for end in endpoint_of.get(net, []):
                        points.append(start.port_xy[end[1]] if end[0] == "port" else start.pin_xy[end])
                    if not points:
                        continue
                    weight = 1.0 if net in clock_nets else 1.0 / len(points)
                    for point in points:
                        sum_x += weight * point[0]
                        sum_y += weight * point[1]
                        total += weight
            moved[inst] = (sum_x / total, sum_y / total) if total else here
            if inst in counters:
                moved[inst] = clamp(moved[inst])
        position = moved

    # Spread the cells over free room: bins of 5 um by 8 rows hold new cells up to
    # ECO_DENSITY of their area, less what the start cells left in them take, and
    # each cell goes to the nearest bin with room, the flops first
    bin_width = 5000
    bin_height = 8 * 270
    x0, y0, x1, y1 = start.core
    columns = (x1 - x0) // bin_width + 1
    rows = (y1 - y0) // bin_height + 1
    room = {}
    for column in range(columns):
        for row in range(rows):
            room[(column, row)] = args.density * bin_width * bin_height
    for inst, cell in start.cells.items():
        if cell["type"] == "CORE_SPACER" or inst in removed:
            continue
        # Share each cell's area over the bins that it covers
        left = cell["x"]
        bottom = cell["y"]
        right = left + cell["width"]
        top = bottom + cell["height"]
        for column in range(max(0, (left - x0) // bin_width), min(columns, (right - x0) // bin_width + 1)):
            for row in range(max(0, (bottom - y0) // bin_height), min(rows, (top - y0) // bin_height + 1)):
                bx = x0 + column * bin_width
                by = y0 + row * bin_height
                overlap_x = min(right, bx + bin_width) - max(left, bx)
                overlap_y = min(top, by + bin_height) - max(bottom, by)
                if overlap_x > 0 and overlap_y > 0:
                    room[(column, row)] -= overlap_x * overlap_y
    def area(inst):
        cell = patched.cells[inst]
        scale = 1.3 if inst in scan_flops else 1.0
        return scale * cell["width"] * cell["height"]
    order = sorted(new_cells, key=lambda inst: (0 if patched.is_sequential(inst) else 1, inst))
    spread = {}
    for inst in order:
        x, y = position[inst]
        home = (int((x - x0) // bin_width), int((y - y0) // bin_height))
        candidates = sorted(room, key=lambda key: (abs(key[0] - home[0]) * bin_width + abs(key[1] - home[1]) * bin_height, key))
        for key in candidates:
            centre = (x0 + (key[0] + 0.5) * bin_width, y0 + (key[1] + 0.5) * bin_height)
            if inst in counters and clamp(centre) != centre:
                continue
            if room[key] >= area(inst):
                room[key] -= area(inst)
                bx = x0 + key[0] * bin_width
                by = y0 + key[1] * bin_height
                spread[inst] = (min(max(x, bx), bx + bin_width), min(max(y, by), by + bin_height))
                break
        else:
            sys.exit(f"join: no room for {inst}")
    moved = sum(1 for inst in new_cells if spread[inst] != position[inst])
    print(f"join: {moved} of {len(new_cells)} new cells moved to bins with room")
    position = spread

    # Join each signal at the start net nearest its cell, and each clock pin at the
    # nearest ungated leaf
    chosen = {}
    for inst in new_cells:
        for pin, kind, net in links[inst]:
            if kind == "signal":
                chosen[(inst, pin)] = nearest(signal_points[net], position[inst])[2]
            elif kind == "clock":
                here = position[inst]
                if patched.master(inst).startswith("ICG"):
                    # The leaf of the register block's own gates, whose registers the
                    # tree balanced with the rest
                    owners = inst.split(".")[0] + "."
                    chosen[(inst, pin)] = max(sorted(gate_leaves), key=lambda leaf: (
                        sum(1 for load, _ in start.loads[leaf] if load.startswith(owners)),
                        -abs(gate_leaves[leaf][0] - here[0]) - abs(gate_leaves[leaf][1] - here[1])))
                else:
                    chosen[(inst, pin)] = min(sorted(leaves), key=lambda leaf: abs(leaves[leaf][0] - here[0])
                                              + abs(leaves[leaf][1] - here[1]))

    # Scan: six new flops on each chain of clk, joined at the link that passes
    # nearest the new flops, each group taken nearest its link
    chains = []
    current = None
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("chain "):
                fields = line.split()
                current = {"port": int(fields[1]), "domain": fields[3], "flops": []}
                chains.append(current)
            elif line.strip():
                current["flops"].append(line.strip())
    clk_chains = [chain for chain in chains if chain["domain"] == "clk"]
    if len(scan_flops) % len(clk_chains):
        sys.exit(f"join: {len(scan_flops)} new flops do not share out evenly over {len(clk_chains)} chains")
    share = len(scan_flops) // len(clk_chains)
    flop_centre = (sum(position[inst][0] for inst in scan_flops) / len(scan_flops),
                   sum(position[inst][1] for inst in scan_flops) / len(scan_flops))
    def cell_xy(inst):
        return (start.cells[inst]["x"], start.cells[inst]["y"])
    joins = []
    for chain in clk_chains:
        best = None
        for index in range(len(chain["flops"]) - 1):
            a = cell_xy(chain["flops"][index])
            b = cell_xy(chain["flops"][index + 1])
            middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
            distance = abs(middle[0] - flop_centre[0]) + abs(middle[1] - flop_centre[1])
            if best is None or distance < best[0]:
                best = (distance, index, middle)
        joins.append((best[0], chain, best[1], best[2]))
    left = list(scan_flops)
    insertions = []
    for _, chain, index, middle in sorted(joins, key=lambda entry: (entry[0], entry[1]["port"])):
        group = sorted(left, key=lambda inst: (abs(position[inst][0] - middle[0]) + abs(position[inst][1] - middle[1]), inst))[:share]
        for inst in group:
            left.remove(inst)
        here = cell_xy(chain["flops"][index])
        order = []
        while group:
            step = min(group, key=lambda inst: (abs(position[inst][0] - here[0]) + abs(position[inst][1] - here[1]), inst))
            group.remove(step)
            order.append(step)
            here = position[step]
        insertions.append((chain["port"], chain["flops"][index], chain["flops"][index + 1], order))
        chain["flops"][index + 1:index + 1] = order
    insertions.sort()

    # Change list
    net_names = {}
    for net in sorted(members):
        net_names[net] = f"eco_net_{len(net_names)}"
    cell_names = {inst: (inst if inst in new_sequential else f"eco{inst}") for inst in new_cells}
    with open(args.changes, "w") as out:
        for inst in sorted(removed):
            out.write(f"remove\t{inst}\n")
        for net in removed_nets:
            out.write(f"remove_net\t{net}\n")
        for net in sorted(members):
            out.write(f"net\t{net_names[net]}\n")
        for inst in new_cells:
            master = patched.master(inst)
            if inst in scan_flops:
                master = re.sub(r"^DFFHQN(x[123])_", r"SDFH\1_", master)
            out.write(f"cell\t{cell_names[inst]}\t{master}\t{round(position[inst][0])}\t{round(position[inst][1])}\t"
                      + ("counters" if inst in counters else "select") + "\n")
        for inst in new_cells:
            for pin, kind, net in links[inst]:
                target = net_names[net] if kind == "new" else chosen[(inst, pin)]
                if kind == "clock" and patched.master(inst).startswith("ICG"):
                    out.write(f"gate_clock\t{cell_names[inst]}\t{pin}\t{target}\n")
                else:
                    out.write(f"connect\t{cell_names[inst]}\t{pin}\t{target}\n")
        for inst, pin, net in endpoints:
            if net in signals:
                target = nearest(signal_points[net], start.port_xy[pin] if inst == "port" else start.pin_xy[(inst, pin)])[2]
            else:
                target = net_names[net]
            out.write(f"rewire\t{inst}\t{pin}\t{target}\n")
        # Registers outside the counters stand among the sinks of their leaf, so that
        # its wire grows little
        for inst in events:
            leaf = chosen[(inst, "CLK")]
            out.write(f"anchor\t{cell_names[inst]}\t{round(leaves[leaf][0])}\t{round(leaves[leaf][1])}\n")
        for port, before, after, order in insertions:
            out.write("chain\t" + "\t".join([str(port), before, after] + [cell_names[inst] for inst in order]) + "\n")

    # Chain report of the ECO'd top
    with open(args.chain_report, "w") as out:
        for chain in chains:
            out.write(f"chain {chain['port']} domain {chain['domain']} flops {len(chain['flops'])}\n")
            for inst in chain["flops"]:
                out.write(f"  {cell_names.get(inst, inst)}\n")

    summary = {
        "new_registers": [inst for inst in new_sequential if not patched.master(inst).startswith("ICG")],
        "new_gates": [inst for inst in new_sequential if patched.master(inst).startswith("ICG")],
        "new_logic_cells": len(new_logic),
        "new_cells": len(new_cells),
        "new_masters": dict(sorted(collections.Counter(patched.master(inst) for inst in new_cells).items())),
        "changed_registers": changed_registers,
        "changed_outputs": changed_outputs,
        "endpoints": [f"{inst}/{pin}" for inst, pin, _ in endpoints],
        "removed": sorted(removed),
        "removed_core": sorted(removed_core),
        "removed_apb": sorted(removed_apb),
        "removed_masters": dict(sorted(collections.Counter(start.master(inst) for inst in removed).items())),
        "signals": len(signals),
        "leaves_used": sorted({chosen[key] for key in chosen if key[1] == "CLK"}),
        "chains": {str(chain["port"]): len(chain["flops"]) for chain in chains},
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"join: chains of clk from {min(len(c['flops']) for c in clk_chains)} to {max(len(c['flops']) for c in clk_chains)} flops")
    print(f"join: change list in {args.changes}")


if __name__ == "__main__":
    main()
