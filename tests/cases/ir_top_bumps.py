#!/usr/bin/env python3
"""Copy of the top's bump file with one rail's sources dropped, all of them or those east of a line."""

import argparse
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("bumps", type=Path)
parser.add_argument("out", type=Path)
parser.add_argument("--net", required=True)
parser.add_argument("--east-of", type=float, help="drop only the sources east of this x (um)")
args = parser.parse_args()

with args.bumps.open("rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]
if args.net not in sources:
    raise SystemExit(f"{args.bumps} has no sources for {args.net}")

points = sources[args.net]
kept = [] if args.east_of is None else [point for point in points if point[1] <= args.east_of]
if len(kept) == len(points):
    raise SystemExit(f"no source of {args.net} lies east of {args.east_of} um")
if kept:
    sources[args.net] = kept
else:
    del sources[args.net]

lines = ["[power]"]
for net, net_points in sources.items():
    lines.append(f"sources.{net} = [")
    lines += [f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in net_points]
    lines.append("]")
args.out.write_text("\n".join(lines) + "\n")
print(f"{args.out}: {len(points) - len(kept)} of {len(points)} sources of {args.net} dropped")
