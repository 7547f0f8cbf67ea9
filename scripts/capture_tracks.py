#!/usr/bin/env python3
"""Capture bus nets and congestion at global route, from the router's log."""

import argparse
import re
import sys

NET = re.compile(r"^capture-tracks: net (\S+) hpwl ([\d.]+)$")
LENGTH = re.compile(r"Net (\S+) global route wire length: ([\d.]+)um")
COUNT = re.compile(r"^capture-tracks: (\d+) nets$")
TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)")
WIRE = re.compile(r"GRT-0018\] Total wirelength: ([\d.]+) um")
TIGHT = re.compile(r"GRT-9011\] (Tightest area .*)$")


def read(tracks_log, groute_log):
    hpwl = {}
    length = {}
    count = None
    for line in open(tracks_log):
        line = line.strip()
        if match := NET.match(line):
            hpwl[match.group(1)] = float(match.group(2))
        elif match := LENGTH.search(line):
            length[match.group(1)] = float(match.group(2))
        elif match := COUNT.match(line):
            count = int(match.group(1))
    if count is None or count != len(hpwl) or set(hpwl) != set(length):
        raise ValueError(f"{tracks_log}: {len(hpwl)} nets with a half perimeter and {len(length)} with a length, "
                         f"against a count of {count}")
    congestion = None
    wire = tight = None
    for line in open(groute_log):
        if match := TOTAL.match(line.strip()):
            congestion = match.groups()
        if match := WIRE.search(line):
            wire = float(match.group(1))
        if match := TIGHT.search(line):
            tight = match.group(1)
    if congestion is None or wire is None:
        raise ValueError(f"{groute_log}: no final congestion report")
    return hpwl, length, congestion, wire, tight


def summary(label, data):
    hpwl, length, congestion, wire, tight = data
    ratios = sorted(((length[name] / hpwl[name] if hpwl[name] > 0 else 1.0), name) for name in hpwl)
    detoured = sum(1 for ratio, _ in ratios if ratio > 1.5)
    worst_ratio, worst_net = ratios[-1]
    print(f"{label}: {len(hpwl)} capture bus nets, {sum(length.values()):,.0f} um at global route against "
          f"{sum(hpwl.values()):,.0f} um of half perimeter, {detoured} longer than 1.5 times it, "
          f"worst {worst_ratio:.2f} ({worst_net})")
    print(f"{label}: routing demand {int(congestion[1]):,} of {int(congestion[0]):,} ({congestion[2]}%), "
          f"overflow H {congestion[3]} / V {congestion[4]} / total {congestion[5]} gcell edges, "
          f"wire {wire:,.0f} um; {tight or 'no tightest area line'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--groute", required=True)
    parser.add_argument("--before-tracks")
    parser.add_argument("--before-groute")
    args = parser.parse_args()
    try:
        after = read(args.tracks, args.groute)
        before = read(args.before_tracks, args.before_groute) if args.before_tracks else None
    except (OSError, ValueError) as error:
        print(f"CAPTURE TRACKS FAIL: {error}")
        sys.exit(1)
    if before:
        summary("before", before)
    summary("after" if before else "layout", after)


if __name__ == "__main__":
    main()
