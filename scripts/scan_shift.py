#!/usr/bin/env python3
"""Scan shift simulation of a placed, scan-stitched netlist.

Shifts a walking pattern and random bits through every chain that the flow's
scan report lists, with scan_en and test_mode high and both clocks at 100 MHz,
and checks each scan_out against its scan_in, allowing for the chain's
inversion. The simulator command comes from --sim or SCAN_SIM, a template with
the fields {files}, {top} and {seed}.

Exit codes: 0 every chain passed, 1 a chain failed, 2 the check could not run.
"""

import argparse
import glob
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time

FLAVOURS = ("L", "R", "SL")
FLOP_DELAY_NS = "0.05"
PERIOD_NS = 10.0
TB_TOP = "ild_scan_tb"
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_CELL = re.compile(r"^SDF")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class CheckError(Exception):
    """The check could not run."""


def say(text):
    print(f"scan shift: {text}", flush=True)


# Cell models

def write_cell_models(kit_dir, project_models, path, flop_delay=FLOP_DELAY_NS):
    """Kit cell models in every flavour, flops with a small output delay, project models first."""
    own = set()
    for model in project_models:
        with open(model) as handle:
            own.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    files = sorted(f for f in glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not files:
        raise CheckError(f"no cell models in {kit_dir}")
    primitives = {}
    modules = {}
    for name in files:
        with open(name) as handle:
            text = handle.read()
        for match in re.finditer(r"\bprimitive\s+(\w+)\b.*?\bendprimitive\b", text, re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", text, re.S):
            modules.setdefault(match.group(1), match.group(0))
    lines = ["// Run-time copy of the kit's cell models in every flavour", "`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    count = 0
    for name, body in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            continue
        if SEQUENTIAL_CELL.match(name):
            body = re.sub(r"\bbuf\s*\(\s*(QN|Q)\s*,", rf"buf #({flop_delay}) (\1,", body)
        for flavour in FLAVOURS:
            renamed = name[:-1] + flavour
            if renamed in own:
                continue
            lines.append(body.replace(name, renamed, 1))
            count += 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return count


# Netlist

class Netlist:
    """Ports and instances of a flat gate netlist as the layout tool writes it."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        match = re.search(r"\bmodule\s+(\w+)\s*\(", self.text)
        if not match:
            raise CheckError(f"{path}: no module")
        self.name = match.group(1)
        end = self.text.find("endmodule", match.end())
        if end < 0:
            raise CheckError(f"{path}: no endmodule")
        self.ports = {}
        self.port_order = []
        self.instances = {}
        header_end = self.text.find(";", match.end())
        for statement in re.finditer(r"[^;]*;", self.text[header_end + 1:end]):
            body = statement.group(0)
            words = body.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                decl = re.match(r"\s*(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*?)\s*;",
                                body, re.S)
                high = int(decl.group(2)) if decl.group(2) else None
                low = int(decl.group(3)) if decl.group(3) else None
                for port in decl.group(4).split(","):
                    port = clean_name(port)
                    self.ports[port] = (decl.group(1), high, low)
                    self.port_order.append(port)
            elif keyword in ("wire", "reg", "assign", "supply0", "supply1", "tri"):
                continue
            else:
                inst = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", body, re.S)
                if not inst:
                    continue
                start = header_end + 1 + statement.start()
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", inst.group(3)):
                    pins[pin.group(1)] = clean_name(pin.group(2))
                self.instances[clean_name(inst.group(2))] = {
                    "master": inst.group(1), "pins": pins,
                    "span": (start, start + len(body))}
        self._loads = None

    def port_width(self, name):
        direction, high, low = self.ports[name]
        return 1 if high is None else abs(high - low) + 1

    def loads(self):
        """Input pins on each net."""
        if self._loads is None:
            self._loads = {}
            for name, inst in self.instances.items():
                for pin, net in inst["pins"].items():
                    if pin in OUTPUT_PINS:
                        continue
                    self._loads.setdefault(net, []).append((name, pin))
        return self._loads


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def trace_link(netlist, net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    loads = netlist.loads()
    found = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        current, inverters = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.match(r"^scan_out\[(\d+)\]$", current)
        if match:
            found.append(("port", int(match.group(1)), inverters))
        for name, pin in loads.get(current, []):
            master = netlist.instances[name]["master"]
            if pin == "SI" and SCAN_CELL.match(master):
                found.append(("flop", name, inverters))
            elif pin == "A" and BUFFER_CELL.match(master):
                queue.append((netlist.instances[name]["pins"].get("Y", ""), inverters))
            elif pin == "A" and INVERTER_CELL.match(master):
                queue.append((netlist.instances[name]["pins"].get("Y", ""), inverters + 1))
    return found


def trace_chain(netlist, index, limit):
    """Flops from scan_in[index] to its scan_out, with the inverters on the way."""
    flops = []
    inverters = 0
    net = f"scan_in[{index}]"
    for _ in range(limit + 2):
        found = trace_link(netlist, net)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            reached = ", ".join(f"{kind} {what}" for kind, what, _ in found[:3]) or "nothing"
            return {"flops": flops, "inverters": inverters, "error": f"after {where} reaches {reached}"}
        kind, what, count = found[0]
        inverters += count
        if kind == "port":
            if what != index:
                return {"flops": flops, "inverters": inverters, "error": f"ends on scan_out[{what}]"}
            return {"flops": flops, "inverters": inverters, "error": None}
        if what in flops:
            return {"flops": flops, "inverters": inverters, "error": f"loops back to {what}"}
        flops.append(what)
        net = netlist.instances[what]["pins"].get("QN", "")
    return {"flops": flops, "inverters": inverters, "error": "longer than the report"}


# Scan report

def read_chains(path):
    """Chains of the flow's report: index, domain, flops in order and each flop's inversion."""
    chains = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+domain\s+(\S+)\s+flops\s+(\d+)", line)
            if match:
                chains.append({"index": int(match.group(1)), "domain": match.group(2),
                               "count": int(match.group(3)), "flops": [], "inverting": []})
                continue
            words = line.split()
            if words and chains and line[:1].isspace():
                chains[-1]["flops"].append(words[0].replace("\\", ""))
                flag = words[1].lower() if len(words) > 1 else "qn"
                chains[-1]["inverting"].append(flag not in ("q", "0", "noninverting", "direct"))
    for chain in chains:
        if len(chain["flops"]) != chain["count"]:
            raise CheckError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, "
                             f"its header says {chain['count']}")
        chain["inversion"] = sum(chain["inverting"]) % 2
    return chains


def find_report(level, root):
    found = sorted(glob.glob(os.path.join(root, "build", level, "pnr", "reports", "**", "scan_chains.txt"),
                             recursive=True))
    if not found:
        raise CheckError(f"no scan_chains.txt for {level} under build/{level}/pnr/reports")
    return found[0]


# Stimulus

def chain_pattern(length, rng):
    """Walking one, walking zero, then random bits."""
    walk = []
    gap = 1
    while len(walk) < 48:
        walk += [1] + [0] * gap
        gap += 1
    walk = walk[:48]
    bits = walk + [1 - bit for bit in walk]
    bits += [rng.getrandbits(1) for _ in range(max(0, length - len(bits)))]
    return bits[:length]


def write_hex(path, vectors, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for value in vectors:
            handle.write(f"{value:0{digits}x}\n")


def sv_string(path):
    return '"' + path.replace("\\", "/") + '"'


def write_wrapper(path, netlist, width, cycles, files, holds):
    """Package with the run's numbers and a wrapper that ties the level's other inputs."""
    lines = ["// Generated for one scan shift run", "`timescale 1ns/1ps", "",
             "package ild_scan_cfg;",
             f"  localparam int WIDTH = {width};",
             f"  localparam int CYCLES = {cycles};",
             f"  localparam real PERIOD_NS = {PERIOD_NS};"]
    for key, value in files.items():
        lines.append(f"  localparam string {key} = {sv_string(value)};")
    lines += ["endpackage", "",
              "module ild_scan_dut (",
              "  input  logic clk,",
              "  input  logic pclk,",
              "  input  logic scan_en,",
              "  input  logic test_mode,",
              f"  input  logic [{width - 1}:0] scan_in,",
              f"  output logic [{width - 1}:0] scan_out",
              ");", "",
              f"  {netlist.name} u_dut ("]
    connections = []
    for port in netlist.port_order:
        direction = netlist.ports[port][0]
        size = netlist.port_width(port)
        if port in ("clk", "pclk", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "output":
            connections.append(f"    .{port}()")
        else:
            value = holds.get(port, 0)
            connections.append(f"    .{port}({size}'d{value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_stub(path, netlists):
    """Empty modules with the ports of each partition."""
    lines = ["// Generated port stubs of the partitions", ""]
    for netlist in netlists:
        ports = []
        for port in netlist.port_order:
            direction, high, low = netlist.ports[port]
            size = "" if high is None else f"[{high}:{low}] "
            ports.append(f"  {direction} wire {size}{port}")
        lines += [f"module {netlist.name} (", ",\n".join(ports), ");", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def cut_link(netlist, chains, index, path):
    """Copy of the netlist with the scan input of one mid-chain flop tied low."""
    chain = next((c for c in chains if c["index"] == index), None)
    if chain is None:
        raise CheckError(f"no chain {index} to cut")
    victim = chain["flops"][len(chain["flops"]) // 2]
    inst = netlist.instances.get(victim)
    if inst is None:
        raise CheckError(f"flop {victim} of chain {index} is not in the netlist")
    start, end = inst["span"]
    text = netlist.text[start:end]
    changed, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", ".SI(1'b0)", text)
    if count != 1:
        raise CheckError(f"flop {victim} has no SI connection to cut")
    with open(path, "w") as handle:
        handle.write(netlist.text[:start] + changed + netlist.text[end:])
    return victim


# Simulation

def run_sim(command, folder, log_path, timeout):
    """Run the simulator in its own process group, ended whole at the time limit."""
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(shlex.split(command), cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"simulator did not start: {error}")
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation passed its limit of {timeout} s, see {log_path}")
    return process


# Result

def read_stream(path, width, cycles):
    rows = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0].isdigit():
                rows[int(words[0])] = words[1].lower().rjust(width, "z")
    missing = [t for t in range(cycles) if t not in rows]
    if missing:
        raise CheckError(f"{path}: {len(missing)} of {cycles} cycles missing, first {missing[0]}")
    return rows


def measure(bits_in, bits_out, cycles, known_floor=32):
    """Smallest shift and inversion under which the output repeats the input."""
    for shift in range(1, cycles - known_floor):
        for inverted in (0, 1):
            if all(bits_out[t] == str(bits_in[t - shift] ^ inverted) for t in range(shift, cycles)):
                return shift, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, help="level name, ild_lane_bank, ild_queue or ild_top")
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--netlist", help="scan-stitched netlist (default build/LEVEL/pnr/LEVEL.placed.v)")
    parser.add_argument("--chains", help="flow's scan report (default found under build/LEVEL/pnr/reports)")
    parser.add_argument("--stub", action="append", default=[], help="netlist whose ports give a partition stub")
    parser.add_argument("--model", action="append", default=[], help="project cell or macro model")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--tb", default="tb/ild_scan_tb.sv")
    parser.add_argument("--out", help="run folder (default build/dft/scan/LEVEL)")
    parser.add_argument("--sim", default=os.environ.get("SCAN_SIM", ""), help="simulator command template")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--expect-chains", type=int, help="number of chains the level must have")
    parser.add_argument("--hold", action="append", default=["rst_n=1", "presetn=1"], help="PORT=VALUE during shift")
    parser.add_argument("--cut", type=int, help="cut one link of this chain in a copy of the netlist")
    parser.add_argument("--expect-fail", help="comma list of chains that must fail, and no others")
    args = parser.parse_args()

    start = time.time()
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out or os.path.join(root, "build", "dft", "scan", args.level))
    os.makedirs(out, exist_ok=True)
    summary_path = os.path.join(out, "summary.txt")
    summary = []

    def note(text):
        say(text)
        summary.append(text)

    try:
        if not args.sim:
            raise CheckError("no simulator command: give --sim or SCAN_SIM")
        netlist_path = os.path.abspath(args.netlist or os.path.join(root, "build", args.level, "pnr",
                                                                    f"{args.level}.placed.v"))
        report_path = os.path.abspath(args.chains or find_report(args.level, root))
        for path in [netlist_path, report_path, os.path.join(root, args.tb)] + args.model + args.stub:
            if not os.path.isfile(os.path.join(root, path)):
                raise CheckError(f"missing file {path}")

        say(f"reading {netlist_path}")
        netlist = Netlist(netlist_path)
        chains = read_chains(report_path)
        note(f"level {args.level}, netlist {netlist_path}")
        note(f"report {report_path}: {len(chains)} chains")
        if not chains:
            raise CheckError("the report lists no chain")
        count_ok = args.expect_chains is None or len(chains) == args.expect_chains
        if not count_ok:
            note(f"FAIL the report lists {len(chains)} chains, the level must have {args.expect_chains}")
        if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
            raise CheckError("the netlist has no scan_in or scan_out port")
        width = netlist.port_width("scan_in")
        outside = [chain["index"] for chain in chains if chain["index"] >= width]
        if outside or netlist.port_width("scan_out") != width:
            raise CheckError(f"scan ports of {width} bits do not hold chains {outside}")
        scan_flops = {name for name, inst in netlist.instances.items() if SCAN_CELL.match(inst["master"])}
        other_flops = [name for name, inst in netlist.instances.items()
                       if SEQUENTIAL_CELL.match(inst["master"]) and name not in scan_flops]
        listed = [flop for chain in chains for flop in chain["flops"]]
        missing = sorted(set(listed) - scan_flops)
        unlisted = sorted(scan_flops - set(listed))
        doubled = len(listed) - len(set(listed))
        structure_ok = not missing and not unlisted and not doubled
        note(f"{len(scan_flops)} scan flops in the netlist, {len(listed)} on chains, "
             f"{len(other_flops)} other flops off the chains")
        for text, items in (("listed but not scan flops", missing), ("scan flops on no chain", unlisted)):
            if items:
                note(f"FAIL {len(items)} {text}, first {items[0]}")
        if doubled:
            note(f"FAIL {doubled} flops listed twice")

        # Netlist copy with a cut link
        if args.cut is not None:
            cut_path = os.path.join(out, f"{args.level}.cut.v")
            victim = cut_link(netlist, chains, args.cut, cut_path)
            note(f"fault: scan input of {victim} on chain {args.cut} tied low in {cut_path}")
            netlist = Netlist(cut_path)
            netlist_path = cut_path

        # Static trace of each chain
        say("tracing the chains through the netlist")
        for chain in chains:
            chain["trace"] = trace_chain(netlist, chain["index"], chain["count"])

        # Files of the run
        longest = max(chain["count"] for chain in chains)
        pattern = max(longest + 64, 128)
        cycles = pattern + longest + 8
        rng = random.Random(args.seed)
        streams = {}
        for chain in chains:
            bits = chain_pattern(pattern, rng)
            bits += [rng.getrandbits(1) for _ in range(cycles - pattern)]
            streams[chain["index"]] = bits
        stimulus, expected, mask = [], [], []
        for t in range(cycles):
            value = want = care = 0
            for chain in chains:
                index = chain["index"]
                value |= streams[index][t] << index
                if t >= chain["count"]:
                    care |= 1 << index
                    want |= (streams[index][t - chain["count"]] ^ chain["inversion"]) << index
            stimulus.append(value)
            expected.append(want)
            mask.append(care)
        files = {"STIM_FILE": os.path.join(out, "stim.hex"), "EXPECTED_FILE": os.path.join(out, "expected.hex"),
                 "MASK_FILE": os.path.join(out, "mask.hex"), "OUT_FILE": os.path.join(out, "scan_out.txt")}
        write_hex(files["STIM_FILE"], stimulus, width)
        write_hex(files["EXPECTED_FILE"], expected, width)
        write_hex(files["MASK_FILE"], mask, width)
        if os.path.exists(files["OUT_FILE"]):
            os.remove(files["OUT_FILE"])
        holds = {}
        for entry in args.hold:
            port, _, value = entry.partition("=")
            holds[port] = int(value or 0)
        write_wrapper(os.path.join(out, "scan_dut.sv"), netlist, width, cycles, files, holds)
        cells = os.path.join(out, "cells.v")
        count = write_cell_models(args.kit_models, [os.path.join(root, m) for m in args.model], cells)
        say(f"{count} cell models written to {cells}")
        sources = [os.path.join(out, "scan_dut.sv"), os.path.join(root, args.tb), netlist_path]
        if args.stub:
            write_stub(os.path.join(out, "stubs.v"), [Netlist(os.path.join(root, s)) for s in args.stub])
            sources.append(os.path.join(out, "stubs.v"))
        sources += [os.path.join(root, m) for m in args.model] + [cells]
        file_list = os.path.join(out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(sources) + "\n")

        # Simulation
        command = args.sim.format(files=file_list, top=TB_TOP, seed=args.seed)
        note(f"{len(chains)} chains, longest {longest} flops, pattern {pattern} bits, {cycles} shift cycles")
        say(f"simulating: {command}")
        sim_start = time.time()
        log_path = os.path.join(out, "sim.log")
        result = run_sim(command, out, log_path, args.timeout)
        sim_time = time.time() - sim_start
        with open(log_path) as handle:
            log_text = handle.read()
        done = re.search(r"SCAN_TB done cycles (\d+) errors (\d+)", log_text)
        if not done:
            tail = "\n".join(log_text.strip().splitlines()[-15:])
            raise CheckError(f"simulation ended (exit {result.returncode}) without finishing the bench:\n{tail}")
        note(f"simulation took {sim_time:.1f} s, exit {result.returncode}")
        bench = {int(m.group(1)): m.group(2) for m in
                 re.finditer(r"SCAN_TB chain (\d+) (PASS|FAIL)", log_text)}

        # Verdict per chain
        rows = read_stream(files["OUT_FILE"], width, cycles)
        failed = []
        table = []
        for chain in chains:
            index = chain["index"]
            position = width - 1 - index
            bits_out = [rows[t][position] for t in range(cycles)]
            errors = sum(1 for t in range(chain["count"], cycles)
                         if bits_out[t] != str(streams[index][t - chain["count"]] ^ chain["inversion"]))
            unknown = sum(1 for t in range(chain["count"], cycles) if bits_out[t] not in "01")
            shift, inverted = measure(streams[index], bits_out, cycles)
            trace = chain["trace"]
            trace_ok = trace["error"] is None and trace["flops"] == chain["flops"] \
                and (len(trace["flops"]) + trace["inverters"]) % 2 == chain["inversion"]
            ok = errors == 0 and bench.get(index) == "PASS" and trace_ok
            if not ok:
                failed.append(index)
            if trace["error"]:
                trace_text = f"trace stops: {trace['error']}"
            elif trace["flops"] != chain["flops"]:
                trace_text = "trace order differs from the report"
            else:
                trace_text = f"trace {len(trace['flops'])} flops, {trace['inverters']} inverters"
            measured = f"{shift} {'inverted' if inverted else 'direct'}" if shift else "none"
            table.append((index, chain["domain"], chain["count"],
                          "inverted" if chain["inversion"] else "direct", measured, errors, unknown,
                          "PASS" if ok else "FAIL", trace_text, trace_ok))
        note("chain  domain  flops  parity    measured        errors  X/Z  result  trace")
        for row in table:
            note(f"{row[0]:5d}  {row[1]:6s}  {row[2]:5d}  {row[3]:8s}  {row[4]:14s}  {row[5]:6d}  {row[6]:3d}  "
                 f"{row[7]:6s}  {row[8]}{'' if row[9] else ' (differs)'}")
        if bench and len(bench) != len(chains):
            note(f"FAIL the bench judged {len(bench)} chains, the report lists {len(chains)}")
            failed.append(-1)
        if not structure_ok or not count_ok:
            failed.append(-1)
        trace_bad = [row[0] for row in table if not row[9]]
        passed = len(chains) - len([f for f in failed if f >= 0])
        note(f"{passed} passed, {len([f for f in failed if f >= 0])} failed of {len(chains)} chains; "
             f"trace disagrees on {len(trace_bad)} {trace_bad[:8]}")
        status = 1 if failed else 0
    except CheckError as error:
        note(f"ERROR {error}")
        status = 2
        failed = []
    return finish(summary, summary_path, status, failed, start, args)


def finish(summary, path, status, failed, start, args):
    elapsed = time.time() - start
    text = {0: "PASS", 1: "FAIL", 2: "ERROR"}[status]
    line = f"scan shift of {args.level}: {text} in {elapsed:.1f} s"
    if args.expect_fail is not None:
        wanted = sorted(int(x) for x in args.expect_fail.split(",") if x)
        got = sorted(failed)
        if status == 1 and got == wanted:
            line = (f"scan shift of broken {args.level}: chains {wanted} failed and no other, "
                    f"as they must; check seen to fail, in {elapsed:.1f} s")
            status = 0
        else:
            line += f"; the broken input must fail chains {wanted} alone, failed {got or 'none'}"
            status = 1 if status != 2 else 2
    summary.append(line)
    say(line)
    with open(path, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
