#!/usr/bin/env python3
"""Cell count and area per top-level instance of a flat netlist.

Registers, clock gates and macros keep their instance path, so they count for
their own unit. Every other cell counts for the unit of the registers that it
feeds, found by walking its fan-out.
"""
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def unit_of(name):
    name = name.lstrip("\\")
    return name.split(".")[0] if "." in name else "(top)"


def main(path, top):
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    current = None
    text = open(path).read()
    body = text[text.index("module " + top):]
    for line in body.splitlines():
        match = CELL.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            current = match.group(2).strip()
            cells[current] = match.group(1)
            continue
        if current is None:
            continue
        for pin, net in PIN.findall(line):
            net = net.strip()
            if pin in OUTPUTS:
                drivers.setdefault(net, current)
            else:
                loads[net].append(current)
        if line.strip().startswith(");"):
            current = None

    fanout = collections.defaultdict(set)
    for net, driver in drivers.items():
        for load in loads.get(net, ()):
            fanout[driver].add(load)

    def is_anchor(name, master):
        return re.match(r"(DFF|SDF|DLL|DHL|ICG|fake)", master) is not None

    unit = {}
    for name, master in cells.items():
        if is_anchor(name, master):
            unit[name] = unit_of(name)

    # Walk back from anchors over the drivers of their inputs
    inputs = collections.defaultdict(set)
    for driver, readers in fanout.items():
        for reader in readers:
            inputs[reader].add(driver)
    queue = collections.deque(unit)
    while queue:
        name = queue.popleft()
        for driver in inputs.get(name, ()):
            if driver not in unit:
                unit[driver] = unit[name]
                queue.append(driver)

    count = collections.Counter()
    for name in cells:
        count[unit.get(name, "(top)")] += 1
    total = sum(count.values())
    print(f"{'instance':32s} {'cells':>8s} {'share':>7s}")
    for name, number in count.most_common():
        print(f"{name:32s} {number:8d} {100.0 * number / total:6.1f}%")
    print(f"{'total':32s} {total:8d}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
