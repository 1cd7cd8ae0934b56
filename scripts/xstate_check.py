#!/usr/bin/env python3
"""Four-state reset check of ild_top, on the RTL or on the placed netlists.

Runs tb/ild_xstate_tb.sv: resets held low with X-free clocks and idle inputs,
then released. In reset fetch_ready, dec_valid and apb_pready must be 0, and
after release no control output may be X or Z. The simulator command comes
from --sim or XSTATE_SIM, a template with the fields {files}, {top} and {seed}.

Exit codes: 0 pass, 1 fail, 2 the check could not run.
"""

import argparse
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

TB_TOP = "ild_xstate_tb"
SIGNALS = ["fetch_ready", "dec_valid", "dec_tid", "dec_count", "apb_pready", "apb_pslverr"]


def say(text):
    print(f"xstate: {text}", flush=True)


def rtl_sources(root, design, rtl_dir):
    with open(os.path.join(root, design)) as handle:
        files = json.load(handle)["files"]
    return [os.path.join(rtl_dir, os.path.relpath(f, "rtl")) if f.startswith("rtl/") else os.path.join(root, f)
            for f in files]


def mutated_rtl(root, patch, out):
    """Copy of rtl/ with the patch applied."""
    target = os.path.join(out, "mutant")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(target, "rtl"))
    try:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", target, "-i", patch],
                                capture_output=True, text=True, timeout=60)
    except OSError as error:
        raise CheckError(f"patch did not start: {error}")
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply to rtl/: {result.stdout.strip()} {result.stderr.strip()}")
    return os.path.join(target, "rtl")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--design", default="design.json", help="file list of the top")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate netlist in place of the RTL (top first, then the partitions)")
    parser.add_argument("--model", action="append", default=[], help="project cell or macro model")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ before the run")
    parser.add_argument("--tb", default="tb/ild_xstate_tb.sv")
    parser.add_argument("--name", default="rtl", help="run name, the folder under --out")
    parser.add_argument("--out", help="build folder (default build/dft/xstate)")
    parser.add_argument("--sim", default=os.environ.get("XSTATE_SIM", ""), help="simulator command template")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--expect-fail", help="comma list of outputs that must fail, and no others")
    args = parser.parse_args()

    start = time.time()
    root = os.path.abspath(args.root)
    out = os.path.join(os.path.abspath(args.out or os.path.join(root, "build", "dft", "xstate")), args.name)
    os.makedirs(out, exist_ok=True)
    summary = []
    failed = []

    def note(text):
        say(text)
        summary.append(text)

    try:
        if not args.sim:
            raise CheckError("no simulator command: give --sim or XSTATE_SIM")
        models = [os.path.join(root, m) for m in args.model]
        if args.netlist:
            netlists = [os.path.join(root, n) for n in args.netlist]
            sources = netlists + models
            cells = os.path.join(out, "cells.v")
            for path in netlists + models:
                if not os.path.isfile(path):
                    raise CheckError(f"missing file {path}")
            count = write_cell_models(args.kit_models, models, cells)
            say(f"{count} cell models written to {cells}")
            sources.append(cells)
            note(f"design: netlists {', '.join(os.path.relpath(n, root) for n in netlists)}")
        else:
            rtl_dir = os.path.join(root, "rtl")
            if args.patch:
                rtl_dir = mutated_rtl(root, os.path.join(root, args.patch), out)
                note(f"design: RTL with {args.patch} applied, in {rtl_dir}")
            else:
                note("design: RTL of rtl/" if args.design == "design.json" else f"design: RTL of {args.design}")
            sources = rtl_sources(root, args.design, rtl_dir) + models
        sources.append(os.path.join(root, args.tb))
        for path in sources:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        file_list = os.path.join(out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(sources) + "\n")

        command = args.sim.format(files=file_list, top=TB_TOP, seed=args.seed)
        say(f"simulating: {command}")
        sim_start = time.time()
        log_path = os.path.join(out, "sim.log")
        result = run_sim(command, out, log_path, args.timeout)
        sim_time = time.time() - sim_start
        with open(log_path) as handle:
            log_text = handle.read()
        done = re.search(r"XSTATE_TB done errors (\d+)", log_text)
        if not done:
            tail = "\n".join(log_text.strip().splitlines()[-15:])
            raise CheckError(f"simulation ended (exit {result.returncode}) without finishing the bench:\n{tail}")
        note(f"simulation took {sim_time:.1f} s, exit {result.returncode}")

        rows = {}
        for match in re.finditer(r"XSTATE_TB signal (\w+) (reset|run) (\d+) samples (\d+) unknown (\d+) nonzero "
                                 r"(PASS|FAIL|info) first (-?[\d.]+)", log_text):
            name, phase, samples, unknown, nonzero, verdict, first = match.groups()
            rows[(name, phase)] = (int(samples), int(unknown), int(nonzero), verdict, float(first))
        note("output        phase  samples  X/Z  non-zero  result  first bad (ns)")
        for name in SIGNALS:
            for phase in ("reset", "run"):
                if (name, phase) not in rows:
                    raise CheckError(f"the bench gave no {phase} result for {name}")
                samples, unknown, nonzero, verdict, first = rows[(name, phase)]
                note(f"{name:12s}  {phase:5s}  {samples:7d}  {unknown:3d}  {nonzero:8d}  {verdict:6s}  "
                     f"{'-' if first < 0 else f'{first:.3f}'}")
                if verdict == "FAIL" and name not in failed:
                    failed.append(name)
        if (int(done.group(1)) != 0) != bool(failed) or (result.returncode != 0) != bool(failed):
            raise CheckError(f"bench verdict ({done.group(1)} errors, exit {result.returncode}) "
                             f"disagrees with its table ({len(failed)} failing)")
        note(f"{len(SIGNALS) - len(failed)} passed, {len(failed)} failed of {len(SIGNALS)} control outputs")
        status = 1 if failed else 0
    except CheckError as error:
        note(f"ERROR {error}")
        status = 2

    elapsed = time.time() - start
    line = f"xstate {args.name}: {dict(enumerate(['PASS', 'FAIL', 'ERROR']))[status]} in {elapsed:.1f} s"
    if args.expect_fail is not None:
        wanted = sorted(x for x in args.expect_fail.split(",") if x)
        if status == 1 and sorted(failed) == wanted:
            line = (f"xstate {args.name}: {', '.join(wanted)} failed and no other, as they must; "
                    f"check seen to fail, in {elapsed:.1f} s")
            status = 0
        else:
            line += f"; the broken input must fail {wanted} alone, failed {sorted(failed) or 'none'}"
            status = 1 if status != 2 else 2
    summary.append(line)
    say(line)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
