#!/usr/bin/env python3
"""ECO'd top against release 1.4 at the ports"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CheckError, run_sim, write_cell_models  # noqa: E402

BENCH_DATA = "tests/cases/x86_lengths.hex"
PACKAGE = "rtl/ild_pkg.sv"
PARTITION_DESIGNS = ["designs/ild_lane_bank.json", "designs/ild_queue.json"]
MONITOR_TOP = "ild_eco_monitor"
TRACE_FILE = "ports.trace"
FIRST_SHOWN = 5

# Words 0x008 and 0x009 (PERRS0 and PERRS1) stop answering with an error in
# release 1.5. The APB outputs follow the address decode with psel low as well,
# so every pclk cycle that ends on these words is set aside for those outputs.
NEW_WORDS = (0x008, 0x009)
APB_OUTPUTS = ("apb_prdata", "apb_pready", "apb_pslverr")

# Inputs, as the bench drives them
INPUTS = [
    ("rst_n", "rst_n", 1), ("presetn", "presetn", 1), ("fetch_valid", "fetch_valid", 4),
    ("fetch_data", "fetch_data", 512), ("redirect_valid", "redirect_valid", 2),
    ("redirect_offset", "redirect_offset", 10), ("dec_ready", "dec_ready", 1), ("apb_paddr", "apb_paddr", 12),
    ("apb_psel", "apb_psel", 1), ("apb_penable", "apb_penable", 1), ("apb_pwrite", "apb_pwrite", 1),
    ("apb_pwdata", "apb_pwdata", 32), ("scan_en", "scan_en", 1), ("test_mode", "test_mode", 1),
    ("scan_in", "scan_in", 100),
]

# Outputs and the clock that each is compared on. The scan outputs are split
# into the partitions' chains, the top's clk chains and its pclk chain 99.
OUTPUTS = [
    ("fetch_ready", "fetch_ready", 2, "clk"), ("dec_valid", "dec_valid", 1, "clk"),
    ("dec_tid", "dec_tid", 1, "clk"), ("dec_count", "dec_count", 6, "clk"),
    ("dec_data", "dec_data", 256, "clk"), ("dec_parity", "dec_parity", 32, "clk"),
    ("dec_start", "dec_start", 32, "clk"), ("dec_end", "dec_end", 32, "clk"),
    ("scan_out[87:0]", "scan_out[87:0]", 88, "clk"), ("scan_out[98:88]", "scan_out[98:88]", 11, "clk"),
    ("scan_out[99]", "scan_out[99]", 1, "pclk"),
    ("apb_prdata", "apb_prdata", 32, "pclk"), ("apb_pready", "apb_pready", 1, "pclk"),
    ("apb_pslverr", "apb_pslverr", 1, "pclk"),
]
TOP_CHAIN_OUTPUTS = ("scan_out[98:88]", "scan_out[99]")
FIELDS = [name for name, _, _ in INPUTS] + [name for name, _, _, _ in OUTPUTS]
WIDTHS = {name: width for name, _, width in INPUTS}
WIDTHS.update({name: width for name, _, width, _ in OUTPUTS})
INPUT_NAMES = [name for name, _, _ in INPUTS]

MONITOR = """// Port trace of the top-level testbench
`timescale 1ns/1ps

`define PORT_FIELD(v) ($isunknown(v) ? $sformatf("%b", v) : $sformatf("%h", v))

module ild_eco_monitor;

  ild_tb ild_tb ();

  integer trace;

  initial begin
    trace = $fopen("TRACE_FILE", "w");
    $fdisplay(trace, "# clock time_ps FIELD_NAMES");
  end

  // Sample before the edge takes effect: the bench drives after each edge and
  // the cell models give every flop 50 ps from clock to output.
  always @(posedge ild_tb.clk) begin
    $fdisplay(trace, "c %0d FORMAT", longint'($realtime * 1000.0), ARGUMENTS);
  end

  always @(posedge ild_tb.pclk) begin
    $fdisplay(trace, "p %0d FORMAT", longint'($realtime * 1000.0), ARGUMENTS);
  end

  final begin
    $fdisplay(trace, "# END");
    $fclose(trace);
  end

endmodule
"""


def say(text):
    print(f"eco compare: {text}", flush=True)


def monitor_text():
    expressions = [f"ild_tb.{port}" for _, port, _ in INPUTS] + [f"ild_tb.{port}" for _, port, _, _ in OUTPUTS]
    return (MONITOR.replace("TRACE_FILE", TRACE_FILE)
            .replace("FIELD_NAMES", " ".join(FIELDS))
            .replace("FORMAT", " ".join(["%s"] * len(expressions)))
            .replace("ARGUMENTS", ", ".join(f"`PORT_FIELD({e})" for e in expressions)))


# Sources of each side

def read_files(root, design):
    with open(os.path.join(root, design)) as handle:
        return json.load(handle)["files"]


def partition_files(root):
    files = []
    for design in PARTITION_DESIGNS:
        files.extend(f for f in read_files(root, design) if f not in files)
    return files


def patched_copy(root, folder, patch, out):
    """Copy of an RTL folder with a patch applied."""
    target = os.path.join(out, "patched")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(folder, os.path.join(target, "rtl"))
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", target, "-i", os.path.join(root, patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply to {os.path.relpath(folder, root)}: "
                         f"{result.stdout.strip()} {result.stderr.strip()}")
    return os.path.join(target, "rtl")


def side_sources(root, path, label, partitions, cells):
    """Design files of one side, a routed top netlist or an RTL folder, with the partitions' RTL."""
    partition_paths = [os.path.join(root, f) for f in partitions]
    if os.path.isdir(path):
        top_files = [f for f in read_files(root, "design.json") if f not in partitions]
        for name in partitions:
            own = os.path.join(path, os.path.relpath(name, "rtl"))
            if os.path.isfile(own):
                with open(own, "rb") as mine, open(os.path.join(root, name), "rb") as theirs:
                    if mine.read() != theirs.read():
                        raise CheckError(f"{label}: {os.path.relpath(own, root)} differs from {name}, "
                                         f"and the partitions must be the same on both sides")
        sources = partition_paths + [os.path.join(path, os.path.relpath(f, "rtl")) for f in top_files]
        kind = "RTL"
    elif os.path.isfile(path):
        sources = partition_paths + [path, cells]
        kind = "netlist"
    else:
        raise CheckError(f"{label}: no netlist or RTL folder {os.path.relpath(path, root)}")
    for source in sources:
        if source != cells and not os.path.isfile(source):
            raise CheckError(f"{label}: missing file {os.path.relpath(source, root)}")
    return kind, sources


# Trace

def read_trace(path):
    """Rows of clock, time and field strings, and whether the run reached its end."""
    if not os.path.isfile(path):
        raise CheckError(f"no port trace {path}")
    rows = []
    ended = False
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["#", "clock", "time_ps"] + FIELDS:
            raise CheckError(f"{path}: unexpected first line")
        for number, line in enumerate(handle, 2):
            words = line.split()
            if words == ["#", "END"]:
                ended = True
                continue
            if len(words) != len(FIELDS) + 2 or words[0] not in ("c", "p") or not words[1].isdigit():
                raise CheckError(f"{path} line {number}: cannot read the row")
            rows.append((words[0], int(words[1]), words[2:]))
    if not rows:
        raise CheckError(f"{path}: empty trace")
    return rows, ended


def to_bits(text, width):
    """A field as binary digits, whether the trace wrote it in hex or, with unknown bits, in binary."""
    if len(text) == width and re.fullmatch(r"[01xzXZ]+", text):
        return text.lower()
    if len(text) == (width + 3) // 4 and re.fullmatch(r"[0-9a-fA-F]+", text):
        return bin(int(text, 16))[2:].zfill(width)[-width:]
    raise CheckError(f"field '{text}' is not {width} bits")


def shown(text, width):
    bits = to_bits(text, width)
    if width == 1:
        return bits
    if re.search(r"[xz]", bits):
        return f"{width}'b{bits}"
    return f"{width}'h{int(bits, 2):0{(width + 3) // 4}x}"


def word_address(text):
    bits = to_bits(text, 12)
    if re.search(r"[xz]", bits):
        return None
    return int(bits, 2) >> 2


# Comparison of one run

def compare(start_rows, eco_rows, window, skip_outputs):
    """Counts and the first mismatches of two traces, up to the first input difference."""
    index = {name: position for position, name in enumerate(FIELDS)}
    paddr = index["apb_paddr"]
    result = {"clk": 0, "pclk": 0, "set_aside": 0, "set_aside_differ": 0, "mismatches": 0, "ports": {},
              "in_window": 0, "first": [], "inputs_differ": None, "length": None}
    for number, (start, eco) in enumerate(zip(start_rows, eco_rows)):
        clock, stamp, start_values = start
        if (eco[0], eco[1]) != (clock, stamp):
            result["inputs_differ"] = (f"row {number + 1}: {'clk' if clock == 'c' else 'pclk'} edge at "
                                       f"{stamp / 1000:.3f} ns against {'clk' if eco[0] == 'c' else 'pclk'} edge "
                                       f"at {eco[1] / 1000:.3f} ns")
            return result
        eco_values = eco[2]
        differing = [name for name in INPUT_NAMES if start_values[index[name]] != eco_values[index[name]]]
        if differing:
            name = differing[0]
            left = start_values[index[name]]
            right = eco_values[index[name]]
            if WIDTHS[name] > 64:
                count = sum(a != b for a, b in zip(to_bits(left, WIDTHS[name]), to_bits(right, WIDTHS[name])))
                values = f"differs in {count} bits"
            else:
                values = f"{shown(left, WIDTHS[name])} against {shown(right, WIDTHS[name])}"
            result["inputs_differ"] = (f"{stamp / 1000:.3f} ns, input {name} {values}"
                                       + (f", and {len(differing) - 1} more inputs" if len(differing) > 1 else ""))
            return result
        domain = "clk" if clock == "c" else "pclk"
        result[domain] += 1
        on_new_word = domain == "pclk" and word_address(start_values[paddr]) in NEW_WORDS
        aside = window and on_new_word
        if aside:
            result["set_aside"] += 1
        aside_differ = False
        mismatch = False
        for name, _, width, compared_on in OUTPUTS:
            if compared_on != domain or name in skip_outputs:
                continue
            left = start_values[index[name]]
            right = eco_values[index[name]]
            if left == right:
                continue
            if aside and name in APB_OUTPUTS:
                aside_differ = True
                continue
            mismatch = True
            result["ports"][name] = result["ports"].get(name, 0) + 1
            if len(result["first"]) < FIRST_SHOWN:
                address = word_address(start_values[paddr])
                where = f", apb_paddr word 0x{address:03x}" if domain == "pclk" and address is not None else ""
                result["first"].append(f"{stamp / 1000:.3f} ns {domain}{where}: {name} "
                                       f"{shown(left, width)} against {shown(right, width)}")
        if aside_differ:
            result["set_aside_differ"] += 1
        if mismatch:
            result["mismatches"] += 1
            result["in_window"] += on_new_word
    if len(start_rows) != len(eco_rows):
        result["length"] = f"{len(start_rows)} rows against {len(eco_rows)}"
    return result


# Bench log

def read_log(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    if len(verdicts) != 1:
        return "none", text
    return verdicts[0], text


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="exit 0 pass, 1 fail, 2 the check could not run")
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--start", required=True, help="routed top netlist or RTL folder of release 1.4")
    parser.add_argument("--eco", required=True, help="routed top netlist or RTL folder of the ECO")
    parser.add_argument("--start-name", default="release 1.4")
    parser.add_argument("--eco-name", default="the ECO")
    parser.add_argument("--eco-patch", help="patch applied to a copy of the ECO's RTL folder")
    parser.add_argument("--model", action="append", default=[], help="project cell or macro model")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--runs", help="comma list of bench tests (default the design's twelve runs)")
    parser.add_argument("--no-window", action="store_true",
                        help="compare the APB outputs in every pclk cycle, words 0x008 and 0x009 included")
    parser.add_argument("--jobs", type=int, default=2, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    parser.add_argument("--sim", default=os.environ.get("ECO_COMPARE_SIM", ""),
                        help="simulator command with the fields {files}, {top} and {seed}")
    parser.add_argument("--out", default="build/eco_compare/main")
    parser.add_argument("--expect-mismatch",
                        help="comma list of outputs that must differ, and no other; the check then passes only "
                             "if every run finishes, no input differs and the mismatches lie at these outputs")
    parser.add_argument("--expect-where", choices=("window", "outside"),
                        help="with --expect-mismatch: every mismatch in a pclk cycle on word 0x008 or 0x009, "
                             "or none")
    args = parser.parse_args()

    start_time = time.time()
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    summary = []

    def note(text):
        say(text)
        summary.append(text)

    status = 0
    failures = []
    ports_seen = {}
    where_seen = set()
    run_count = 0
    totals = {"clk": 0, "pclk": 0, "set_aside": 0, "set_aside_differ": 0}
    try:
        if not args.sim:
            raise CheckError("no simulator command: give --sim or ECO_COMPARE_SIM")
        if args.expect_where and not args.expect_mismatch:
            raise CheckError("--expect-where needs --expect-mismatch")

        # Sources
        cells = os.path.join(out, "cells.v")
        partitions = partition_files(root)
        models = [os.path.join(root, m) for m in args.model]
        for model in models:
            if not os.path.isfile(model):
                raise CheckError(f"missing model {model}")
        eco_path = os.path.join(root, args.eco)
        if args.eco_patch:
            if not os.path.isdir(eco_path):
                raise CheckError("--eco-patch needs an RTL folder for --eco")
            eco_path = patched_copy(root, eco_path, args.eco_patch, out)
        sides = {}
        for label, path, name in (("start", os.path.join(root, args.start), args.start_name),
                                  ("eco", eco_path, args.eco_name)):
            kind, sources = side_sources(root, path, label, partitions, cells)
            where = os.path.relpath(path, root)
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
            note(f"{label}: {name}, {kind} {where} ({stamp})"
                 + (f" with {args.eco_patch}" if label == "eco" and args.eco_patch else ""))
            sides[label] = {"kind": kind, "sources": sources}
        note(f"partitions: RTL of {', '.join(PARTITION_DESIGNS)} on both sides")
        if any(side["kind"] == "netlist" for side in sides.values()):
            count = write_cell_models(args.kit_models, models, cells)
            say(f"{count} cell models written to {os.path.relpath(cells, root)}")
        skip_outputs = set()
        if any(side["kind"] == "RTL" for side in sides.values()):
            skip_outputs.update(TOP_CHAIN_OUTPUTS)
            note("scan_out[99:88] not compared: the RTL ties the top's chain outputs to 0")
        if args.no_window:
            note("APB outputs compared in every pclk cycle, words 0x008 and 0x009 included")
        else:
            note("APB outputs set aside in pclk cycles that end on words 0x008 and 0x009; "
                 "every other output compared in every cycle")

        monitor = os.path.join(out, f"{MONITOR_TOP}.sv")
        with open(monitor, "w") as handle:
            handle.write(monitor_text())
        with open(os.path.join(root, "design.json")) as handle:
            bench = json.load(handle)["bench"]
        bench_files = [os.path.join(root, f) for f in bench["files"]]
        for label, side in sides.items():
            files = [os.path.join(root, PACKAGE)] + [s for s in side["sources"] if s != os.path.join(root, PACKAGE)]
            files += models + bench_files + [monitor]
            side["list"] = os.path.join(out, f"{label}.f")
            with open(side["list"], "w") as handle:
                handle.write("\n".join(files) + "\n")

        # Runs of the design's bench
        runs = []
        for plusargs in bench["plusargs"]:
            test = re.search(r"\+test=(\w+)", plusargs)
            seed = re.search(r"\+seed=(\d+)", plusargs)
            if not test or not seed:
                raise CheckError(f"bench run '{plusargs}' names no test or seed")
            runs.append((test.group(1), int(seed.group(1)), plusargs))
        if args.runs:
            wanted = [name for name in args.runs.split(",") if name]
            unknown = [name for name in wanted if name not in [test for test, _, _ in runs]]
            if unknown:
                raise CheckError(f"no bench run {', '.join(unknown)}")
            runs = [run for run in runs if run[0] in wanted]
        run_count = len(runs)
        note(f"{len(runs)} runs of {bench['top']}, two simulations each, {args.jobs} side by side")

        def simulate(run, label):
            test, seed, plusargs = run
            folder = os.path.join(out, "runs", f"{test}_{seed}", label)
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(os.path.join(folder, os.path.dirname(BENCH_DATA)))
            shutil.copy(os.path.join(root, BENCH_DATA), os.path.join(folder, BENCH_DATA))
            command = args.sim.format(files=sides[label]["list"], top=MONITOR_TOP, seed=seed) + " " + plusargs
            began = time.time()
            try:
                code = run_sim(command, folder, os.path.join(folder, "sim.log"), args.timeout).returncode
                problem = ""
            except CheckError as error:
                code, problem = None, str(error)
            seconds = time.time() - began
            say(f"{test}/{seed} {label} finished in {seconds:.1f} s"
                + (f", exit {code}" if problem == "" else f": {problem}"))
            return folder, code, problem, seconds

        header = (f"{'run':22s} {'start':>12s} {'eco':>12s} {'clk':>7s} {'pclk':>6s} {'aside':>6s} "
                  f"{'differ':>6s} {'mismatch':>8s}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [(run, pool.submit(simulate, run, "start"), pool.submit(simulate, run, "eco"))
                       for run in runs]
            note("per run: bench verdict and seconds of each side, clk and pclk cycles compared, pclk cycles "
                 "set aside, those of them with an APB output differing, cycles with a mismatch")
            note(header)
            for (test, seed, _), start_future, eco_future in futures:
                name = f"{test}/{seed}"
                problems = []
                verdicts = {}
                traces = {}
                for label, future in (("start", start_future), ("eco", eco_future)):
                    folder, code, problem, seconds = future.result()
                    if problem:
                        problems.append(f"{label}: {problem}")
                        verdicts[label] = f"ERROR {seconds:5.1f}"
                        continue
                    verdict, _ = read_log(os.path.join(folder, "sim.log"))
                    verdicts[label] = f"{verdict} {seconds:5.1f}"
                    if verdict != "PASS" or code != 0:
                        problems.append(f"{label}: bench {verdict}, exit {code}, see "
                                        f"{os.path.relpath(folder, root)}/sim.log")
                    try:
                        traces[label] = read_trace(os.path.join(folder, TRACE_FILE))
                    except CheckError as error:
                        problems.append(f"{label}: {error}")
                        continue
                    if not traces[label][1]:
                        problems.append(f"{label}: the trace stops before the end of the run")
                if len(traces) == 2:
                    result = compare(traces["start"][0], traces["eco"][0], not args.no_window, skip_outputs)
                    for key in totals:
                        totals[key] += result[key]
                    note(f"{name:22s} {verdicts['start']:>12s} {verdicts['eco']:>12s} {result['clk']:7d} "
                         f"{result['pclk']:6d} {result['set_aside']:6d} {result['set_aside_differ']:6d} "
                         f"{result['mismatches']:8d}")
                    if result["clk"] == 0 or result["pclk"] == 0:
                        problems.append("no clk or no pclk cycle compared")
                    if result["mismatches"]:
                        ports = ", ".join(f"{port} in {count}" for port, count in sorted(result["ports"].items()))
                        problems.append(f"mismatches at {ports} cycles")
                        for port, count in result["ports"].items():
                            ports_seen[port] = ports_seen.get(port, 0) + count
                        if result["in_window"]:
                            where_seen.add("window")
                        if result["mismatches"] > result["in_window"]:
                            where_seen.add("outside")
                    if result["inputs_differ"]:
                        problems.append(f"the traces part at {result['inputs_differ']}; compared up to there")
                    elif result["length"]:
                        problems.append(f"the traces differ in length, {result['length']}")
                    for line in result["first"]:
                        note(f"    {line}")
                else:
                    note(f"{name:22s} {verdicts.get('start', '-'):>12s} {verdicts.get('eco', '-'):>12s} "
                         f"   not compared")
                for problem in problems:
                    note(f"    {name}: {problem}")
                if problems:
                    failures.append((name, problems))
                    status = 1
        note(f"total: {totals['clk']} clk and {totals['pclk']} pclk cycles compared, {totals['set_aside']} pclk "
             f"cycles set aside, {totals['set_aside_differ']} of them with an APB output differing")
    except CheckError as error:
        note(f"ERROR {error}")
        status = 2

    elapsed = time.time() - start_time
    if args.expect_mismatch and status != 2:
        wanted = sorted(name for name in args.expect_mismatch.split(",") if name)
        other = [f"{name}: {problem}" for name, problems in failures for problem in problems
                 if not problem.startswith("mismatches at ")]
        if not failures:
            line = f"eco compare: FAIL in {elapsed:.1f} s; the bad input compared equal"
            status = 1
        elif other:
            line = f"eco compare: FAIL in {elapsed:.1f} s; the bad input failed for another reason: {other[0]}"
            status = 1
        elif sorted(ports_seen) != wanted:
            line = (f"eco compare: FAIL in {elapsed:.1f} s; the bad input must differ at {', '.join(wanted)} "
                    f"alone, differed at {', '.join(sorted(ports_seen))}")
            status = 1
        elif args.expect_where and where_seen != {args.expect_where}:
            line = (f"eco compare: FAIL in {elapsed:.1f} s; the mismatches must lie "
                    f"{'in' if args.expect_where == 'window' else 'outside'} the cycles on words 0x008 and 0x009")
            status = 1
        else:
            line = (f"eco compare: {', '.join(wanted)} differ and nothing else, as they must; check seen to fail, "
                    f"in {elapsed:.1f} s")
            status = 0
    elif status == 0:
        line = (f"eco compare: PASS in {elapsed:.1f} s, every compared output of {args.eco_name} equal to "
                f"{args.start_name} in every cycle of {run_count} runs")
    elif status == 1:
        line = f"eco compare: FAIL in {elapsed:.1f} s, in {', '.join(name for name, _ in failures)}"
    else:
        line = f"eco compare: ERROR in {elapsed:.1f} s, the check could not run"
    summary.append(line)
    print(line, flush=True)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
