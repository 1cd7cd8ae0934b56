#!/usr/bin/env python3
"""Directed testbench runs on a design description, with or without a patch"""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time

# runs are started and timed as in the shadow comparison
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CheckError as ModelError, write_cell_models
from shadow import run_one

PARTITION_DESIGNS = ["designs/ild_lane_bank.json", "designs/ild_queue.json"]


class CheckError(Exception):
    pass


def say(text):
    print(f"bench: {text}", flush=True)


def patched_copy(rtl, patch, out):
    target = os.path.join(out, "patched")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(rtl, os.path.join(target, "rtl"), ignore=shutil.ignore_patterns(".*"))
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", target, "-i", patch],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply to {rtl}: {result.stdout.strip()} {result.stderr.strip()}")
    return os.path.join(target, "rtl")


def git_show(root, commit, path):
    result = subprocess.run(["git", "-C", root, "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"git show {commit}:{path} failed: {result.stderr.strip()}")
    return result.stdout


def commit_copy(root, commit, design_path, out):
    """Write the design description of a commit and the files it names into a scratch folder."""
    target = os.path.join(out, "commit")
    shutil.rmtree(target, ignore_errors=True)
    design = json.loads(git_show(root, commit, design_path))
    for path in design["files"]:
        os.makedirs(os.path.join(target, os.path.dirname(path)), exist_ok=True)
        with open(os.path.join(target, path), "w") as handle:
            handle.write(git_show(root, commit, path))
    return [os.path.join(target, path) for path in design["files"]]


def failure_lines(log_path, count):
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle if "ERROR" in line or "Error" in line or line.startswith("BENCH FAIL")]
    return lines[:count] + [line for line in lines[count:] if line.startswith("BENCH FAIL")]


def verdict_of(log_path):
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "FAIL", sum("ERROR" in line or "Error" in line for line in lines)
    if any(line.strip() == "BENCH PASS" for line in lines):
        return "PASS", 0
    return "none", 0


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="exit 0 pass, 1 fail, 2 the check could not run")
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--design", help="design description whose files the bench drives")
    parser.add_argument("--commit", help="take the design description and its files from this commit, "
                                         "into a scratch folder")
    parser.add_argument("--netlist", help="routed top netlist in place of a design description, with the partitions "
                                          "as RTL and the kit's cell models")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--bench", required=True, help="bench file")
    parser.add_argument("--top", required=True, help="top module of the bench")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model, before the design")
    parser.add_argument("--tests", default="all", help="values of +test, one run each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", help="patch applied with -p1 to a copy of the folder of the design's RTL")
    parser.add_argument("--expect-fail", action="store_true",
                        help="a broken input: the check passes only if every run ends with BENCH FAIL")
    parser.add_argument("--show", type=int, default=0, help="error lines shown of each failing run")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", default=os.environ.get("BENCH_SIM", ""),
                        help="simulator command with the fields {files}, {top} and {seed}; +test and +seed are "
                             "appended")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    start = time.time()
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(os.path.join(out, "logs"))
    summary = []

    def note(text):
        say(text)
        summary.append(text)

    status = 0
    results = []
    try:
        if not args.sim:
            raise CheckError("no simulator command: give --sim or BENCH_SIM")
        if bool(args.design) == bool(args.netlist):
            raise CheckError("give either --design or --netlist")
        if args.commit and not args.design:
            raise CheckError("--commit needs --design")
        if args.netlist:
            if args.patch:
                raise CheckError("--patch needs a design description")
            files = []
            for name in PARTITION_DESIGNS:
                with open(os.path.join(root, name)) as handle:
                    files += [f for f in json.load(handle)["files"] if f not in files]
            netlist = os.path.join(root, args.netlist)
            if not os.path.isfile(netlist):
                raise CheckError(f"missing netlist {netlist}")
            cells = os.path.join(out, "cells.v")
            count = write_cell_models(args.kit_models, [os.path.join(root, m) for m in args.model], cells)
            say(f"{count} cell models written to {cells}")
            files += [netlist, cells]
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(netlist)))
            note(f"design: {args.netlist} ({stamp}) with the partitions' RTL of {' and '.join(PARTITION_DESIGNS)}")
        elif args.commit:
            files = commit_copy(root, args.commit, args.design, out)
            note(f"design: {args.design} of commit {args.commit}, in {os.path.dirname(files[0])}")
        else:
            with open(os.path.join(root, args.design)) as handle:
                design = json.load(handle)
            files = design["files"]
        rtl = os.path.dirname(files[0])
        if args.patch:
            copy = patched_copy(os.path.join(root, rtl), os.path.join(root, args.patch), out)
            files = [os.path.join(copy, os.path.relpath(f, rtl)) if os.path.dirname(f) == rtl else f for f in files]
            note(f"design: {args.design} with {args.patch} applied to a copy of {rtl}")
        elif args.design and not args.commit:
            note(f"design: {args.design}")
        sources = [os.path.join(root, f) for f in args.model + files + [args.bench]]
        for path in sources:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        file_list = os.path.join(out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(sources) + "\n")

        tests = args.tests.split()
        if not tests:
            raise CheckError("no test given")
        note(f"{len(tests)} runs of {args.top}, seed {args.seed}, {args.jobs} side by side")

        def launch(test):
            command = (args.sim.format(files=file_list, top=args.top, seed=args.seed)
                       + f" +test={test} +seed={args.seed}")
            log_path = os.path.join(out, "logs", f"{test}_{args.seed}.log")
            code, problem, seconds = run_one(command, root, log_path, args.timeout)
            return test, code, problem, seconds, log_path

        note(f"{'run':16s} bench  exit  seconds  errors")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for test, code, problem, seconds, log_path in pool.map(launch, tests):
                if problem:
                    note(f"{test:16s} ERROR  {problem}, see {log_path}")
                    results.append((test, "none"))
                    continue
                verdict, count = verdict_of(log_path)
                note(f"{test:16s} {verdict:5s}  {code:4d}  {seconds:7.1f}  {count:6d}")
                if verdict == "FAIL" and args.show:
                    for line in failure_lines(log_path, args.show):
                        note(f"  {test}: {line}")
                if verdict == "PASS" and code != 0:
                    verdict = "FAIL"
                results.append((test, verdict))
    except (CheckError, ModelError) as error:
        note(f"ERROR {error}")
        status = 2

    elapsed = time.time() - start
    unread = [test for test, verdict in results if verdict == "none"]
    passed = [test for test, verdict in results if verdict == "PASS"]
    failed = [test for test, verdict in results if verdict == "FAIL"]
    if status == 2 or unread:
        line = f"bench: ERROR in {elapsed:.1f} s; no verdict from {', '.join(unread) or 'any run'}"
        status = 2
    elif args.expect_fail:
        if passed:
            line = f"bench: FAIL in {elapsed:.1f} s; the broken input passed {', '.join(passed)}"
            status = 1
        else:
            line = f"bench: the broken input fails every run ({', '.join(failed)}), as it must; in {elapsed:.1f} s"
    elif failed:
        line = f"bench: FAIL in {elapsed:.1f} s; {', '.join(failed)}"
        status = 1
    else:
        line = f"bench: PASS, {len(passed)} runs, in {elapsed:.1f} s"
    summary.append(line)
    print(line, flush=True)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
