#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets.

Utilization is judged as the routed layout will have it: the placed cells grown
by the allowance from placement to routing of the settings, plus the spare
cells and the macros, over the core, within 1.5 points of the target. The die
must be 1.4:1 within 1%, and equal the fixed outline where the settings give
one.
"""
import argparse
import glob
import math
import os
import re
import sys

UTILIZATION_TOLERANCE = 1.5
ASPECT_TOLERANCE = 0.01
UPRIGHT = {"N", "S", "FN", "FS"}
SOUTH = ("axi_", "scan_", "tck", "tms", "tdi", "tdo", "trst_n", "clk_core", "clk_axi", "rst_core_n", "rst_axi_n")


def read_settings(path):
    """Literal values only. A line that computes a value in Tcl (repair_allowance
    with the spares' share added) is skipped, so the literal before it stands."""
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) \{?([^}]*)\}?\s*$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_pin_edges(paths):
    """x of each macro's signal pins in its own frame, which must share one edge."""
    edges = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
            xs = set()
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", match.group(2), re.S | re.M):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+", pin.group(2)):
                    xs.add(round((float(rect.group(1)) + float(rect.group(2))) / 2, 4))
            if len(xs) == 1:
                edges[match.group(1)] = xs.pop()
    return edges


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(6))
        rows.append((x / units, y / units, (x + count * step) / units))
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            components.append((name.replace("\\", ""), master, None, None, None))
    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name:
            pins.append({
                "name": name.group(1).replace("\\", ""),
                "x": int(place.group(1)) / units if place else None,
                "y": int(place.group(2)) / units if place else None,
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL",
            })
    return die, rows, components, pins


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def expected_side(pin):
    if pin.startswith("cap_in"):
        return "north"
    if pin.startswith("cap_out"):
        return "south"
    if pin.startswith("in_"):
        return "west"
    if pin.startswith("out_"):
        return "east"
    if pin.startswith(SOUTH):
        return "south"
    return None


def side_of(x, y, die):
    gaps = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pins", default="flow/pins.tsv", help="pin table whose edges, layers and order hold")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = settings["macros"].split()
    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(args.platform, "lef", m + ".lef") for m in macros]
    sizes = read_lef_sizes(lefs)
    die, rows, components, pins = read_def(args.def_path)
    results = []

    def check(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    # Utilization
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + sizes[settings["tap_cell"]][1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Spare cells do not grow in repair, so they count at their own area.
    spare_prefix = settings.get("spare_prefix", "spare_")
    spares = [c for c in components if c[0].startswith(spare_prefix)]
    spare_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in spares)
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components if c[1] not in macros)
    macro_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components if c[1] in macros)
    allowance = float(settings["route_allowance"])
    target = 100 * float(settings["utilization"])
    placed = 100 * (cell_area + macro_area) / core_area
    planned = 100 * ((cell_area - spare_area) * (1 + allowance) + spare_area + macro_area) / core_area
    check("utilization", abs(planned - target) <= UTILIZATION_TOLERANCE,
          f"{placed:.1f}% placed, {planned:.1f}% with the {100 * allowance:.1f}% allowance to routing, "
          f"{len(spares)} spare cells of {spare_area:.1f} um2 included, target {target:.0f}% +- {UTILIZATION_TOLERANCE}")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    check("aspect", abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect,
          f"die {width:.3f} x {height:.3f} um, {width / height:.3f}:1, target {aspect}:1 (east-west long)")
    if "die_size" in settings:
        fixed = [float(v) for v in settings["die_size"].split()]
        check("outline", abs(width - fixed[0]) < 0.0005 and abs(height - fixed[1]) < 0.0005,
              f"die {width:.3f} x {height:.3f} um, fixed at {fixed[0]:.3f} x {fixed[1]:.3f} um")

    # Macros
    placed_macros = [c for c in components if c[1] in macros]
    unplaced = [c[0] for c in placed_macros if c[2] is None]
    check("macros placed", not unplaced and len(placed_macros) == 10,
          f"{len(placed_macros)} macros, unplaced: {unplaced or 'none'}")
    turned = [f"{c[0]} {c[4]}" for c in placed_macros if c[4] not in UPRIGHT]
    check("macro orientation", not turned, f"turned by 90 degrees: {turned or 'none'}")

    boxes = []
    for name, master, x, y, orient in placed_macros:
        if x is None:
            continue
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        boxes.append((name, x, y, x + w, y + h))
    middle = (die[0] + die[2]) / 2
    half = float(settings["corridor_width"]) / 2
    in_corridor = [b[0] for b in boxes if b[3] > middle - half and b[1] < middle + half]
    check("capture corridor", not in_corridor,
          f"{2 * half:.1f} um at x = {middle - half:.2f} to {middle + half:.2f}, macros inside: {in_corridor or 'none'}")
    spacing = float(settings["macro_spacing"])
    close = []
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            gap = max(b[1] - a[3], a[1] - b[3], b[2] - a[4], a[2] - b[4])
            if gap < spacing - 1e-6:
                close.append(f"{a[0]}/{b[0]} {gap:.2f} um")
    check("macro spacing", not close, f"at least {spacing} um apart, closer: {close or 'none'}")
    outside = [b[0] for b in boxes if b[1] < core[0] - 1e-6 or b[2] < core[1] - 1e-6 or b[3] > core[2] + 1e-6 or b[4] > core[3] + 1e-6]
    check("macros in core", not outside, f"outside the core: {outside or 'none'}")

    # Scan bypass banks beside their macro's pins
    edges = read_pin_edges(lefs[-len(macros):])
    reach = float(settings["macro_halo"]) + float(settings["bank_band"]) + 1.0
    far = []
    banks = 0
    worst = 0.0
    for name, master, x, y, orient in placed_macros:
        if master not in edges:
            far.append(f"{name}: pins not on one edge")
            continue
        wrapper = name.split(".")[0]
        width, height = sizes[master]
        pin_x = x + (width - edges[master] if orient in ("FN", "FS") else edges[master])
        flops = [c for c in components if c[0].startswith(wrapper + ".u_bypass.bank") and c[2] is not None]
        if not flops:
            far.append(f"{wrapper}: no bank flops")
        for flop in flops:
            centre = flop[2] + sizes[flop[1]][0] / 2
            distance = abs(centre - pin_x) + max(0.0, y - flop[3], flop[3] - (y + height))
            worst = max(worst, distance)
            banks += 1
            if distance > reach:
                far.append(f"{flop[0]} {distance:.1f} um")
    check("bypass banks at macro pins", not far,
          f"{banks} bank flops, worst {worst:.1f} um from their macro's pins (at most {reach:.1f}), "
          f"farther: {far[:4] or 'none'}{' ...' if len(far) > 4 else ''}")

    # Pins
    wrong = []
    unplaced_pins = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced_pins.append(pin["name"])
            continue
        want = expected_side(pin["name"])
        got = side_of(pin["x"], pin["y"], die)
        if want and want != got:
            wrong.append(f"{pin['name']} {got}")
    signal_pins = [p for p in pins if p["use"] not in ("POWER", "GROUND")]

    # Edges, layers and order of the pin table
    table = {}
    for line in open(args.pins):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 9:
            sys.exit(f"check_floorplan: unparsed line in {args.pins}: {line.strip()}")
        table.setdefault(fields[0], []).append((fields[2], fields[3]))
    placed = {}
    for pin in signal_pins:
        if pin["x"] is not None:
            edge = {"west": "west", "east": "east", "south": "south", "north": "north"}[side_of(pin["x"], pin["y"], die)]
            along = pin["y"] if edge in ("west", "east") else pin["x"]
            placed.setdefault(edge, []).append((along, pin["name"], pin["layer"]))
    moved = []
    for edge in ("west", "east", "south", "north"):
        order = [(name, layer) for _, name, layer in sorted(placed.get(edge, []))]
        want = table.get(edge, [])
        if order != want:
            first = next((i for i, (a, b) in enumerate(zip(order, want)) if a != b), min(len(order), len(want)))
            moved.append(f"{edge} from place {first} ({len(order)} pins, table {len(want)})")
    check("pin order", not moved and bool(table),
          f"{sum(len(v) for v in table.values())} pins of {args.pins} on their edge, layer and place in order, "
          f"differing: {moved or 'none'}")
    check("pin sides", not wrong and not unplaced_pins,
          f"{len(signal_pins)} signal pins, on the wrong side: {wrong[:8] or 'none'}"
          f"{' ...' if len(wrong) > 8 else ''}, unplaced: {unplaced_pins[:8] or 'none'}")

    # Routing layers
    low = layer_number(settings["min_routing_layer"])
    high = layer_number(settings["max_routing_layer"])
    power = [layer_number(name) for name in settings["power_layers"].split()]
    pin_layers = {p["layer"] for p in signal_pins}
    high_pins = sorted(l for l in pin_layers if (layer_number(l) or 0) > 7)
    check("routing layers", low is not None and low >= 1 and high == 7 and power == [8, 9] and not high_pins,
          f"signal {settings['min_routing_layer']}-{settings['max_routing_layer']}, power {settings['power_layers']}, "
          f"signal pins on {sorted(pin_layers)}")

    # Scan chains
    files = sorted(glob.glob(os.path.join(args.chains, "chain_*.txt")))
    lengths = []
    chained = set()
    for path in files:
        flops = [line.split()[1] for line in open(path) if not line.startswith("#") and line.split()[2] == "flop"]
        chained.update(name.replace("\\", "") for name in flops)
        lengths.append(len(flops))
    wanted = int(settings["scan_chains"])
    balance = float(settings["scan_balance"])
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths else 1.0
    check("scan chains", len(files) == wanted and spread <= balance,
          f"{len(files)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"spread {100 * spread:.2f}% (at most {100 * balance:.0f}%)")
    # Spare flops stay off the chains.
    scan_flops = {c[0] for c in components if c[1].startswith("SDFH") and not c[0].startswith(spare_prefix)}
    spare_flops = sorted(c[0] for c in spares if c[1].startswith("SDFH"))
    missing = sorted(scan_flops - chained)
    check("every scan flop chained", not missing and len(scan_flops) == len(chained),
          f"{len(scan_flops)} scan flops, {len(chained)} in chains, missing: {missing[:5] or 'none'}, "
          f"{len(spare_flops)} spare flops left off")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
