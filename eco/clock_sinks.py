#!/usr/bin/env python3
"""Clock arrivals at an ECO's new registers against the start layout's own registers"""

import argparse
import json
import os
import sys
import time


class CheckError(Exception):
    pass


def say(text):
    print(f"clock sinks: {text}", flush=True)


def pairs(values, what):
    found = {}
    for value in values:
        corner, _, text = value.partition("=")
        if not corner or not text:
            raise CheckError(f"--{what} takes CORNER=VALUE, not {value}")
        found[corner] = text
    return found


def read_arrivals(path, clock):
    """{cell: arrival or None} of one clock's register clock pins, from a session's table"""
    if not os.path.isfile(path):
        raise CheckError(f"missing arrival table {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["clock", "pin", "master", "arrival_ps"]:
        raise CheckError(f"{path}: unexpected first line")
    arrivals = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or "/" not in fields[1]:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        if fields[0] != clock:
            continue
        cell = fields[1].rsplit("/", 1)[0].replace("\\", "")
        if cell in arrivals:
            raise CheckError(f"{path}:{number}: {cell} is listed twice")
        try:
            arrivals[cell] = None if fields[3] == "none" else float(fields[3])
        except ValueError:
            raise CheckError(f"{path}:{number}: arrival '{fields[3]}' is not a number")
    if not arrivals:
        raise CheckError(f"{path} holds no register of clock {clock}")
    return arrivals


def read_new(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing join summary {path}")
    try:
        with open(path) as handle:
            names = json.load(handle)["new_registers"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: no list of new registers ({error})")
    if not names:
        raise CheckError(f"{path}: the list of new registers is empty")
    return [name.replace("\\", "") for name in names]


def spread(values):
    return min(values), max(values), sum(values) / len(values)


def judge(corner, start_path, eco_path, new, clock, override, note):
    """Whether every new register's arrival lies within the start's range at one corner"""
    start = read_arrivals(start_path, clock)
    eco = read_arrivals(eco_path, clock)
    timed = [value for value in start.values() if value is not None]
    if not timed:
        raise CheckError(f"{start_path}: no timed register of {clock}")
    low, high, mean = spread(timed)
    note(f"{corner}: start {len(timed)} registers of {clock} from {low:.1f} to {high:.1f} ps, mean {mean:.1f}, "
         f"spread {high - low:.1f} ps ({len(start) - len(timed)} untimed)")
    if override:
        try:
            low, high = (float(value) for value in override.split(":"))
        except ValueError:
            raise CheckError(f"range '{override}' of {corner} is not LOW:HIGH")
        note(f"{corner}: range given as {low:.1f} to {high:.1f} ps, in place of the start's")

    missing = [name for name in new if name not in eco]
    if missing:
        raise CheckError(f"{eco_path}: {len(missing)} new registers have no clock pin of {clock}, first {missing[0]}")
    untimed = [name for name in new if eco[name] is None]
    if untimed:
        raise CheckError(f"{eco_path}: {len(untimed)} new registers have no arrival, first {untimed[0]}")
    old = [value for name, value in eco.items() if name not in new and value is not None]
    if old:
        old_low, old_high, old_mean = spread(old)
        note(f"{corner}: ECO'd top, {len(old)} other registers from {old_low:.1f} to {old_high:.1f} ps, "
             f"mean {old_mean:.1f}, spread {old_high - old_low:.1f} ps")
    arrivals = sorted((eco[name], name) for name in new)
    new_low, new_high, new_mean = spread([value for value, _ in arrivals])
    whole = [value for value in eco.values() if value is not None]
    note(f"{corner}: {len(new)} new registers from {new_low:.1f} ({arrivals[0][1]}) to {new_high:.1f} ps "
         f"({arrivals[-1][1]}), mean {new_mean:.1f}; the ECO'd top's registers spread "
         f"{max(whole) - min(whole):.1f} ps")
    outside = [(value, name) for value, name in arrivals if not low <= value <= high]
    for value, name in outside[:5]:
        note(f"{corner}:   {name} at {value:.1f} ps, outside {low:.1f} to {high:.1f}")
    text = (f"{len(new) - len(outside)} of {len(new)} new registers within {low:.1f} to {high:.1f} ps, "
            f"least margin {min(new_low - low, high - new_high):+.1f} ps")
    note(f"{'PASS' if not outside else 'FAIL'}  {corner}: {text}")
    return not outside


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="exit 0 pass, 1 fail, 2 the check could not run")
    parser.add_argument("--start", action="append", default=[], help="CORNER=arrival table of the start layout")
    parser.add_argument("--eco", action="append", default=[], help="CORNER=arrival table of the ECO'd layout")
    parser.add_argument("--summary", required=True, help="join summary that lists the new registers")
    parser.add_argument("--clock", default="core_clk", help="clock of the new registers")
    parser.add_argument("--range", action="append", default=[], help="CORNER=LOW:HIGH in place of the start's range")
    parser.add_argument("--out", required=True, help="folder of the summary")
    parser.add_argument("--expect-fail", help="comma list of corners that must fail, and no others")
    args = parser.parse_args()

    begin = time.time()
    os.makedirs(args.out, exist_ok=True)
    lines = []

    def note(text):
        say(text)
        lines.append(text)

    failed = []
    try:
        starts, ecos, ranges = pairs(args.start, "start"), pairs(args.eco, "eco"), pairs(args.range, "range")
        if not starts or sorted(starts) != sorted(ecos):
            raise CheckError(f"corners of the start ({', '.join(starts) or 'none'}) and of the ECO "
                             f"({', '.join(ecos) or 'none'}) differ")
        unknown = sorted(set(ranges) - set(starts))
        if unknown:
            raise CheckError(f"range given for {', '.join(unknown)}, which has no tables")
        new = read_new(args.summary)
        note(f"{len(new)} new registers of {args.summary}, clock {args.clock}")
        for corner in starts:
            if not judge(corner, starts[corner], ecos[corner], new, args.clock, ranges.get(corner), note):
                failed.append(corner)
        status = 1 if failed else 0
    except CheckError as error:
        note(f"ERROR {error}")
        status = 2

    line = f"{['PASS', 'FAIL', 'ERROR'][status]} in {time.time() - begin:.1f} s"
    if args.expect_fail is not None:
        wanted = sorted(corner for corner in args.expect_fail.split(",") if corner)
        if status == 1 and sorted(failed) == wanted:
            line = f"{', '.join(wanted)} failed and no other corner, check seen to fail"
            status = 0
        else:
            line += f"; the bad input must fail {', '.join(wanted)} alone, failed {', '.join(failed) or 'none'}"
            status = 2 if status == 2 else 1
    note(line)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
