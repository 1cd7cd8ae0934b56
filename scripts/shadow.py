#!/usr/bin/env python3
"""Shadow comparison of the lane bank, queue and top against a release"""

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

RELEASE_SUFFIX = "_release"
MODELS = ["models/ICG_ASAP7_75t_SL.sv", "models/ICGx1_ASAP7_75t_R.sv", "models/fakeregfile_32x46.sv"]
OCCUPANCY = "tests/shadow/ild_bank_occupancy.sv"

# Module, design file, shadow and instance count of each level
LEVELS = {
    "bank": {"module": "ild_lane_bank", "design": "designs/ild_lane_bank.json",
             "shadow": "tests/shadow/ild_bank_shadow.sv", "instances": 4},
    "queue": {"module": "ild_queue", "design": "designs/ild_queue.json",
              "shadow": "tests/shadow/ild_queue_shadow.sv", "instances": 1},
    "top": {"module": "ild_top", "design": "design.json",
            "shadow": "tests/shadow/ild_top_shadow.sv", "instances": 1},
}
ORDER = ["top", "queue", "bank"]


class CheckError(Exception):
    pass


def say(text):
    print(f"shadow: {text}", flush=True)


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

def patch_files(patch):
    """Files that a patch changes, as its +++ lines name them."""
    names = re.findall(r"^\+\+\+ b/(\S+)", open(patch, errors="replace").read(), re.M)
    if not names:
        raise CheckError(f"{patch} names no file as +++ b/PATH")
    return names


def release_rtl(root, commit, levels, out, patches=()):
    """Write the release files of the levels, patched and with renamed modules; return their paths."""
    try:
        full = git(root, "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}").strip()
    except CheckError:
        raise CheckError(f"release commit {commit} is not in this clone; a shallow clone needs "
                         f"'git fetch --unshallow' before this check can run")

    # take the union of the levels' file lists, the top's order first
    files = []
    for level in sorted(levels, key=ORDER.index):
        design = json.loads(git(root, "show", f"{full}:{LEVELS[level]['design']}"))
        files.extend(f for f in design["files"] if f not in files)
    texts = {path: git(root, "show", f"{full}:{path}") for path in files}

    # apply the reference patches to the release files in order, each without fuzz
    if patches:
        source = os.path.join(out, "release_source")
        shutil.rmtree(source, ignore_errors=True)
        for patch in patches:
            for path in patch_files(patch):
                if path not in texts:
                    texts[path] = git(root, "show", f"{full}:{path}")
        for path, text in texts.items():
            os.makedirs(os.path.join(source, os.path.dirname(path)), exist_ok=True)
            with open(os.path.join(source, path), "w") as handle:
                handle.write(text)
        for patch in patches:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                                     "-d", source, "-i", patch], capture_output=True, text=True)
            if result.returncode != 0:
                raise CheckError(f"{patch} does not apply to the release files of {full[:7]}: "
                                 f"{result.stdout.strip()} {result.stderr.strip()}")
        for path in files:
            with open(os.path.join(source, path)) as handle:
                texts[path] = handle.read()

    # rename every module and package that the release files declare
    names = set()
    for text in (texts[path] for path in files):
        names.update(re.findall(r"^\s*(?:module|package|interface)\s+(\w+)", text, re.M))
    for level in levels:
        if LEVELS[level]["module"] not in names:
            raise CheckError(f"no module {LEVELS[level]['module']} in the release files of {full[:7]}")
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")

    folder = os.path.join(out, "release")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    paths = []
    for path in files:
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


def instance_name(level, path):
    match = re.search(r"u_bank(\d)", path)
    if level == "bank" and match:
        return f"bank{match.group(1)}"
    return level if level != "bank" else path


def read_run(log_path, occupancy):
    """Bench verdict, shadow counts per level and instance, and, if asked, occupancy per bank."""
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    verdict = "FAIL" if "BENCH FAIL" in text else "PASS" if "BENCH PASS" in text else "none"
    result = {"verdict": verdict, "shadow": {level: {} for level in LEVELS}, "ports": set(),
              "first": [], "occupancy": {}}
    for match in re.finditer(r"^SHADOW (\w+) (\S+) cycles (\d+) mismatches (\d+)", text, re.M):
        level, path = match.group(1), match.group(2)
        if level in LEVELS:
            result["shadow"][level][instance_name(level, path)] = (int(match.group(3)), int(match.group(4)))
    for match in re.finditer(r"^SHADOW (\w+) \S+ port (\w+) mismatches \d+ first \d+", text, re.M):
        result["ports"].add(f"{match.group(1)}:{match.group(2)}")
    result["first"] = re.findall(r"\w+ shadow \S+: port .*", text)[:3]
    if occupancy:
        for match in re.finditer(r"^OCCUPANCY (\S+) tails (\d+) rewrites (\d+) resolved (\d+) outstanding (\d+)",
                                 text, re.M):
            result["occupancy"][instance_name("bank", match.group(1))] = tuple(int(x) for x in match.groups()[1:])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="exit 0 pass, 1 fail, 2 the check could not run")
    parser.add_argument("--root", default=".", help="project folder")
    parser.add_argument("--reference", required=True, help="release commit")
    parser.add_argument("--release-name", default="the release", help="name of the release in messages")
    parser.add_argument("--levels", default="bank", help="levels compared, such as bank or bank,queue,top")
    parser.add_argument("--tests", default="workload latency random prefix bubble lone redirect backpressure "
                                           "parity reset_core reset_apb apb")
    parser.add_argument("--seeds", default="1-3", help="seeds, such as 1-3 or 1,4")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    parser.add_argument("--out", default="build/shadow/main")
    parser.add_argument("--patch", help="patch applied to a copy of rtl/ before the runs")
    parser.add_argument("--reference-patch", action="append", default=[],
                        help="patch applied to the release files before the renaming, in the order given; "
                             "repeatable")
    parser.add_argument("--occupancy", action="store_true", help="record the release bank's store occupancies")
    parser.add_argument("--bench", help="another bench file in place of the design's bench files")
    parser.add_argument("--bench-top", help="top module of --bench")
    parser.add_argument("--expect-mismatch", help="LEVEL:PORT, the one port that must differ; the check then "
                                                  "passes only if the shadows report it and no other")
    parser.add_argument("--require", action="append", default=[],
                        help="NAME=N: the largest occupancy NAME (tails, rewrites, outstanding) over all runs "
                             "must equal N")
    parser.add_argument("--expect-fail", action="store_true",
                        help="a broken input: the check passes only if the runs fail")
    parser.add_argument("--sim", default=os.environ.get("SHADOW_SIM", ""), help="simulator command with the fields {files}, {top} and {seed}; +test and +seed are appended")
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
    broken_runs = []
    level_failures = {}
    ports_seen = set()
    occupancy_rows = []
    levels = []
    runs = []
    try:
        asked = [level for level in args.levels.split(",") if level]
        for level in asked:
            if level not in LEVELS:
                raise CheckError(f"unknown level {level}; the levels are {', '.join(LEVELS)}")
        if not asked:
            raise CheckError("no level given")
        levels = sorted(set(asked), key=ORDER.index)[::-1]
        level_failures = {level: [] for level in levels}
        if args.occupancy and "bank" not in levels:
            raise CheckError("--occupancy needs the bank level")
        if args.expect_mismatch and args.expect_mismatch.split(":")[0] not in levels:
            raise CheckError(f"--expect-mismatch {args.expect_mismatch} names no level of the run")
        if not args.sim:
            raise CheckError("no simulator command: give --sim or SHADOW_SIM")
        reference_patches = [os.path.join(root, p) for p in args.reference_patch]
        for path in reference_patches:
            if not os.path.isfile(path):
                raise CheckError(f"missing reference patch {path}")
        full, names, release_files = release_rtl(root, args.reference, levels, out, reference_patches)
        note(f"{args.release_name} from commit {full[:7]}: {', '.join(names)} renamed with {RELEASE_SUFFIX}")
        used = {os.path.relpath(p, os.path.join(out, "release")) for p in release_files}
        for patch, path in zip(args.reference_patch, reference_patches):
            touched = [f for f in patch_files(path) if os.path.basename(f) in used]
            where = ", ".join(touched) if touched else "no file of these levels"
            note(f"{args.release_name}: {patch} applied ({where})")
        if not args.reference_patch:
            note(f"{args.release_name}: no reference patch")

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
        harness = [os.path.join(root, LEVELS[level]["shadow"]) for level in levels]
        if "bank" in levels:
            harness.insert(0, os.path.join(root, OCCUPANCY))
        sources = [os.path.join(root, m) for m in MODELS] + design_files + release_files + harness + bench_files
        for path in sources:
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        file_list = os.path.join(out, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(sources) + "\n")

        runs = [(test, seed) for test in args.tests.split() for seed in parse_seeds(args.seeds)]
        note(f"{len(runs)} runs of {bench_top}, {args.jobs} side by side, levels {', '.join(levels)}")
        os.makedirs(os.path.join(out, "logs"), exist_ok=True)

        def launch(run):
            test, seed = run
            command = args.sim.format(files=file_list, top=bench_top, seed=seed) + f" +test={test} +seed={seed}"
            log_path = os.path.join(out, "logs", f"{test}_{seed}.log")
            code, problem, seconds = run_one(command, root, log_path, args.timeout)
            return run, code, problem, seconds, log_path

        columns = "".join(f"  {level:>6s}" for level in levels)
        note(f"run                  bench  exit  seconds  cycles{columns}  ports")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for (test, seed), code, problem, seconds, log_path in pool.map(launch, runs):
                name = f"{test}/{seed}"
                if problem:
                    note(f"{name:20s} ERROR  {problem}, see {log_path}")
                    failures.append(name)
                    for level in levels:
                        level_failures[level].append(name)
                    status = 2
                    continue
                result = read_run(log_path, args.occupancy)
                shadow = result["shadow"]
                cycles = max((c for level in levels for c, _ in shadow[level].values()), default=0)
                counts = {level: sum(m for _, m in shadow[level].values()) for level in levels}
                ports = sorted(result["ports"])
                ports_seen.update(ports)
                verdict = result["verdict"]
                columns = "".join(f"  {counts[level]:6d}" for level in levels)
                note(f"{name:20s} {verdict:5s}  {code:4d}  {seconds:7.1f}  {cycles:6d}{columns}  "
                     f"{','.join(ports) or '-'}")
                for line in result["first"]:
                    note(f"    {line}")

                # judge each level of the run: missing counts first, then mismatches
                problems = {level: [] for level in levels}
                for level in levels:
                    expected = LEVELS[level]["instances"]
                    if len(shadow[level]) != expected:
                        problems[level].append(f"{level} shadow counts from {len(shadow[level])} of {expected} "
                                               f"instances")
                    elif min(c for c, _ in shadow[level].values()) == 0:
                        problems[level].append(f"{level} shadow compared no cycle")
                if args.occupancy and len(result["occupancy"]) != LEVELS["bank"]["instances"]:
                    problems["bank"].append(f"occupancy from {len(result['occupancy'])} of "
                                            f"{LEVELS['bank']['instances']} banks")
                if any(problems.values()):
                    broken_runs.append(name)
                for level in levels:
                    if args.expect_mismatch is None and counts[level]:
                        problems[level].append(f"{counts[level]} mismatches at the {level}")
                bench_problem = []
                if args.expect_mismatch is None and (verdict != "PASS" or code != 0):
                    bench_problem.append(f"bench {verdict}, exit {code}")
                for problem in bench_problem + [p for level in levels for p in problems[level]]:
                    note(f"    {name}: {problem}")
                for level in levels:
                    if problems[level] or bench_problem:
                        level_failures[level].append(name)
                if bench_problem or any(problems.values()):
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
            for requirement in args.require:
                label, _, wanted = requirement.partition("=")
                index = {"tails": 0, "rewrites": 1, "resolved": 2, "outstanding": 3}.get(label)
                if index is None or not wanted.isdigit():
                    raise CheckError(f"unreadable requirement {requirement}")
                if largest[index] != int(wanted):
                    note(f"    {label}: largest {largest[index]}, required {wanted}")
                    failures.append(f"{label} {largest[index]}")
                    level_failures["bank"].append(f"{label} {largest[index]}")
                    status = max(status, 1)
        elif args.require:
            raise CheckError("--require needs occupancy counts, and no run gave any")
    except CheckError as error:
        note(f"ERROR {error}")
        status = 2

    elapsed = time.time() - start
    lines = []
    if (args.expect_fail or args.expect_mismatch is not None) and status != 2 and broken_runs:
        lines.append(f"shadow: FAIL in {elapsed:.1f} s; shadow counts missing in {', '.join(broken_runs)}")
        status = 1
    elif args.expect_fail and status != 2:
        if status == 1:
            lines.append(f"shadow: the broken input fails ({', '.join(failures)}), as it must; in {elapsed:.1f} s")
            status = 0
        else:
            lines.append(f"shadow: FAIL in {elapsed:.1f} s; the broken input passed")
            status = 1
    elif args.expect_mismatch is not None and status != 2:
        if ports_seen == {args.expect_mismatch}:
            lines.append(f"shadow: {args.expect_mismatch} differs and no other port, as it must; "
                         f"check seen to fail, in {elapsed:.1f} s")
            status = 0
        else:
            lines.append(f"shadow: FAIL in {elapsed:.1f} s; the broken design must differ at "
                         f"{args.expect_mismatch} alone, differed at {sorted(ports_seen) or 'no port'}")
            status = 1
    else:
        for level in levels:
            count = LEVELS[level]["instances"]
            what = f"every output of every {level}" if count > 1 else f"every output of the {level}"
            if status == 2:
                lines.append(f"shadow {level}: ERROR, the check could not run")
            elif level_failures[level]:
                lines.append(f"shadow {level}: FAIL in {', '.join(level_failures[level])}")
            else:
                lines.append(f"shadow {level}: PASS, {what} equal to {args.release_name} in every cycle "
                             f"of {len(runs)} runs")
        verdict = "PASS" if status == 0 else "FAIL" if status == 1 else "ERROR"
        lines.append(f"shadow: {verdict} in {elapsed:.1f} s")
    for line in lines:
        summary.append(line)
        print(line, flush=True)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
