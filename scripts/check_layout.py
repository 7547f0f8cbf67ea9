#!/usr/bin/env python3
"""Holds the routed DEF and the flow's clock figures to the targets that sign-off does not judge."""
import argparse
import os
import re
import sys
import tomllib

from check_floorplan import ASPECT_TOLERANCE, UTILIZATION_TOLERANCE, expected_side, read_def, read_settings

SLVT_LIMIT = 0.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Fill and decap cells are CORE SPACER in the kit's LEF; every other class
# counts towards utilization.
UNCOUNTED_CLASS = "CORE SPACER"
PIN_EDGE_TOLERANCE = 1.0
POWER_LAYERS = ("M8", "M9")


def read_lef_masters(paths):
    """Size and class of every LEF macro."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS ([^;]+);", match.group(2))
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).strip() if kind else "")
    return masters


def hold_uncertainty_ps(limits_path, clock):
    limits = tomllib.load(open(limits_path, "rb"))
    for entry in limits.get("timing", {}).get("clock", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if clock in names and "uncertainty_ns" in entry:
            return 1000 * entry["uncertainty_ns"][0]
    return None


def supply_layers(def_path):
    text = open(def_path).read()
    match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    layers = {}
    if not match:
        return layers
    for entry in match.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if name:
            layers[name.group(1)] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return layers


def trim_figures(log_path):
    """clk_axi offset from clk_core at SS and FF as the route stage left it after its trim."""
    found = None
    if os.path.exists(log_path):
        for line in open(log_path):
            match = re.search(r"chain buffers resized, clk_axi ([-+]?[\d.]+) ps from clk_core at SS, ([-+]?[\d.]+) ps at FF", line)
            if match:
                found = (float(match.group(1)), float(match.group(2)))
    return found


def read_arrivals(path):
    arrivals = {}
    if os.path.exists(path):
        for line in open(path):
            match = re.match(r"arrival (\w+) (\w+) (-?[\d.]+)", line)
            if match:
                arrivals[(match.group(1), match.group(2))] = float(match.group(3))
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--logs", required=True, help="the flow's log folder")
    parser.add_argument("--arrivals", required=True, help="mean register clock arrivals on the extracted layout")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    macros = settings["macros"].split()
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if re.match(r"asap7sc7p5t_28_\w+_1x_.*\.lef$", name)]
    lefs += [os.path.join(lef_dir, m + ".lef") for m in macros]
    masters = read_lef_masters(lefs)
    die, rows, components, pins = read_def(args.def_path)
    results = []

    def check(name, ok, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    # Threshold mix
    logic = [c for c in components if c[1] not in macros and not PHYSICAL.match(c[1])]
    slvt = [c for c in logic if c[1].endswith("_SL")]
    low = [c for c in logic if c[1].endswith("_L")]
    share = len(slvt) / len(logic) if logic else 1.0
    check("slvt share", bool(logic) and share <= SLVT_LIMIT,
          f"{len(slvt)} of {len(logic)} cells SLVT ({100 * share:.1f}%, at most {100 * SLVT_LIMIT:.0f}%), "
          f"{len(low)} LVT")

    # Utilization and outline
    # As sign-off's utilisation_pct: cells, taps and macros (every LEF class but
    # CORE SPACER) over the core that the floorplan set, which is the die less
    # the core margin on every side. The DEF does not carry the core box. The
    # tolerance is the floorplan check's, 1.5 points either way.
    margin = float(settings["core_margin"])
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    unsized = sorted({c[1] for c in components if c[1] not in masters})
    counted = [c for c in components if c[1] in masters and masters[c[1]][2] != UNCOUNTED_CLASS]
    used = sum(masters[c[1]][0] * masters[c[1]][1] for c in counted)
    utilization = 100 * used / core_area
    target = 100 * float(settings["utilization"])
    check("utilization", not unsized and abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"{utilization:.2f}% of the {core_area:.0f} um2 core (cells, taps and macros), target {target:.0f}% "
          f"within {UTILIZATION_TOLERANCE} points, masters without a size: {unsized[:5] or 'none'}")

    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    rectangle = len(re.findall(r"\(\s*-?\d+\s+-?\d+\s*\)", re.search(r"^DIEAREA[^;]*;", open(args.def_path).read(2_000_000), re.M).group(0))) == 2
    check("outline", rectangle and width > height and abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect,
          f"die {width:.3f} x {height:.3f} um, {width / height:.3f}:1, target {aspect}:1 east-west long"
          f"{'' if rectangle else ', not a rectangle'}")

    # Pin sides
    edges = {"west": lambda p: p["x"] - die[0], "east": lambda p: die[2] - p["x"],
             "south": lambda p: p["y"] - die[1], "north": lambda p: die[3] - p["y"]}
    signal_pins = [p for p in pins if p["use"] not in ("POWER", "GROUND")]
    wrong = []
    for pin in signal_pins:
        want = expected_side(pin["name"])
        if pin["x"] is None:
            wrong.append(f"{pin['name']} unplaced")
        elif want is None:
            wrong.append(f"{pin['name']} has no side")
        elif edges[want](pin) > PIN_EDGE_TOLERANCE:
            wrong.append(f"{pin['name']} {edges[want](pin):.1f} um off the {want} edge")
    check("pin sides", bool(signal_pins) and not wrong,
          f"{len(signal_pins)} signal pins, wrong: {wrong[:6] or 'none'}{' ...' if len(wrong) > 6 else ''}")

    # Supply layers
    # Signal wires above M7 are sign-off's (top_layer); here the M8 and M9 mesh
    # must carry both supplies and their block pins must be on M9.
    layers = supply_layers(args.def_path)
    supplies = [p for p in pins if p["use"] in ("POWER", "GROUND")]
    missing = [f"{net} {layer}" for net in ("VDD", "VSS") for layer in POWER_LAYERS if layer not in layers.get(net, set())]
    pin_layers = sorted({p["layer"] for p in supplies})
    check("supply layers", not missing and pin_layers == ["M9"],
          f"{', '.join(f'{net} on {sorted(layers[net])}' for net in sorted(layers)) or 'no supply nets'}, "
          f"supply pins on {pin_layers}, missing: {missing or 'none'}")

    # clk_axi against clk_core
    # Both clocks are timed as one synchronous pair, and the SoC aligns their
    # edges at the ports. An offset between the two trees inside the block
    # comes out of the hold uncertainty that the specification gives for the
    # pair, so it must not exceed that at either corner.
    bound = hold_uncertainty_ps(args.limits, "clk_core")
    arrivals = read_arrivals(args.arrivals)
    corners = ("slow", "fast")
    known = bound is not None and all((clock, corner) in arrivals for clock in ("clk_core", "clk_axi") for corner in corners)
    if not known:
        check("clk_axi balance", False, f"no arrivals of both clocks at both corners in {args.arrivals}, "
              f"or no hold uncertainty of clk_core in {args.limits}")
    else:
        offsets = [arrivals[("clk_axi", corner)] - arrivals[("clk_core", corner)] for corner in corners]
        trimmed = trim_figures(os.path.join(args.logs, "route.log"))
        check("clk_axi balance", all(abs(offset) <= bound for offset in offsets),
              f"mean arrival clk_core {arrivals[('clk_core', 'slow')]:.1f} / clk_axi {arrivals[('clk_axi', 'slow')]:.1f} ps at SS, "
              f"{arrivals[('clk_core', 'fast')]:.1f} / {arrivals[('clk_axi', 'fast')]:.1f} ps at FF, so clk_axi "
              f"{offsets[0]:+.1f} and {offsets[1]:+.1f} ps from clk_core (at most {bound:.0f}); "
              f"the route stage's trim left "
              f"{f'{trimmed[0]:+.1f} and {trimmed[1]:+.1f} ps' if trimmed else 'no figure'}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
