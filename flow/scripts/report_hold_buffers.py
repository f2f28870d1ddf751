#!/usr/bin/env python3
"""Tables of the hold-buffer report from the sessions of report_hold_buffers.tcl."""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

CLASSES = [
    "scan shift, same leaf",
    "scan shift, same gate group",
    "scan shift, across gate groups",
    "functional, same group",
    "functional, across groups",
    "SRAM input",
    "partition input",
    "port input",
    "port output",
]
SINK_ORDER = ["SI", "D", "register", "clock gate", "gate input", "macro pin", "port"]
WORST_COUNT = 20


class ReportError(Exception):
    pass


def read_rows(path):
    if not path.exists():
        raise ReportError(f"{path.name} is missing")
    with path.open(newline="") as stream:
        return list(csv.DictReader(stream))


def read_marker(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    return values


def session_error(log):
    if not log.exists():
        return f"{log.name} was not written"
    text = log.read_text(errors="replace").splitlines()
    errors = [line.strip() for line in text if line.startswith("[ERROR")]
    errors = errors or [line.strip() for line in text if line.startswith("Error")]
    return errors[-1] if errors else f"the session stopped early (see {log})"


def number(text):
    return float(text) if text not in ("", None) else None


def fmt(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def table(headers, rows):
    """Aligned text: numbers to the right, text to the left."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[i]) for row in cells]) for i, header in enumerate(headers)]
    right = [all(re.fullmatch(r"[-+]?[\d.]*", row[i]) for row in cells) for i in range(len(headers))]
    def line(values):
        return "  ".join(value.rjust(width) if align else value.ljust(width)
                         for value, width, align in zip(values, widths, right)).rstrip()
    return "\n".join([line(headers), line(["-" * width for width in widths])] + [line(row) for row in cells])


def write_csv(path, headers, rows):
    with path.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(headers)
        writer.writerows(rows)


def stats(values):
    values = [value for value in values if value is not None]
    if not values:
        return None, None, None
    return statistics.fmean(values), min(values), max(values)


def class_table(chains, owner):
    buffers = {}
    for end in owner.values():
        buffers[end] = buffers.get(end, 0) + 1
    names = CLASSES + sorted({chain["class"] for chain in chains} - set(CLASSES))
    rows = []
    for name in names + ["total"]:
        members = [chain for chain in chains if name in ("total", chain["class"])]
        if not members and name in ("SRAM input", "partition input"):
            continue
        launch = [number(chain["launch_ps"]) for chain in members]
        capture = [number(chain["capture_ps"]) for chain in members]
        skew = [c - l for l, c in zip(launch, capture) if l is not None and c is not None]
        slack = [number(chain["slack_ps"]) for chain in members]
        before = [number(chain["slack_without_hold_ps"]) for chain in members]
        launch_mean, launch_min, launch_max = stats(launch)
        capture_mean, capture_min, capture_max = stats(capture)
        slack_mean, slack_min, _ = stats(slack)
        _, before_min, _ = stats(before)
        rows.append([name, len(members), sum(buffers.get(chain["end_buffer"], 0) for chain in members),
                     fmt(launch_mean), fmt(launch_min), fmt(launch_max),
                     fmt(capture_mean), fmt(capture_min), fmt(capture_max),
                     fmt(statistics.fmean(skew) if skew else None),
                     fmt(slack_min), fmt(slack_mean), fmt(before_min)])
    headers = ["class", "chains", "buffers", "launch mean", "launch min", "launch max",
               "capture mean", "capture min", "capture max", "capture-launch mean",
               "worst slack", "mean slack", "worst slack without hold buffers"]
    return headers, rows


def sink_table(sinks, chains_by_end):
    counts = {}
    for sink in sinks:
        entry = counts.setdefault((sink["kind"], sink["detail"]), [0, set(), set(), 0])
        if sink["position"] == "end":
            entry[0] += 1
            entry[1].add(sink["buffer"])
            if chains_by_end[sink["buffer"]]["class"].startswith("scan shift"):
                entry[2].add(sink["buffer"])
        else:
            entry[3] += 1
    def order(item):
        (kind, detail), (pins, _, _, inside) = item
        first = next((i for i, name in enumerate(SINK_ORDER) if kind.startswith(name)), len(SINK_ORDER))
        return first, -pins - inside, detail
    rows = [[kind, detail, pins, len(ends), len(scan), inside, pins + inside]
            for (kind, detail), (pins, ends, scan, inside) in sorted(counts.items(), key=order)]
    return ["kind", "cell or pin", "pins at chain ends", "chains", "of them scan shift",
            "pins inside chains", "pins"], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--power", action="store_true", help="a power session at TT was run")
    args = parser.parse_args()
    folder = args.folder
    failures = []
    lines = []

    try:
        marker = folder / "timing.done"
        if not marker.exists():
            raise ReportError(f"the timing session at FF did not finish: {session_error(folder / 'timing.log')}")
        meta = read_marker(marker)
        chains = read_rows(folder / "chains.csv")
        buffers = read_rows(folder / "chain_buffers.csv")
        sinks = read_rows(folder / "chain_sinks.csv")
        groups = read_rows(folder / "cell_groups.csv")
    except ReportError as error:
        print(f"HOLD REPORT FAIL: {error}")
        return 1

    if len(chains) != int(meta["chains"]):
        failures.append(f"chains.csv holds {len(chains)} chains, the session found {meta['chains']}")
    if len(buffers) != int(meta["hold_buffers"]):
        failures.append(f"chain_buffers.csv holds {len(buffers)} buffers, the session found {meta['hold_buffers']}")

    # Each buffer counts once, with the chain of least slack among those it feeds
    chains_by_end = {chain["end_buffer"]: chain for chain in chains}
    def slack_key(end):
        value = number(chains_by_end.get(end, {}).get("slack_ps"))
        return float("-inf") if value is None else value
    owner = {}
    for row in buffers:
        ends = row["end_buffer"].split()
        if not ends or any(end not in chains_by_end for end in ends):
            failures.append(f"hold buffer {row['buffer']} belongs to no chain")
            continue
        owner[row["buffer"]] = min(ends, key=slack_key)

    lines.append(f"Hold buffers of {meta['level']} at FF")
    lines.append(f"database    {meta['database']}")
    lines.append(f"constraints {meta['sdc']} (scan_en free, propagated clocks)")
    lines.append(f"parasitics  {meta['parasitics']}")
    lines.append("")
    befores = [number(chain["slack_without_hold_ps"]) for chain in chains]
    befores = [value for value in befores if value is not None]
    lines.append(f"{meta['hold_buffers']} hold buffers in {meta['chains']} chains. {meta['feeding']} buffers drive "
                 f"another hold buffer, {meta['shared']} of them more than one, and {meta['mixed']} of them "
                 f"drive other pins too.")
    lines.append(f"Worst hold slack of the database {meta['worst_hold_ps']} ps ({meta['hold_endpoints']} endpoints "
                 f"below 0). Worst slack of a chain's path without its hold buffers, estimated by taking their "
                 f"cell delay off, {fmt(min(befores) if befores else None)} ps.")
    lines.append("")

    headers, rows = class_table(chains, owner)
    write_csv(folder / "classes.csv", headers, rows)
    lines.append("Chains by the worst min-delay path through their last buffer (clock arrivals and slack in ps)")
    lines.append("Launch is the early clock arrival at the launching clock pin (at a port, the port's arrival on "
                 "the path), capture the late arrival at the capturing clock pin.")
    lines.append(table(headers, rows))
    lines.append("")

    ranked = sorted((chain for chain in chains if number(chain.get("slack_without_hold_ps")) is not None),
                    key=lambda chain: number(chain["slack_without_hold_ps"]))[:WORST_COUNT]
    headers = ["end buffer", "buffers", "class", "chain delay", "hold buffers on path", "slack",
               "slack without hold buffers", "launch", "capture", "start", "end"]
    rows = [[chain["end_buffer"], chain["buffers"], chain["class"], chain["chain_delay_ps"],
             chain["path_hold_buffers"], chain["slack_ps"], chain["slack_without_hold_ps"], chain["launch_ps"],
             chain["capture_ps"], chain["start"], chain["end"]]
            for chain in ranked]
    write_csv(folder / "worst_chains.csv", headers, rows)
    lines.append(f"The {len(rows)} chains whose paths would have the least hold slack without their hold "
                 f"buffers (ps)")
    lines.append(table(headers, rows))
    lines.append("")

    headers, rows = sink_table(sinks, chains_by_end)
    write_csv(folder / "chain_ends.csv", headers, rows)
    lines.append("Pins that hold buffers drive, other than hold buffers, by kind. At chain ends, with the "
                 "chains and how many of those are scan shift by their path. Inside chains, where a buffer "
                 "also drives the next.")
    lines.append(table(headers, rows))
    lines.append("")

    total_cells = sum(int(row["cells"]) for row in groups)
    total_area = sum(float(row["area_um2"]) for row in groups)
    headers = ["group", "cells", "share %", "area um2", "area share %"]
    rows = [[row["group"], row["cells"], fmt(100 * int(row["cells"]) / total_cells), fmt(float(row["area_um2"])),
             fmt(100 * float(row["area_um2"]) / total_area)] for row in groups]
    rows.append(["total", total_cells, "100.0", fmt(total_area), "100.0"])
    write_csv(folder / "cells.csv", headers, rows)
    lines.append("Cells by function")
    lines.append(table(headers, rows))
    lines.append("")

    if int(meta["hold_buffers"]) != next(int(row["cells"]) for row in groups if row["group"] == "hold buffers"):
        failures.append("the cell count of the hold buffers differs from the chains' count")

    if args.power:
        try:
            marker = folder / "power.done"
            if not marker.exists():
                raise ReportError(f"power at TT was not measured: {session_error(folder / 'power.log')}")
            power_meta = read_marker(marker)
            power = read_rows(folder / "power_groups.csv")
            total = sum(float(row["total_mw"]) for row in power)
            headers = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
            rows = [[row["group"], row["cells"], fmt(float(row["internal_mw"]), 3),
                     fmt(float(row["switching_mw"]), 3), fmt(float(row["leakage_mw"]), 3),
                     fmt(float(row["total_mw"]), 3), fmt(100 * float(row["total_mw"]) / total if total else 0.0)]
                    for row in power]
            rows.append(["total", sum(int(row["cells"]) for row in power), "", "", "", fmt(total, 3), "100.0"])
            write_csv(folder / "power.csv", headers, rows)
            lines.append(f"Power at TT by group, on {power_meta['activity']} under {power_meta['scope']} "
                         f"({power_meta['annotated']} annotated), design total "
                         f"{float(power_meta['design_total_mw']):.3f} mW")
            lines.append(table(headers, rows))
            silent = [row["group"] for row in power if int(row["cells"]) and float(row["total_mw"]) == 0.0]
            if silent:
                lines.append(f"Groups with cells but no power: {', '.join(silent)}. Their Liberty carries no "
                             f"power, or their nets do not switch.")
            if abs(total - float(power_meta["design_total_mw"])) > 1e-3 * max(total, 1e-9):
                failures.append(f"the groups' power ({total:.3f} mW) differs from the design's "
                                f"({float(power_meta['design_total_mw']):.3f} mW)")
        except ReportError as error:
            failures.append(str(error))
    else:
        lines.append("Power at TT was not measured: no activity file was given (HOLD_ACTIVITY and "
                     "HOLD_ACTIVITY_SCOPE name sign-off's workload VCD or SAIF and the level's scope in it).")
    lines.append("")

    def count(kind, singular, plural):
        names = [chain["end_buffer"] for chain in chains if chain["class"] == kind]
        if names:
            failures.insert(0, f"{len(names)} {singular if len(names) == 1 else plural} ({names[0]}"
                               f"{' and others' if len(names) > 1 else ''})")
    count("unknown", "chain is not classified", "chains are not classified")
    count("no path", "chain has no timed path", "chains have no timed path")
    count("no sink", "chain ends without a sink", "chains end without a sink")

    print("\n".join(lines))
    if failures:
        print("HOLD REPORT FAIL: " + "; ".join(failures))
        return 1
    print("HOLD REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
