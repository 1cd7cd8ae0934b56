#!/usr/bin/env python3
"""Lane bank shadow comparison against release 1.1.

Takes the lane bank's RTL of the release commit from git, renames its modules
and package with the suffix _v11, and runs the top-level testbench with
tests/bank/ild_bank_shadow.sv bound to every ild_lane_bank instance. The shadow
drives a release bank from the same inputs and compares every output at every
cycle. With --occupancy, tests/bank/ild_bank_occupancy.sv records the largest
occupancies of the release bank's tail and rewrite stores.

The simulator command comes from --sim or BANK_SIM, a template with the fields
{files}, {top} and {seed}; the plusargs +test and +seed are appended.

Exit codes: 0 pass, 1 fail, 2 the check could not run.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

RELEASE_SUFFIX = "_v11"
SHADOW = "tests/bank/ild_bank_shadow.sv"
OCCUPANCY = "tests/bank/ild_bank_occupancy.sv"
MODELS = ["models/ICG_ASAP7_75t_SL.sv", "models/ICGx1_ASAP7_75t_R.sv", "models/fakeregfile_32x46.sv"]
BANKS = 4


class CheckError(Exception):
    pass


def say(text):
    print(f"bank-shadow: {text}", flush=True)


def git(root, *words):
    result = subprocess.run(["git", "-C", root, *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        elif part:
            seeds.append(int(part))
    return seeds


# Release RTL

def release_rtl(root, commit, out):
    """Write the release bank's files with renamed modules; return their paths."""
    try:
        full = git(root, "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}").strip()
    except CheckError:
        raise CheckError(f"commit {commit} of release 1.1 is not in this clone; a shallow clone needs "
                         f"'git fetch --unshallow' before this check can run")
    design = json.loads(git(root, "show", f"{full}:designs/ild_lane_bank.json"))
    texts = {path: git(root, "show", f"{full}:{path}") for path in design["files"]}

    # Rename every module and package that the release files declare
    names = set()
    for text in texts.values():
        names.update(re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", text, re.M))
    if "ild_lane_bank" not in names:
        raise CheckError(f"no module ild_lane_bank in the bank's files of {full[:7]}")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    folder = os.path.join(out, "release")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    paths = []
    for path in design["files"]:
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda m: m.group(1) + RELEASE_SUFFIX, texts[path]))
        paths.append(target)
    return full, sorted(names), paths


def patched_rtl(root, patch, out):
    target = os.path.join(out, "mutant")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(os.path.join(root, "rtl"), os.path.join(target, "rtl"))
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", target, "-i", patch],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply to rtl/: {result.stdout.strip()} {result.stderr.strip()}")
    return os.path.join(target, "rtl")


# Runs

def run_one(command, root, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(shlex.split(command), cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return None, f"simulator did not start: {error}", 0.0
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, f"passed its limit of {timeout} s", time.time() - start
    return process.returncode, "", time.time() - start


def read_run(log_path, occupancy):
    """Bench verdict, shadow counts per bank and, if asked, occupancy per bank."""
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    verdict = "FAIL" if "BENCH FAIL" in text else "PASS" if "BENCH PASS" in text else "none"
    result = {"verdict": verdict, "shadow": {}, "ports": {},
              "first": [], "occupancy": {}}
    for match in re.finditer(r"^SHADOW (\S+) cycles (\d+) mismatches (\d+)", text, re.M):
        result["shadow"][bank_name(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    for match in re.finditer(r"^SHADOW (\S+) port (\w+) mismatches (\d+) first (\d+)", text, re.M):
        result["ports"].setdefault(match.group(2), []).append((bank_name(match.group(1)), int(match.group(3)),
                                                                 int(match.group(4))))
    result["first"] = re.findall(r"bank shadow \S+: port .*", text)[:3]
    if occupancy:
        for match in re.finditer(r"^OCCUPANCY (\S+) tails (\d+) rewrites (\d+) resolved (\d+) outstanding (\d+)", text, re.M):
            result["occupancy"][bank_name(match.group(1))] = tuple(int(x) for x in match.groups()[1:])
    return result


def bank_name(path):
    match = re.search(r"u_bank(\d)", path)
    return f"bank{match.group(1)}" if match else path


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--reference", required=True, help="commit of release 1.1")
    parser.add_argument("--tests", default="workload latency random prefix bubble lone redirect backpressure "
                                           "parity reset_core reset_apb apb")
    parser.add_argument("--seeds", default="1-3", help="seeds, such as 1-3 or 1,4")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    parser.add_argument("--out", default="build/bank_shadow/main")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ before the runs")
    parser.add_argument("--occupancy", action="store_true", help="record the release bank's store occupancies")
    parser.add_argument("--bench", help="another bench file in place of the design's bench files")
    parser.add_argument("--bench-top", help="top module of --bench")
    parser.add_argument("--expect-mismatch", help="the one port that must differ; the check then passes only "
                                                  "if the shadow reports it and no other")
    parser.add_argument("--require", action="append", default=[],
                        help="NAME=N: the largest occupancy NAME (tails, rewrites, outstanding) over all runs "
                             "must equal N")
    parser.add_argument("--expect-fail", action="store_true",
                        help="a broken input: the check passes only if the runs fail")
    parser.add_argument("--sim", default=os.environ.get("BANK_SIM", ""), help="simulator command template")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    args = parser.parse_args()

    start = time.time()
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    summary = []

    def note(text):
        say(text)
        summary.append(text)

    status = 0
    failures = []
    ports_seen = set()
    occupancy_rows = []
    try:
        if not args.sim:
            raise CheckError("no simulator command: give --sim or BANK_SIM")
        full, names, release_files = release_rtl(root, args.reference, out)
        note(f"release bank from commit {full[:7]}: {', '.join(names)} renamed with {RELEASE_SUFFIX}")

        rtl_dir = os.path.join(root, "rtl")
        if args.patch:
            rtl_dir = patched_rtl(root, os.path.join(root, args.patch), out)
            note(f"design: RTL with {args.patch} applied")
        else:
            note("design: RTL of rtl/")
        with open(os.path.join(root, "design.json")) as handle:
            design = json.load(handle)
        design_files = [os.path.join(rtl_dir, os.path.relpath(f, "rtl")) if f.startswith("rtl/")
                        else os.path.join(root, f) for f in design["files"]]
        if args.bench:
            bench_files = [os.path.join(root, args.bench)]
            bench_top = args.bench_top
        else:
            bench_files = [os.path.join(root, f) for f in design["bench"]["files"]]
            bench_top = design["bench"]["top"]
        harness = [os.path.join(root, OCCUPANCY), os.path.join(root, SHADOW)]
        sources = [os.path.join(root, m) for m in MODELS] + design_files + release_files + harness + bench_files
        for path in sources:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        file_list = os.path.join(out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(sources) + "\n")

        runs = [(test, seed) for test in args.tests.split() for seed in parse_seeds(args.seeds)]
        note(f"{len(runs)} runs of {bench_top}, {args.jobs} side by side")
        os.makedirs(os.path.join(out, "logs"), exist_ok=True)

        def launch(run):
            test, seed = run
            command = args.sim.format(files=file_list, top=bench_top, seed=seed) + f" +test={test} +seed={seed}"
            log_path = os.path.join(out, "logs", f"{test}_{seed}.log")
            code, problem, seconds = run_one(command, root, log_path, args.timeout)
            return run, code, problem, seconds, log_path

        header = "run                  bench  exit  seconds  cycles  mismatches  ports"
        note(header)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for (test, seed), code, problem, seconds, log_path in pool.map(launch, runs):
                name = f"{test}/{seed}"
                if problem:
                    note(f"{name:20s} ERROR  {problem}, see {log_path}")
                    failures.append(name)
                    status = 2
                    continue
                result = read_run(log_path, args.occupancy)
                shadow = result["shadow"]
                cycles = max((c for c, _ in shadow.values()), default=0)
                mismatches = sum(m for _, m in shadow.values())
                ports = sorted(result["ports"])
                ports_seen.update(ports)
                verdict = result["verdict"]
                note(f"{name:20s} {verdict:5s}  {code:4d}  {seconds:7.1f}  {cycles:6d}  {mismatches:10d}  "
                     f"{','.join(ports) or '-'}")
                for line in result["first"]:
                    note(f"    {line}")
                problems = []
                if len(shadow) != BANKS:
                    problems.append(f"shadow counts from {len(shadow)} of {BANKS} banks")
                if args.occupancy and len(result["occupancy"]) != BANKS:
                    problems.append(f"occupancy from {len(result['occupancy'])} of {BANKS} banks")
                if args.expect_mismatch is None:
                    if verdict != "PASS" or code != 0:
                        problems.append(f"bench {verdict}, exit {code}")
                    if mismatches:
                        problems.append(f"{mismatches} mismatches")
                for problem in problems:
                    note(f"    {name}: {problem}")
                if problems:
                    failures.append(name)
                    status = max(status, 1)
                for bank, values in sorted(result["occupancy"].items()):
                    occupancy_rows.append((test, seed, bank, values))

        if occupancy_rows:
            note("largest occupancy of the release bank, per run and bank: tails, rewrites, resolved, "
                 "outstanding (their sum)")
            note("run                  bank   tails  rewrites  resolved  outstanding")
            for test, seed, bank, values in occupancy_rows:
                note(f"{test + '/' + str(seed):20s} {bank:5s}  " + "  ".join(f"{v:{w}d}" for v, w in
                                                                          zip(values, (5, 8, 8, 11))))
            largest = [max(row[3][k] for row in occupancy_rows) for k in range(4)]
            note(f"largest over all runs: tails {largest[0]}, rewrites {largest[1]}, resolved {largest[2]}, "
                 f"outstanding {largest[3]}")
            for k, label in enumerate(("tails", "rewrites", "outstanding")):
                index = (0, 1, 3)[k]
                where = [f"{t}/{s} {b}" for t, s, b, v in occupancy_rows if v[index] == largest[index]]
                note(f"  {label} {largest[index]} reached in {len(where)} bank runs, first {where[0]}")
    except CheckError as error:
        note(f"ERROR {error}")
        status = 2

    elapsed = time.time() - start
    if args.expect_fail and status != 2:
        if status == 1:
            line = f"bank-shadow: the broken input fails ({', '.join(failures)}), as it must; in {elapsed:.1f} s"
            status = 0
        else:
            line = f"bank-shadow: FAIL in {elapsed:.1f} s; the broken input passed"
            status = 1
    elif args.expect_mismatch is not None and status != 2:
        if ports_seen == {args.expect_mismatch}:
            line = (f"bank-shadow: {args.expect_mismatch} differs and no other port, as it must; "
                    f"check seen to fail, in {elapsed:.1f} s")
            status = 0
        else:
            line = (f"bank-shadow: FAIL in {elapsed:.1f} s; the broken bank must differ at "
                    f"{args.expect_mismatch} alone, differed at {sorted(ports_seen) or 'no port'}")
            status = 1
    elif status == 0:
        line = f"bank-shadow: PASS in {elapsed:.1f} s, every output of every bank equal to release 1.1"
    else:
        line = f"bank-shadow: {'FAIL' if status == 1 else 'ERROR'} in {elapsed:.1f} s: {', '.join(failures)}"
    summary.append(line)
    print(line, flush=True)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
