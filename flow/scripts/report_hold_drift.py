#!/usr/bin/env python3
"""Hold slack at FF on the same endpoints, from the tree stage's estimate to
the routed database's extraction, for the endpoints that hold repair left
near its margin."""

import argparse
import csv
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["endpoint", "slack_ps"]:
            sys.exit(f"HOLD DRIFT FAIL: {path} has columns {reader.fieldnames}")
        for row in reader:
            slacks[row["endpoint"]] = float(row["slack_ps"])
    if not slacks:
        sys.exit(f"HOLD DRIFT FAIL: no endpoint in {path}")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(fraction * (len(ordered) - 1))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimated")
    parser.add_argument("extracted")
    parser.add_argument("--margin", type=float, default=10.0, help="repair margin (ps)")
    parser.add_argument("--window", type=float, default=10.0,
                        help="endpoints within this of the margin at the tree stage (ps)")
    parser.add_argument("--min-matched", type=int, default=100)
    args = parser.parse_args()

    estimated = read_slacks(args.estimated)
    extracted = read_slacks(args.extracted)
    near = [name for name, slack in estimated.items()
            if args.margin - 1.0 <= slack <= args.margin + args.window and name in extracted]
    if len(near) < args.min_matched:
        sys.exit(f"HOLD DRIFT FAIL: only {len(near)} endpoints near the margin are found in both reports")

    drift = [extracted[name] - estimated[name] for name in near]
    after = [extracted[name] for name in near]
    every = [extracted[name] - estimated[name] for name in estimated if name in extracted]
    print(f"endpoints in both reports: {len(every)} of {len(estimated)} estimated, {len(extracted)} extracted")
    print(f"endpoints within {args.margin:.1f} to {args.margin + args.window:.1f} ps at the tree stage: {len(near)}")
    print("drift (extracted - estimated, ps) near the margin:")
    for label, fraction in (("min", 0.0), ("p1", 0.01), ("p5", 0.05), ("p10", 0.10), ("median", 0.5),
                            ("p90", 0.90), ("max", 1.0)):
        print(f"  {label:7s} {percentile(drift, fraction):8.2f}")
    print(f"  mean    {statistics.fmean(drift):8.2f}")
    print(f"extracted slack of those endpoints: min {min(after):.2f} ps, p1 {percentile(after, 0.01):.2f} ps")
    print(f"drift over every shared endpoint: median {percentile(every, 0.5):.2f} ps, "
          f"p1 {percentile(every, 0.01):.2f} ps")
    worst = sorted(near, key=lambda name: extracted[name] - estimated[name])[:10]
    print("largest losses:")
    for name in worst:
        print(f"  {name}: {estimated[name]:.2f} -> {extracted[name]:.2f} ps")
    print("HOLD DRIFT PASS")


if __name__ == "__main__":
    main()
