#!/usr/bin/env python3
"""Worst setup and hold endpoints from a sign-off run's timing folder."""

import argparse
import os
import re
import sys

MODES = ("func", "capture", "mbist", "shift")
MACROS = ("fakeram", "fakeregfile")


def slacks(folder, kind):
    path = os.path.join(folder, "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"worst_paths: no {path}")
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"worst_paths: unparsed line in {path}: {line.strip()}")
        # Every check of the kind: register, latch, output port, recovery
        if fields[1] == ("max" if kind == "setup" else "min"):
            rows.append((float(fields[4]), fields[5], fields[6], fields[2]))
    if not rows:
        sys.exit(f"worst_paths: no {kind} slack in {path}")
    return sorted(rows)


def paths(folder, kind):
    # Each path of the report, keyed by its endpoint
    path = os.path.join(folder, f"{kind}.rpt")
    if not os.path.exists(path):
        sys.exit(f"worst_paths: no {path}")
    found = {}
    for block in re.split(r"\n(?=Startpoint: )", open(path).read()):
        match = re.search(r"Endpoint: (\S+)", block)
        if match and "data arrival time" in block:
            found.setdefault(match.group(1), block)
    return found


def describe(block):
    # Logic depth, launch and capture clock arrival, slowest stage, macro pins
    lines = block.splitlines()
    arrival = [i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")][0]
    launch_clock = capture_clock = None
    launch_edge = capture_edge = 0.0
    stages = []
    in_data = False
    crpr = 0.0
    for i, line in enumerate(lines):
        pessimism = re.match(r"\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism", line)
        if pessimism:
            crpr = float(pessimism.group(1))
            continue
        edge = re.match(r"\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)", line)
        if edge:
            if i < arrival:
                launch_edge = float(edge.group(2))
            else:
                capture_edge = float(edge.group(2))
            continue
        match = re.match(r"\s*(?:\d+\s+\S+\s+)?\S+\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?", line)
        if not match:
            continue
        delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
        if pin.endswith("/CLK") or pin.endswith("/clk") or pin.endswith("/CLKin"):
            if i < arrival and launch_clock is None:
                launch_clock = time
                in_data = True
                continue
            if i > arrival:
                capture_clock = time
        if in_data and i < arrival and cell and "/" in pin:
            stages.append((delay, pin, cell))
    macro = any(any(m in (cell or "") for m in MACROS) for _, _, cell in stages) or \
        any(m in block for m in ("/rd_out", "/rdata", "addr_in", "wd_in", "we_in"))
    slowest = max(stages) if stages else (0.0, "-", "-")
    return {
        "levels": max(len(stages) - 1, 0),
        "launch": None if launch_clock is None else launch_clock - launch_edge,
        "capture": None if capture_clock is None else capture_clock - capture_edge,
        "slowest": slowest,
        "macro": macro,
        "crpr": crpr,
    }


def ps(value):
    return "--" if value is None else f"{1000 * value:.1f}"


def table(title, rows):
    print(title)
    print("~" * len(title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - slack (ps)\n     - check\n     - endpoint\n     - startpoint")
    for slack, end, start, check in rows:
        print(f"   * - {1000 * slack:+.1f}\n     - {check}\n     - ``{end}``\n     - ``{start}``")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the sign-off run's timing folder")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--detail", type=int, default=3)
    parser.add_argument("--endpoints", help="also the worst endpoint whose name holds this text, in every mode")
    args = parser.parse_args()

    for kind, corner, modes in (("setup", "SS", MODES), ("hold", "FF", MODES)):
        for mode in modes:
            folder = os.path.join(args.timing, mode, corner)
            rows = slacks(folder, kind)[:args.count]
            table(f"{kind} at {corner}, {mode}", rows)
            reported = paths(folder, kind)
            for slack, end, start, _check in rows[:args.detail]:
                endpoint = end.rsplit("/", 1)[0]
                block = reported.get(endpoint)
                if block is None:
                    print(f"* ``{end}``: not among the paths of {kind}.rpt\n")
                    continue
                info = describe(block)
                skew = None if info["launch"] is None or info["capture"] is None else \
                    info["capture"] - info["launch"]
                if skew is not None and kind == "setup":
                    skew += info["crpr"]
                elif skew is not None:
                    skew -= info["crpr"]
                print(f"* ``{end}``: {info['levels']} levels of logic, launch clock at {ps(info['launch'])} ps, "
                      f"capture clock at {ps(info['capture'])} ps, {ps(info['crpr'])} ps of it common "
                      f"(skew after that {ps(skew)} ps), slowest stage "
                      f"{ps(info['slowest'][0])} ps at ``{info['slowest'][1]}`` ({info['slowest'][2]})"
                      f"{', through a macro pin' if info['macro'] else ''}")
            print()

    if args.endpoints:
        rows = []
        untimed = []
        for kind, corner in (("setup", "SS"), ("hold", "FF")):
            for mode in MODES:
                matching = [row for row in slacks(os.path.join(args.timing, mode, corner), kind)
                            if args.endpoints in row[1]]
                if not matching:
                    untimed.append(f"{kind} in {mode} at {corner}")
                    continue
                slack, end, start, check = matching[0]
                rows.append((slack, end, start, f"{check}, {mode} at {corner}"))
        if not rows:
            sys.exit(f"worst_paths: no endpoint holds {args.endpoints} in any mode")
        table(f"worst endpoints holding {args.endpoints}", rows)
        if untimed:
            print(f"No endpoint holding ``{args.endpoints}`` has a check in: {', '.join(untimed)}.")
            print()


if __name__ == "__main__":
    main()
