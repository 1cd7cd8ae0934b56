#!/usr/bin/env python3
"""Latency and back-to-back fetch at the ports of ild_top."""

import argparse
import os
import re
import shutil
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CheckError, run_sim, write_cell_models  # noqa: E402
from xstate_check import mutated_rtl, rtl_sources  # noqa: E402

LATENCY_MAX = 14
LATENCY_CHUNKS_MIN = 20
BURST_MIN = 64.0
DECODE_MIN = 32.0
CHUNK_BYTES = 16
PAIR_BYTES = 32

# The bubble run sends pairs of thread 0 in runs of 40 cycles, and the workload
# run pairs of both threads for the 24 cycles of its burst.
STREAM_RUN_MIN = {"bubble": {0: 40}, "workload": {0: 24, 1: 24}}

TESTS = ("latency", "bubble", "workload")
BENCH_FILES = ["tb/ild_ref_model.sv", "tb/ild_tb.sv"]
PACKAGE = "rtl/ild_pkg.sv"
BENCH_DATA = "tests/cases/x86_lengths.hex"
TRACE_TOP = "ild_port_trace"
TRACE_FILE = "ports.trace"
TRACE_FIELDS = ["cycle", "rst_n", "fetch_valid", "fetch_ready", "redirect_valid", "dec_valid", "dec_ready",
                "dec_tid", "dec_count", "scan_en", "test_mode"]
TRACE_WIDTHS = {"rst_n": 1, "fetch_valid": 4, "fetch_ready": 2, "redirect_valid": 2, "dec_valid": 1,
                "dec_ready": 1, "dec_tid": 1, "dec_count": 6, "scan_en": 1, "test_mode": 1}

# Probe beside the bench
# It samples the ports at each rising clk edge. The cell models give every flop
# 50 ps of clock-to-output, so the edge still sees the values of the cycle that ends.
TRACE_MODULE = """// Port trace of the top-level testbench
`timescale 1ns/1ps

module ild_port_trace;

  ild_tb ild_tb ();

  integer trace;
  longint cycle = 0;

  initial begin
    trace = $fopen("ports.trace", "w");
    $fdisplay(trace, "# FIELDS");
  end

  always @(posedge ild_tb.clk) begin
    cycle++;
    $fdisplay(trace, "%0d %b %b %b %b %b %b %b %b %b %b", cycle, ild_tb.rst_n, ild_tb.fetch_valid,
              ild_tb.fetch_ready, ild_tb.redirect_valid, ild_tb.dec_valid, ild_tb.dec_ready, ild_tb.dec_tid,
              ild_tb.dec_count, ild_tb.scan_en, ild_tb.test_mode);
  end

  final begin
    $fdisplay(trace, "# END");
    $fclose(trace);
  end

endmodule
"""


def say(text):
    print(f"port latency: {text}", flush=True)


class Result:
    def __init__(self):
        self.lines = []
        self.failed = []

    def note(self, text):
        say(text)
        self.lines.append(text)

    def item(self, name, ok, text):
        self.note(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
        if not ok and name not in self.failed:
            self.failed.append(name)


# Trace

def read_trace(path):
    """Rows of the port trace, each field a bit string, the cycle an integer."""
    if not os.path.isfile(path):
        raise CheckError(f"no port trace {path}")
    rows = []
    ended = False
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "# " + " ".join(TRACE_FIELDS):
            raise CheckError(f"{path}: unexpected first line '{header}'")
        for number, line in enumerate(handle, 2):
            line = line.strip()
            if line == "# END":
                ended = True
                continue
            words = line.split()
            if len(words) != len(TRACE_FIELDS) or not words[0].isdigit():
                raise CheckError(f"{path} line {number}: cannot read '{line}'")
            row = {"cycle": int(words[0])}
            for field, word in zip(TRACE_FIELDS[1:], words[1:]):
                if len(word) != TRACE_WIDTHS[field] or not re.fullmatch(r"[01xzXZ]+", word):
                    raise CheckError(f"{path} line {number}: {field} '{word}' is not {TRACE_WIDTHS[field]} bits")
                row[field] = word.lower()
            rows.append(row)
    if not ended:
        raise CheckError(f"{path}: the trace stops before the end of the run")
    if not rows:
        raise CheckError(f"{path}: no cycles traced")
    return rows


def bit(word, index):
    return word[len(word) - 1 - index]


def after_release(rows):
    """Rows from the first core reset release on, and whether the reset comes back later."""
    seen_low = False
    for position, row in enumerate(rows):
        if row["rst_n"] == "0":
            seen_low = True
        elif seen_low and row["rst_n"] == "1":
            return rows[position:]
    raise CheckError("the trace shows no core reset release")


def fetch_slots(row, thread):
    return [bit(row["fetch_valid"], 2 * thread) == "1", bit(row["fetch_valid"], 2 * thread + 1) == "1"]


def measure_ports(rows):
    """Handshakes, refusals, back-to-back runs and chunk latencies seen at the ports."""
    live = after_release(rows)
    stats = {
        "cycles": len(live), "unknown": 0, "test_high": 0,
        "handshakes": [0, 0], "refused": [0, 0], "longest_run": [0, 0], "run_pairs": [True, True],
        "latencies": [], "latency_end": None,
    }
    run = [0, 0]
    run_pairs = [True, True]
    next_chunk = [0, 0]
    handshake_cycle = [{}, {}]
    decoded = [0, 0]
    measuring = True
    for row in live:
        cycle = row["cycle"]
        if row["scan_en"] != "0" or row["test_mode"] != "0":
            stats["test_high"] += 1
        if row["rst_n"] != "1":
            measuring = False
            stats["latency_end"] = stats["latency_end"] or f"core reset in cycle {cycle}"
            run = [0, 0]
            continue
        if row["redirect_valid"] != "00" and measuring:
            measuring = False
            stats["latency_end"] = f"first redirect in cycle {cycle}"
        if re.search(r"[xz]", row["fetch_ready"] + row["dec_valid"]):
            stats["unknown"] += 1

        # Fetch handshakes of each thread
        for thread in (0, 1):
            slots = fetch_slots(row, thread)
            ready = bit(row["fetch_ready"], thread) == "1"
            if any(slots) and ready:
                stats["handshakes"][thread] += 1
                run[thread] += 1
                run_pairs[thread] = run_pairs[thread] and all(slots)
                for taken in slots:
                    if taken:
                        handshake_cycle[thread][next_chunk[thread]] = cycle
                        next_chunk[thread] += 1
            else:
                if any(slots) and bit(row["redirect_valid"], thread) != "1":
                    stats["refused"][thread] += 1
                run[thread] = 0
                run_pairs[thread] = True
            if run[thread] > stats["longest_run"][thread]:
                stats["longest_run"][thread] = run[thread]
                stats["run_pairs"][thread] = run_pairs[thread]

        # Decode handshakes: the first byte of each chunk in the window
        if row["dec_valid"] == "1" and row["dec_ready"] == "1":
            if re.search(r"[xz]", row["dec_tid"] + row["dec_count"]):
                raise CheckError(f"cycle {cycle}: decode handshake with unknown dec_tid or dec_count")
            thread = int(row["dec_tid"], 2)
            count = int(row["dec_count"], 2)
            first = decoded[thread]
            decoded[thread] += count
            if not measuring:
                continue
            chunk = (first + CHUNK_BYTES - 1) // CHUNK_BYTES
            while CHUNK_BYTES * chunk < first + count:
                if chunk not in handshake_cycle[thread]:
                    raise CheckError(f"cycle {cycle}: thread {thread} decodes chunk {chunk} before the fetch "
                                     f"port took it")
                stats["latencies"].append((cycle - handshake_cycle[thread][chunk] + 1, thread, chunk))
                chunk += 1
    return stats


# Bench log

def read_log(path):
    if not os.path.isfile(path):
        raise CheckError(f"no simulation log {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    verdict = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.M)
    if len(verdict) != 1:
        tail = "\n".join(text.strip().splitlines()[-15:])
        raise CheckError(f"{path}: the bench did not finish with one verdict:\n{tail}")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (-?[\d.]+)\s*$", text, re.M):
        if name in figures:
            raise CheckError(f"{path}: figure {name} printed twice")
        figures[name] = float(value)
    errors = re.findall(r"^ERROR .*$", text, re.M)
    chunks = re.search(r"^latency: (\d+) chunks measured", text, re.M)
    return {"verdict": verdict[0], "figures": figures, "errors": errors,
            "latency_chunks": int(chunks.group(1)) if chunks else None}


# Verdict of one test

def judge(test, log, stats, result):
    result.item(f"{test}/bench", log["verdict"] == "PASS",
                f"BENCH {log['verdict']}" + (f", first error: {log['errors'][0]}" if log["errors"] else ""))
    result.item(f"{test}/known", stats["unknown"] == 0 and stats["test_high"] == 0,
                f"{stats['cycles']} cycles after reset release, {stats['unknown']} with fetch_ready or dec_valid "
                f"unknown, {stats['test_high']} with scan_en or test_mode not low")
    result.note(f"      handshakes {stats['handshakes'][0]} and {stats['handshakes'][1]}, refused cycles "
                f"{stats['refused'][0]} and {stats['refused'][1]}, longest back-to-back runs "
                f"{stats['longest_run'][0]} and {stats['longest_run'][1]} cycles (threads 0 and 1)")

    if test == "latency":
        figure = log["figures"].get("latency_cycles")
        chunks = log["latency_chunks"]
        result.item("latency/figure", figure is not None and figure <= LATENCY_MAX
                    and chunks is not None and chunks >= LATENCY_CHUNKS_MIN,
                    f"FIGURE latency_cycles {figure if figure is None else int(figure)} over {chunks} chunks "
                    f"(at most {LATENCY_MAX}, at least {LATENCY_CHUNKS_MIN} chunks)")
        values = [value for value, _, _ in stats["latencies"]]
        worst = max(stats["latencies"]) if values else None
        where = f", worst thread {worst[1]} chunk {worst[2]}" if worst else ""
        result.item("latency/ports", len(values) >= LATENCY_CHUNKS_MIN and max(values) <= LATENCY_MAX,
                    f"{len(values)} chunks from fetch handshake to first byte at decode, "
                    f"{min(values) if values else '-'} to {max(values) if values else '-'} cycles{where}, "
                    f"measured up to the {stats['latency_end'] or 'end of the run'}")

    if test in STREAM_RUN_MIN:
        for thread, wanted in STREAM_RUN_MIN[test].items():
            longest = stats["longest_run"][thread]
            pairs = stats["run_pairs"][thread]
            rate = PAIR_BYTES if pairs else None
            result.item(f"{test}/back_to_back_t{thread}", longest >= wanted and pairs,
                        f"thread {thread} handshakes on {longest} consecutive cycles "
                        f"({'a pair each, ' + str(rate) + ' bytes a cycle' if pairs else 'not all pairs'}), "
                        f"at least {wanted}")
    if test == "bubble":
        result.item("bubble/refused", sum(stats["refused"]) == 0,
                    f"{stats['refused'][0]} and {stats['refused'][1]} cycles in which a thread offered chunks "
                    f"and fetch_ready was low (none allowed while decode is ready)")
    if test == "workload":
        burst = log["figures"].get("burst_bytes_per_cycle")
        decode = log["figures"].get("decode_bytes_per_cycle")
        result.item("workload/burst", burst is not None and burst >= BURST_MIN,
                    f"FIGURE burst_bytes_per_cycle {burst} (at least {BURST_MIN:.0f})")
        result.item("workload/decode", decode is not None and decode >= DECODE_MIN,
                    f"FIGURE decode_bytes_per_cycle {decode} (at least {DECODE_MIN:.0f})")


# Simulation of one test

def simulate(test, sources, args, out):
    folder = os.path.join(out, test)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, os.path.dirname(BENCH_DATA)))
    shutil.copy(os.path.join(args.root, BENCH_DATA), os.path.join(folder, BENCH_DATA))
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    command = args.sim.format(files=file_list, top=TRACE_TOP, seed=args.seed) + f" +test={test} +seed={args.seed}"
    say(f"{test}: {command}")
    start = time.time()
    process = run_sim(command, folder, os.path.join(folder, "sim.log"), args.timeout)
    say(f"{test}: simulation took {time.time() - start:.1f} s, exit {process.returncode}")
    return folder, process.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--name", required=True, help="run name, the folder under --out")
    parser.add_argument("--out", help="build folder (default build/checks/latency)")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate netlist in place of the RTL (top first, then the partitions)")
    parser.add_argument("--model", action="append", default=[], help="project cell or macro model")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--design", default="design.json", help="file list of the top")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ before the run")
    parser.add_argument("--test", action="append", choices=TESTS, help="bench run (default all three)")
    parser.add_argument("--recorded", help="folder with TEST/sim.log and TEST/ports.trace to judge as they are")
    parser.add_argument("--sim", default=os.environ.get("LATENCY_SIM", ""), help="simulator command template")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    parser.add_argument("--expect-fail", help="comma list of items that must fail, and no others")
    parser.add_argument("--expect-error", action="store_true", help="pass only if the check cannot run")
    args = parser.parse_args()

    start = time.time()
    args.root = os.path.abspath(args.root)
    out = os.path.join(os.path.abspath(args.out or os.path.join(args.root, "build", "checks", "latency")),
                       args.name)
    os.makedirs(out, exist_ok=True)
    tests = args.test or list(TESTS)
    result = Result()

    try:
        # Sources of the run
        if args.recorded:
            recorded = os.path.join(args.root, args.recorded)
            result.note(f"design: recorded logs and traces of {args.recorded}")
        else:
            if not args.sim:
                raise CheckError("no simulator command: give --sim or LATENCY_SIM")
            models = [os.path.join(args.root, model) for model in args.model]
            for path in models:
                if not os.path.isfile(path):
                    raise CheckError(f"missing model {path}")
            if args.netlist:
                netlists = [os.path.join(args.root, netlist) for netlist in args.netlist]
                for path in netlists:
                    if not os.path.isfile(path):
                        raise CheckError(f"missing netlist {path}")
                cells = os.path.join(out, "cells.v")
                count = write_cell_models(args.kit_models, models, cells)
                say(f"{count} cell models written to {cells}")
                sources = [os.path.join(args.root, PACKAGE)] + netlists + models + [cells]
                for path in netlists:
                    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
                    result.note(f"design: {os.path.relpath(path, args.root)} ({stamp})")
            else:
                rtl_dir = os.path.join(args.root, "rtl")
                if args.patch:
                    rtl_dir = mutated_rtl(args.root, os.path.join(args.root, args.patch), out)
                    result.note(f"design: RTL with {args.patch} applied, in {rtl_dir}")
                else:
                    result.note("design: RTL of rtl/" if args.design == "design.json"
                                else f"design: RTL of {args.design}")
                sources = rtl_sources(args.root, args.design, rtl_dir) + models
            trace_module = os.path.join(out, "ild_port_trace.sv")
            with open(trace_module, "w") as handle:
                handle.write(TRACE_MODULE.replace("# FIELDS", "# " + " ".join(TRACE_FIELDS)))
            sources += [os.path.join(args.root, path) for path in BENCH_FILES] + [trace_module]
            for path in sources:
                if not os.path.isfile(path):
                    raise CheckError(f"missing file {path}")

        # Run and judge each test
        for test in tests:
            if args.recorded:
                folder = os.path.join(recorded, test)
            else:
                folder, code = simulate(test, sources, args, out)
            log = read_log(os.path.join(folder, "sim.log"))
            stats = measure_ports(read_trace(os.path.join(folder, TRACE_FILE)))
            result.note(f"{test}: {os.path.relpath(folder, args.root)}")
            judge(test, log, stats, result)
            if not args.recorded and code != 0 and log["verdict"] == "PASS":
                raise CheckError(f"{test}: the simulator exited with {code} after BENCH PASS")
        status = 1 if result.failed else 0
    except CheckError as error:
        result.note(f"ERROR {error}")
        status = 2

    elapsed = time.time() - start
    line = f"port latency {args.name}: {['PASS', 'FAIL', 'ERROR'][status]} in {elapsed:.1f} s"
    if args.expect_fail is not None:
        wanted = sorted(name for name in args.expect_fail.split(",") if name)
        if status == 1 and sorted(result.failed) == wanted:
            line = (f"port latency {args.name}: {', '.join(wanted)} failed and nothing else, "
                    f"check seen to fail, in {elapsed:.1f} s")
            status = 0
        else:
            line += f"; the bad input must fail {', '.join(wanted)} alone, failed {', '.join(result.failed) or 'none'}"
            status = 1 if status != 2 else 2
    if args.expect_error:
        if status == 2:
            line = f"port latency {args.name}: could not run and said why, as the bad input must"
            status = 0
        else:
            line += "; the bad input must stop the check"
            status = 1
    result.note(line)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(result.lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
