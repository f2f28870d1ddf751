#!/usr/bin/env python3
"""Worst setup paths at SS and hold paths at FF of one level's database, in each of its sign-off modes."""

import argparse
import concurrent.futures
import glob
import os
import subprocess
import sys
import tomllib
from pathlib import Path

from report_flat_timing import libraries

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ("clu_wedge", "clu_top")
CHECKS = {"SS": "setup", "FF": "hold"}
MACRO_CORNERS = {"SS": "slow", "FF": "fast"}
CLOCK_WIRES = {"clu_wedge": "-layer M5", "clu_top": "-layers {M2 M3 M4 M5}"}
FIELDS = ("mode", "corner", "check", "rank", "slack", "arrival", "launch", "capture",
          "launch_clock", "capture_clock", "startpoint", "endpoint")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--config", type=Path, help="sign-off configuration; default signoff/LEVEL.toml")
    parser.add_argument("--odb", type=Path, help="database; default the configuration's [files] odb")
    parser.add_argument("--signoff", type=Path,
                        help="sign-off output folder, whose parasitics/SS.spef and FF.spef are read; "
                             "default build/signoff/LEVEL")
    parser.add_argument("--spef", type=Path, help="one extracted SPEF for both corners, read instead of the sign-off folder's")
    parser.add_argument("--estimate", action="store_true",
                        help="placement parasitics, for a database that is not routed yet (no sign-off figures)")
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE",
                        help="a [vars] entry of the configuration, as signoff run -D gives it")
    parser.add_argument("--modes", help="default: every [[mode]] of the configuration")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--threads", type=int, default=2, help="sessions side by side, one thread each")
    parser.add_argument("--run", default="", help="name of the run, for the excerpt")
    parser.add_argument("--out", type=Path, required=True)
    return parser.parse_args()


def stop(message):
    print(f"WORST PATHS FAIL: {message}")
    sys.exit(1)


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def configuration(path, overrides):
    """Modes, macros, files and vars of a sign-off configuration and its includes, with vars expanded."""
    if not path.is_file():
        stop(f"{path} does not exist")
    merged = {"vars": {}, "files": {}, "mode": [], "macro": []}
    pending = [path]
    while pending:
        name = pending.pop(0)
        with open(name, "rb") as stream:
            try:
                table = tomllib.load(stream)
            except tomllib.TOMLDecodeError as error:
                stop(f"{name}: {error}")
        include = table.get("include", [])
        pending.extend(ROOT / name for name in ([include] if isinstance(include, str) else include))
        merged["vars"].update(table.get("vars", {}))
        merged["files"].update(table.get("files", {}))
        merged["mode"].extend(table.get("mode", []))
        merged["macro"].extend(table.get("macro", []))

    for entry in overrides:
        name, _, value = entry.partition("=")
        if name not in merged["vars"]:
            stop(f"--var {entry}: {path} has no var {name}")
        merged["vars"][name] = value
    words = dict(merged["vars"])
    words.update({name: os.environ[name] for name in ("FLOW_HOME", "PDK_ROOT") if name in os.environ})

    def expand(text):
        for name in sorted(words, key=len, reverse=True):
            text = text.replace(f"${name}", words[name])
        return text

    return merged, expand


def files(pattern, expand, what):
    """The existing files that a configuration path names, * allowed."""
    found = sorted(glob.glob(str(ROOT / expand(pattern))))
    if not found:
        stop(f"{what}: {expand(pattern)} does not exist")
    return found


def sessions(args, merged, expand):
    """One session for each mode and corner, with its SDC, vars and libraries."""
    modes = merged["mode"]
    if not modes:
        stop(f"{args.config} has no [[mode]]")
    chosen = args.modes.split(",") if args.modes else [mode["name"] for mode in modes]
    by_name = {mode["name"]: mode for mode in modes}
    for name in chosen:
        if name not in by_name:
            stop(f"mode {name} is not in {args.config} (its modes: {', '.join(by_name)})")
    corners = args.corners.split(",")
    for corner in corners:
        if corner not in CHECKS:
            stop(f"unknown corner {corner}; the corners are {', '.join(CHECKS)}")

    libs = {}
    for corner in corners:
        flag = f"FLAT_LIBS_{corner}"
        if not os.environ.get(flag, "").split():
            stop(f"{flag} is empty; run through flow/checks.mk, which takes it from the platform")
        libs[corner] = libraries(corner)
        for macro in merged["macro"]:
            lib = macro.get("lib")
            if isinstance(lib, dict):
                lib = lib.get(MACRO_CORNERS[corner])
            if lib:
                libs[corner] += files(lib, expand, f"Liberty of {macro['name']} at {corner}")

    runs = []
    for name in chosen:
        mode = by_name[name]
        sdc = [path for pattern in mode.get("sdc", []) for path in files(pattern, expand, f"SDC of mode {name}")]
        if not sdc:
            stop(f"mode {name} names no SDC")
        variables = {key: expand(str(value)) for key, value in mode.get("vars", {}).items()}
        runs.extend((name, corner, sdc, variables, libs[corner]) for corner in corners)
    return runs


def parasitics(args, corners):
    """{corner: SPEF path or 'estimate'}."""
    if args.estimate:
        if args.spef:
            stop("--estimate and --spef exclude each other")
        return {corner: "estimate" for corner in corners}
    if args.spef:
        if not args.spef.is_file():
            stop(f"SPEF {args.spef} does not exist")
        return {corner: str(args.spef) for corner in corners}
    folder = args.signoff or ROOT / "build/signoff" / args.level
    found = {corner: folder / f"parasitics/{corner}.spef" for corner in corners}
    for path in found.values():
        if not path.is_file():
            stop(f"SPEF {path} does not exist; give the sign-off folder that holds it, or a SPEF of the database")
    return {corner: str(path) for corner, path in found.items()}


def session(args, odb, spefs, run):
    mode, corner, sdc, variables, libs = run
    stem = args.out / f"{mode}_{corner}"
    environment = dict(os.environ)
    environment.update({
        "WORST_MODE": mode,
        "WORST_CORNER": corner,
        "WORST_CHECK": CHECKS[corner],
        "WORST_COUNT": str(args.count),
        "WORST_ODB": str(odb),
        "WORST_LIBS": " ".join(libs),
        "WORST_SDC": " ".join(sdc),
        "WORST_VARS": " ".join(f"{name} {value}" for name, value in variables.items()),
        "WORST_PARASITICS": spefs[corner],
        "WORST_RC": str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/setRC.tcl"),
        "WORST_CLOCK_WIRE": CLOCK_WIRES[args.level],
        "WORST_REPORT": f"{stem}.paths.rpt",
    })
    script = Path(__file__).with_suffix(".tcl")
    with open(f"{stem}.log", "w") as log:
        try:
            done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                  stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=3600)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return mode, corner, code, Path(f"{stem}.log").read_text(errors="replace")


def main():
    args = arguments()
    args.config = args.config or ROOT / "signoff" / f"{args.level}.toml"
    merged, expand = configuration(args.config, args.var)
    odb = args.odb
    if odb is None:
        if "odb" not in merged["files"]:
            stop(f"{args.config} names no database; give one")
        odb = ROOT / expand(merged["files"]["odb"])
    if not odb.is_file():
        stop(f"database {odb} does not exist")
    corners = args.corners.split(",")
    runs = sessions(args, merged, expand)
    spefs = parasitics(args, corners)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "worst_paths_excerpt.txt").unlink(missing_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        finished = list(pool.map(lambda run: session(args, odb, spefs, run), runs))

    failures = []
    paths = []
    for mode, corner, code, text in finished:
        failed = [line for line in text.splitlines() if line.startswith("WORST PATHS FAIL")]
        if code != 0 or failed or f"WORST DONE {mode} {corner}" not in text:
            reason = failed[0].removeprefix("WORST PATHS FAIL: ") if failed else f"openroad ended with {code} before its results"
            failures.append(f"{reason} (see {shown(args.out)}/{mode}_{corner}.log)")
            continue
        found = [dict(zip(FIELDS, line.split("\t")[1:])) for line in text.splitlines() if line.startswith("WORST PATH\t")]
        if not found or any(len(path) != len(FIELDS) for path in found):
            failures.append(f"{mode} {corner}: the log holds no readable path")
        paths.extend(found)

    # Full paths, in the order of the table
    with open(args.out / "worst_paths_full.rpt", "w") as report:
        for mode, corner, _, _ in finished:
            part = args.out / f"{mode}_{corner}.paths.rpt"
            if part.is_file():
                report.write(part.read_text())

    source = ("ESTIMATED from placement, not extracted: no sign-off figures" if args.estimate
              else ", ".join(sorted({shown(path) for path in spefs.values()})))
    head = [f"Database: {shown(odb)}", f"Parasitics: {source}",
            f"Modes from {shown(args.config)}: {', '.join(dict.fromkeys(run[0] for run in runs))}"]
    notes = sorted({line.removeprefix("WORST NOTE: ") for _, _, _, text in finished
                    for line in text.splitlines() if line.startswith("WORST NOTE") and "ESTIMATED" not in line})
    head.extend(notes)

    lines = [f"Worst paths of {args.level}: setup at SS, hold at FF, one per endpoint (ps)", ""] + head + [""]
    if paths:
        header = (f"{'mode':7} {'corner':6} {'check':5} {'#':>2} {'slack':>8} {'arrival':>8} {'launch':>8} "
                  f"{'capture':>8} {'clocks':9}  startpoint -> endpoint")
        lines.extend([header, "-" * len(header)])
        for path in paths:
            lines.append(f"{path['mode']:7} {path['corner']:6} {path['check']:5} {path['rank']:>2} {path['slack']:>8} "
                         f"{path['arrival']:>8} {path['launch']:>8} {path['capture']:>8} "
                         f"{path['launch_clock'] + '/' + path['capture_clock']:9}  {path['startpoint']} -> {path['endpoint']}")
        lines.append("")
        lines.append("Arrival is the data arrival at the endpoint. Launch and capture are the clock arrivals at the "
                     "launching and capturing clock pins, each from its clock edge; for a port, at the register that "
                     "its delay refers to. A dash marks a set_max_delay or set_min_delay bound, which has no capture "
                     "edge. Clocks are launching/capturing.")
        lines.append(f"Full paths: {shown(args.out)}/worst_paths_full.rpt")
        lines.append("")

    # Excerpt for runs/: one line a path, about forty a level
    excerpt = [f"Worst paths of {args.level}" + (f", run {args.run}" if args.run else "")
               + ". Written by flow/scripts/report_worst_paths.py.",
               *head,
               "Setup at SS and hold at FF, one path per endpoint. Times in ps: slack, and the clock arrival at the "
               "launching and at the capturing register (a dash for a set_max_delay or set_min_delay bound).",
               ""]
    excerpt.append(f"{'mode':7} {'check':5} {'corner':6} {'#':>2} {'slack':>8} {'launch':>8} {'capture':>8}  "
                   "startpoint -> endpoint")
    group = None
    for path in paths:
        if group and group != (path["mode"], path["check"]):
            excerpt.append("")
        group = (path["mode"], path["check"])
        excerpt.append(f"{path['mode']:7} {path['check']:5} {path['corner']:6} {path['rank']:>2} {path['slack']:>8} "
                       f"{path['launch']:>8} {path['capture']:>8}  {path['startpoint']} -> {path['endpoint']}")

    lines.extend(f"WORST PATHS FAIL: {item}" for item in failures)
    if not failures:
        (args.out / "worst_paths_excerpt.txt").write_text("\n".join(excerpt) + "\n")
        modes = len({run[0] for run in runs})
        verdict = (f"WORST PATHS PASS: {args.level}, {modes} mode{'s' if modes > 1 else ''} at "
                   f"{' and '.join(corners)}, {args.count} paths each")
        if args.estimate:
            verdict += ", on ESTIMATED parasitics"
        lines.append(verdict)
    summary = "\n".join(lines) + "\n"
    (args.out / "worst_paths.txt").write_text(summary)
    print(summary, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
