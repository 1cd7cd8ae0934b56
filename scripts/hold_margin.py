#!/usr/bin/env python3
"""Hold margin of one level from its repair estimate and the sign-off extraction."""

import argparse
import math
import sys

CLASSES = ("scan", "port", "register")
CLASS_NAMES = {"scan": "scan shift", "port": "port", "register": "register to register"}
HEADER = ["endpoint", "startpoint", "class", "slack_ps"]
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")


class InputError(Exception):
    pass


def read_slacks(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or fields[2] not in CLASSES:
                raise ValueError
            slack = float(fields[3])
            if not math.isfinite(slack):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}, line {number}: cannot read '{line}'")
        if fields[0] in slacks:
            raise InputError(f"{path}, line {number}: endpoint {fields[0]} is listed twice")
        slacks[fields[0]] = (fields[2], slack)
    print(f"hold margin: {len(slacks)} endpoints read from {path}")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    rank = max(0, math.ceil(fraction * len(ordered)) - 1)
    return ordered[rank]


def summary(values):
    return {
        "count": len(values),
        "mean": sum(values) / len(values),
        "worst": max(values),
        "p95": percentile(values, 0.95),
    }


def flat_slacks(flat, instances, endpoints):
    worst = {}
    missing = []
    for endpoint in endpoints:
        found = [flat[f"{instance}/{endpoint}"][1] for instance in instances if f"{instance}/{endpoint}" in flat]
        if len(found) != len(instances):
            missing.append(endpoint)
        else:
            worst[endpoint] = min(found)
    return worst, missing


def pair(window, other, name):
    missing = [endpoint for endpoint in window if endpoint not in other]
    if missing:
        raise InputError(f"{len(missing)} endpoints of the estimate are not in the {name} timing, "
                         f"such as {missing[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--stage", required=True, help="name of the estimating stage")
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--block", help="the partition alone, on the parasitics of the flat run")
    parser.add_argument("--flat")
    parser.add_argument("--margin", type=float, default=12.0)
    parser.add_argument("--window", type=float, default=25.0)
    parser.add_argument("--endpoints", required=True, help="TSV of every endpoint compared")
    parser.add_argument("--classes", required=True, help="TSV of the figures per class")
    args = parser.parse_args()
    if (args.block is None) != (args.flat is None):
        parser.error("--block and --flat go together")

    try:
        estimate = read_slacks(args.estimate)
        extracted = read_slacks(args.extracted)
        limit = args.margin + args.window
        window = {endpoint: value for endpoint, value in estimate.items() if value[1] <= limit}
        print(f"hold margin: {len(window)} endpoints of {args.level} estimated at or under {limit:g} ps")
        pair(window, extracted, "extracted")

        flat_difference = {}
        if args.flat:
            block = read_slacks(args.block)
            flat = read_slacks(args.flat)
            pair(window, block, "block")
            instances = BANKS if args.level == "ild_lane_bank" else ("u_queue",)
            worst, missing = flat_slacks(flat, instances, window)
            if missing:
                raise InputError(f"{len(missing)} endpoints are not in the flat timing of every "
                                 f"{args.level} instance, such as {missing[0]}")
            flat_difference = {endpoint: block[endpoint][1] - worst[endpoint] for endpoint in window}

        rows = []
        differences = {name: [] for name in CLASSES}
        flat_by_class = {name: [] for name in CLASSES}
        for endpoint, (class_name, slack) in sorted(window.items()):
            difference = slack - extracted[endpoint][1]
            differences[class_name].append(difference)
            flat_value = flat_difference.get(endpoint)
            if flat_value is not None:
                flat_by_class[class_name].append(flat_value)
            rows.append((endpoint, class_name, slack, extracted[endpoint][1], difference, flat_value))

        empty = [name for name in CLASSES if not differences[name]]
        if empty:
            raise InputError(f"no endpoint of {args.level} in the class {', '.join(empty)}")
    except InputError as error:
        print(f"hold margin, {args.level}, release {args.release}: {error}", file=sys.stderr)
        return 1

    # Per endpoint
    with open(args.endpoints, "w") as stream:
        print("endpoint\tclass\testimate_ps\textracted_ps\tdifference_ps\tblock_minus_flat_ps", file=stream)
        for endpoint, class_name, slack, slack_extracted, difference, flat_value in rows:
            flat_text = "" if flat_value is None else f"{flat_value:.2f}"
            print(f"{endpoint}\t{class_name}\t{slack:.2f}\t{slack_extracted:.2f}\t{difference:.2f}\t{flat_text}",
                  file=stream)

    # Per class, and the margin from the class with the worst 95th percentile
    figures = {name: summary(differences[name]) for name in CLASSES}
    flat_figures = {name: summary(flat_by_class[name]) for name in CLASSES if flat_by_class[name]}
    worst_class = max(CLASSES, key=lambda name: figures[name]["p95"])
    derived = max(0.0, figures[worst_class]["p95"])
    if args.flat:
        derived += max(0.0, flat_figures[worst_class]["p95"])
    # The level's own sign-off sees the first figure, flat timing the sum
    single = max(max(row[4], row[4] + (row[5] or 0.0)) for row in rows)
    with open(args.classes, "w") as stream:
        print("level\trelease\tstage\tclass\tcount\tmean_ps\tworst_ps\tp95_ps\t"
              "flat_mean_ps\tflat_worst_ps\tflat_p95_ps", file=stream)
        for name in CLASSES:
            item = figures[name]
            flat_text = "\t\t"
            if name in flat_figures:
                flat_item = flat_figures[name]
                flat_text = f"{flat_item['mean']:.2f}\t{flat_item['worst']:.2f}\t{flat_item['p95']:.2f}"
            print(f"{args.level}\t{args.release}\t{args.stage}\t{name}\t{item['count']}\t{item['mean']:.2f}\t"
                  f"{item['worst']:.2f}\t{item['p95']:.2f}\t{flat_text}", file=stream)
        print(f"{args.level}\t{args.release}\t{args.stage}\tmargin\t{len(rows)}\t{derived:.2f}\t{single:.2f}\t"
              f"{worst_class}\t\t\t", file=stream)

    for name in CLASSES:
        item = figures[name]
        line = (f"hold margin, {args.level}, release {args.release}, {CLASS_NAMES[name]}: {item['count']} endpoints, "
                f"estimate minus extraction mean {item['mean']:.2f} ps, worst {item['worst']:.2f} ps, "
                f"95th percentile {item['p95']:.2f} ps")
        if name in flat_figures:
            line += f", block minus flat 95th percentile {flat_figures[name]['p95']:.2f} ps"
        print(line)
    print(f"hold margin, {args.level}, release {args.release}: derived margin {derived:.2f} ps from the "
          f"{CLASS_NAMES[worst_class]} class, the worst single endpoint needs {single:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
