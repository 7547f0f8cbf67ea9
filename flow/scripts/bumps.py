#!/usr/bin/env python3
"""Feed points of the supply for the drop analysis, from the bumps above the block.

VDD and VSS bumps each stand on a 50 um grid, the VSS grid shifted by half a
pitch in x, so the two rails alternate along every bump row. A bump of 16 um
lands on every M9 strap of its own net that passes under its pad, and each
such strap gets one point at the bump's centre.
"""
import argparse
import re


def read_straps(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {}
    for entry in special.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for width, x, y0, _, y1 in re.findall(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)", entry):
            straps.setdefault(name.group(1), []).append((int(x) / units, int(width) / units, int(y0) / units, int(y1) / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, straps = read_straps(args.def_path)
    lines = ["# Bumps over the block: one feed point on each M9 strap under a bump's pad", "[power]"]
    for net, shift in (("VDD", 0.0), ("VSS", args.pitch / 2)):
        points = []
        y = die[1] + args.pitch / 2
        while y < die[3]:
            x = die[0] + args.pitch / 4 + shift
            while x < die[2]:
                for center, width, y0, y1 in straps.get(net, []):
                    if abs(center - x) <= args.pad / 2 + width / 2 and y0 <= y <= y1:
                        points.append(f'["M9", {center:.3f}, {y:.3f}]')
                x += args.pitch
            y += args.pitch
        if not points:
            raise SystemExit(f"no M9 strap of {net} lies under a bump")
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
