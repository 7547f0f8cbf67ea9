#!/usr/bin/env python3
"""Scan chain wire length and gate-domain changes of a placed or routed layout."""

import argparse
import pathlib
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    components = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name] = (master, int(x), int(y))
    if not components:
        raise ValueError(f"{path}: no placed components")

    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    pins = {}
    drivers = {}
    wire = {}
    for entry in text[start:end].split(";")[1:]:
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head, _, routing = entry.partition("+ ROUTED")
        name = head.split()[1]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for inst, pin in members:
            pins[(inst, pin)] = name
            if inst == "PIN" or pin in OUTPUTS:
                drivers[name] = (inst, pin)
        length = 0
        for segment in re.split(r"\bNEW\b", routing):
            points = POINT.findall(segment)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                length += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
        wire[name] = length / units
    return units, components, pins, drivers, wire


def gate_domain(inst, components, pins, drivers):
    net = pins.get((inst, "CLK"))
    for _ in range(32):
        if net is None or net not in drivers:
            return None
        driver, pin = drivers[net]
        if driver == "PIN":
            return pin
        master = components[driver][0]
        if master.startswith("ICG"):
            return driver
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            return None
        net = pins.get((driver, "A"))
    return None


def read_chains(folder):
    chains = []
    for path in sorted(pathlib.Path(folder).glob("chain_*.txt")):
        cells = []
        for line in path.read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[2] in ("flop", "lockup"):
                cells.append((fields[1], fields[2]))
        chains.append((path.stem, cells))
    if not chains:
        raise ValueError(f"{folder}: no chain files")
    return chains


def measure(def_path, chain_folder):
    units, components, pins, drivers, wire = read_def(def_path)
    rows = []
    for name, cells in read_chains(chain_folder):
        manhattan = 0
        routed = 0
        changes = 0
        previous_domain = None
        previous = None
        for inst, kind in cells:
            if inst not in components:
                raise ValueError(f"{def_path}: chain cell {inst} is not placed")
            _, x, y = components[inst]
            if previous is not None:
                manhattan += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            si = pins.get((inst, "SI")) or pins.get((inst, "D"))
            if si is None:
                raise ValueError(f"{def_path}: chain cell {inst} has no scan input net")
            routed += wire.get(si, 0)
            if kind == "flop":
                domain = gate_domain(inst, components, pins, drivers)
                if domain is None:
                    raise ValueError(f"{def_path}: no gate domain behind {inst}")
                if previous_domain is not None and domain != previous_domain:
                    changes += 1
                previous_domain = domain
        rows.append((name, len(cells), manhattan / units, routed, changes))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--before-def")
    parser.add_argument("--before-chains")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        after = measure(args.def_path, args.chains)
        before = measure(args.before_def, args.before_chains) if args.before_def else None
    except (OSError, ValueError) as error:
        print(f"CHAIN REPORT FAIL: {error}")
        sys.exit(1)

    routed = any(row[3] > 0 for row in after)
    lines = [f"Scan chains of ``{args.def_path}``", ""]
    header = ["chain", "cells", "cell to cell (um)", "routed (um)" if routed else "", "domain changes"]
    if routed:
        lines += ["Routed length is that of the nets into each cell's scan input, functional loads of a flop's "
                  "output included.", ""]
    if before:
        header += ["before: cell to cell (um)"] + (["before: routed (um)"] if routed else []) + ["before: domain changes"]
    header = [column for column in header if column]
    table = []
    for index, row in enumerate(after):
        cells = [row[0], f"{row[1]:,}", f"{row[2]:,.0f}"] + ([f"{row[3]:,.0f}"] if routed else []) + [f"{row[4]}"]
        if before:
            cells += [f"{before[index][2]:,.0f}"] + ([f"{before[index][3]:,.0f}"] if routed else [])
            cells += [f"{before[index][4]}"]
        table.append(cells)
    total = ["total", f"{sum(r[1] for r in after):,}", f"{sum(r[2] for r in after):,.0f}"]
    total += [f"{sum(r[3] for r in after):,.0f}"] if routed else []
    total += [f"{sum(r[4] for r in after)}"]
    if before:
        total += [f"{sum(r[2] for r in before):,.0f}"] + ([f"{sum(r[3] for r in before):,.0f}"] if routed else [])
        total += [f"{sum(r[4] for r in before)}"]
    table.append(total)

    widths = [max(len(header[i]), *(len(r[i]) for r in table)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(r, widths)) for r in table]
    lines += [rule, ""]
    text = "\n".join(lines)
    if args.out:
        pathlib.Path(args.out).write_text(text)
    print(text)
    print(f"CHAIN REPORT: {sum(r[4] for r in after)} gate-domain changes, "
          f"{sum(r[2] for r in after):,.0f} um cell to cell")


if __name__ == "__main__":
    main()
