#!/usr/bin/env python3
"""Feed points of the supply for the drop analysis, from the bumps above the block.

VDD and VSS bumps each stand on a 50 um grid, the VSS grid shifted by half a
pitch in x, so the two rails alternate along every bump row. A bump's landing
pad meets every M9 strap of its own net that passes under it, through a via
array along the whole overlap. The analysis takes that contact as a row of
points along each such strap, one every --step um across the pad, because a
single point per strap makes the thin M9 carry the bump's whole current
through one strap width.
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
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, straps = read_straps(args.def_path)
    lines = [f"# Bumps over the block: points every {args.step:g} um along each M9 strap under a {args.pad:g} um pad", "[power]"]
    for net, shift in (("VDD", 0.0), ("VSS", args.pitch / 2)):
        points = []
        bumps = 0
        total = 0
        y = die[1] + args.pitch / 2
        while y < die[3]:
            x = die[0] + args.pitch / 4 + shift
            while x < die[2]:
                landed = 0
                for center, width, y0, y1 in sorted(straps.get(net, [])):
                    # Only points whose strap-wide square lies inside the pad
                    reach = args.pad / 2 - width / 2
                    if abs(center - x) > reach:
                        continue
                    steps = int(reach // args.step)
                    row = [f'["M9", {center:.3f}, {y + offset:.3f}]'
                           for offset in (k * args.step for k in range(-steps, steps + 1))
                           if y0 + width / 2 <= y + offset <= y1 - width / 2]
                    if row:
                        points.append(", ".join(row))
                        landed += len(row)
                        total += len(row)
                bumps += landed > 0
                x += args.pitch
            y += args.pitch
        if not points:
            raise SystemExit(f"no M9 strap of {net} lies under a bump")
        print(f"bumps: {net} {bumps} bumps, {total} feed points")
        lines.append(f"sources.{net} = [\n    " + ",\n    ".join(points) + ",\n]")
    open(args.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
