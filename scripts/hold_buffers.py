#!/usr/bin/env python3
"""Hold buffers of a routed netlist by chain, mode, cause and unit."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

HOLD_PREFIXES = ("hold",)
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
CONE_LIMIT = 400

MODES = [
    ("shift", "shift"),
    ("functional", "functional and capture"),
    ("sram", "SRAM interface"),
    ("output", "output port"),
    ("scan_enable", "scan and test enables"),
    ("other", "other pins"),
    ("mixed", "several modes"),
]
MODE_TITLES = dict(MODES)

CAUSES = [
    ("port", "port input"),
    ("clock_crossing", "crossing between clock domains"),
    ("gate_crossing", "crossing between gate domains"),
    ("same_gate", "same gate domain"),
    ("mixed_gate", "same and other gate domains"),
    ("sram", "SRAM read data"),
    ("clock_gate", "clock gate output"),
    ("other", "other"),
]


def fail(message):
    sys.exit(f"hold_buffers: {message}")


# Kit views

def read_lef(path, views):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not size:
            fail(f"{path}: {name} has no SIZE")
        directions = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            base = pin.group(1).split("[")[0]
            directions[base] = direction.group(1).lower() if direction else "input"
        block = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
        views[name] = (float(size.group(1)) * float(size.group(2)), directions, block)
    return views


# Netlist

class Netlist:
    def __init__(self, path, text, views):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if not modules:
            fail(f"{path} holds no module")
        if len(modules) > 1:
            fail(f"{path} holds {len(modules)} modules, expected one flat module")
        self.top = modules[0]
        start = text.find(";", text.find("module")) + 1
        end = text.rfind("endmodule")
        if end < start:
            fail(f"{path}: module {self.top} has no endmodule")

        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        statement = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
        for body in text[start:end].split(";"):
            words = body.split(None, 1)
            if not words or words[0] in ("wire", "assign", "supply0", "supply1"):
                continue
            if words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1])
                continue
            match = statement.match(body)
            if not match:
                fail(f"{path}: cannot parse statement '{' '.join(body.split())[:80]}'")
            cell, name, pins = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
            if cell not in views:
                fail(f"{path}: cell {cell} of {name} is in none of the LEF files read")
            connections = {}
            for pin, nets in connection.findall(pins):
                connections[pin] = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
            self.cells[name] = (cell, connections)
        if not self.cells:
            fail(f"{path}: module {self.top} has no cells")

        # Drivers and loads of every net
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (cell, connections) in self.cells.items():
            directions = views[cell][1]
            for pin, nets in connections.items():
                direction = directions.get(pin)
                if direction is None:
                    fail(f"{path}: {cell} has no pin {pin} ({name})")
                for net in nets:
                    if re.fullmatch(r"\d+'[bhd]\w+", net):
                        continue
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def declare(self, direction, text):
        # input [31:0] in_data
        text = re.sub(r"\b(wire|reg)\b", "", text)
        bus = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", text, re.S)
        names = [name.strip().lstrip("\\") for name in (bus.group(3) if bus else text).split(",")]
        bits = []
        for name in names:
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                bits.extend(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
            else:
                bits.append(name)
        (self.inputs if direction == "input" else self.outputs).update(bits)

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if nets else None


def kind_of(cell, views):
    if views[cell][2]:
        return "macro"
    for prefix, kind in (("ICG", "gate"), ("SDF", "flop"), ("DFF", "flop"), ("ASYNC_DFF", "flop"),
                         ("DLL", "latch"), ("DHL", "latch"), ("BUF", "buffer"), ("HB", "buffer"),
                         ("INV", "inverter"), ("TIE", "tie")):
        if cell.startswith(prefix):
            return kind
    return "logic"


def prefix_of(name):
    # hold20896, rebuffer12, clkbuf_leaf_3_clk_core, spare_03_buf_
    if "." in name or "$" in name:
        return "(hierarchical name)"
    if re.fullmatch(r"_\d+_", name):
        return "_N_"
    return re.split(r"_?\d", name, maxsplit=1)[0] or name


def short_cell(cell):
    return re.sub(r"_ASAP7_75t_", "_", cell)


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top level"


def bus_of(bit):
    return bit.split("[")[0]


class Analysis:
    def __init__(self, netlist, views, prefixes):
        self.netlist = netlist
        self.views = views
        self.kinds = {name: kind_of(cell, views) for name, (cell, _) in netlist.cells.items()}
        self.hold = {name for name, (cell, _) in netlist.cells.items()
                     if self.kinds[name] == "buffer" and prefix_of(name) in prefixes}
        self.domains = {}

    def direction(self, name, pin):
        return self.views[self.netlist.master(name)][1][pin]

    def inputs_of(self, name):
        for pin, nets in self.netlist.cells[name][1].items():
            if self.direction(name, pin) != "output":
                yield from nets

    # Clock domains

    def clock_domain(self, net):
        # First clock gate or port behind a clock pin, and the port at the root
        if net in self.domains:
            return self.domains[net]
        gate = None
        current = net
        for _ in range(256):
            driver = self.netlist.driver.get(current)
            if driver is None:
                result = (gate or "undriven", "undriven")
                break
            name, pin = driver
            if name == "port":
                result = (gate or f"{pin} (ungated)", pin)
                break
            kind = self.kinds[name]
            if kind in ("buffer", "inverter"):
                current = self.netlist.net(name, "A")
            elif kind == "gate":
                gate = gate or name
                current = self.netlist.net(name, "CLK")
            else:
                result = (gate or name, name)
                break
        else:
            fail(f"clock net {net} does not reach a port in 256 cells")
        self.domains[net] = result
        return result

    def clock_pin(self, name, pin):
        # Macro inputs belong to the read or the write port's clock
        connections = self.netlist.cells[name][1]
        if self.kinds[name] == "macro":
            for clock in ("rclk" if pin.startswith("r") else "wclk", "clk", "wclk", "rclk"):
                if clock in connections:
                    return connections[clock][0]
            return None
        return connections.get("CLK", [None])[0]

    def end_domain(self, name, pin):
        if name == "port" or self.kinds[name] not in ("flop", "latch", "gate", "macro"):
            return None
        net = self.clock_pin(name, pin)
        return self.clock_domain(net) if net else None

    # Starts

    def start_kind(self, name, pin):
        if name == "port":
            return "port"
        kind = self.kinds[name]
        if kind in ("flop", "latch"):
            return "register"
        if kind in ("macro", "gate", "tie"):
            return kind
        return None

    def start_of(self, net):
        # Back through buffers and inverters, then the nearest start points of
        # the logic cone (fewest cells), which most likely set the hold path.
        for _ in range(256):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return "undriven", set()
            name, pin = driver
            kind = self.start_kind(name, pin)
            if kind:
                return kind, {(kind, name if name != "port" else pin)}
            if self.kinds[name] in ("buffer", "inverter"):
                net = self.netlist.net(name, "A")
                continue
            return "logic", self.nearest_starts(name)
        fail(f"net {net} has a driver chain of more than 256 buffers")

    def nearest_starts(self, name):
        frontier = [name]
        seen = {name}
        while frontier and len(seen) <= CONE_LIMIT:
            found = set()
            following = []
            for cell in frontier:
                for net in self.inputs_of(cell):
                    driver = self.netlist.driver.get(net)
                    if driver is None:
                        continue
                    kind = self.start_kind(*driver)
                    if kind == "tie":
                        continue
                    if kind:
                        found.add((kind, driver[0] if driver[0] != "port" else driver[1]))
                    elif driver[0] not in seen:
                        seen.add(driver[0])
                        following.append(driver[0])
            if found:
                return found
            frontier = following
        return set()

    # Ends

    def lockup(self, name):
        net = self.netlist.net(name, "Q")
        return any(pin == "SI" for _, pin in self.netlist.loads.get(net, ())) or net in self.netlist.outputs

    def mode_of(self, name, pin):
        if name == "port":
            return "output"
        kind = self.kinds[name]
        if kind == "flop":
            return {"SI": "shift", "D": "functional", "SE": "scan_enable"}.get(pin, "other")
        if kind == "latch" and pin == "D":
            return "shift" if self.lockup(name) else "functional"
        if kind == "gate":
            return {"ENA": "functional", "SE": "scan_enable"}.get(pin, "other")
        if kind == "macro":
            return "sram"
        return "other"

    def ends_of(self, net):
        # Through ordinary buffers and inverters to the pins they feed, and on
        # through a hold buffer met on the way (a port's input buffer often
        # sits between two chains). Logic pins give way to the nearest
        # registers, macros or ports that the logic feeds.
        ends = []
        seen = set()
        front = [(net, True)]
        while front:
            current, first = front.pop()
            if current in self.netlist.outputs:
                ends.append(("port", current, True))
            for name, pin in self.netlist.loads.get(current, ()):
                kind = self.kinds[name]
                if name in self.hold and first:
                    continue
                if kind in ("buffer", "inverter"):
                    if name not in seen:
                        seen.add(name)
                        front.append((self.netlist.net(name, "Y"), False))
                elif kind == "logic":
                    ends.extend((end, end_pin, False) for end, end_pin in self.nearest_ends(name))
                else:
                    ends.append((name, pin, True))
        return ends

    def nearest_ends(self, name):
        frontier = [name]
        seen = {name}
        while frontier and len(seen) <= CONE_LIMIT:
            found = []
            following = []
            for cell in frontier:
                for pin, nets in self.netlist.cells[cell][1].items():
                    if self.direction(cell, pin) != "output":
                        continue
                    for net in nets:
                        if net in self.netlist.outputs:
                            found.append(("port", net))
                        for load, load_pin in self.netlist.loads.get(net, ()):
                            if self.kinds[load] in ("logic", "buffer", "inverter"):
                                if load not in seen:
                                    seen.add(load)
                                    following.append(load)
                            else:
                                found.append((load, load_pin))
            if found:
                return found
            frontier = following
        return []

    # Chains

    def chains(self):
        result = []
        for root in sorted(self.hold, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            driver = self.netlist.driver.get(self.netlist.net(root, "A"))
            if driver and driver[0] in self.hold:
                continue
            members = []
            children = defaultdict(list)
            stack = [root]
            while stack:
                name = stack.pop()
                members.append(name)
                for load, _pin in self.netlist.loads.get(self.netlist.net(name, "Y"), ()):
                    if load in self.hold:
                        children[name].append(load)
                        stack.append(load)
            below = {}
            for name in reversed(members):
                below[name] = self.ends_of(self.netlist.net(name, "Y"))
                for child in children[name]:
                    below[name] = below[name] + below[child]
            start_kind, starts = self.start_of(self.netlist.net(root, "A"))
            chain = Chain(root, members, below[root], start_kind, starts)
            chain.mode = self.mode(chain.ends)
            chain.cause, chain.pairs = self.cause(starts, chain.ends)
            for name in members:
                ends = below[name]
                units = Counter("(output ports)" if end == "port" else unit_of(end) for end, _pin, _direct in ends)
                chain.buffers.append((name, self.mode(ends), self.cause(starts, ends)[0],
                                      units.most_common(1)[0][0] if units else "(no end)"))
            result.append(chain)
        return result

    def mode(self, ends):
        # A bypass bank register beside a macro input captures that input for
        # test, so it goes with the SRAM interface.
        modes = {self.mode_of(end, pin) for end, pin, _direct in ends}
        if not modes:
            return "other"
        if modes == {"sram", "functional"}:
            data = [end for end, pin, _direct in ends if self.mode_of(end, pin) == "functional"]
            if all(".u_bypass." in end for end in data):
                return "sram"
        return modes.pop() if len(modes) == 1 else "mixed"

    def cause(self, starts, ends):
        # Start against end, by the clock gate and the clock port behind each
        kinds = {kind for kind, _name in starts}
        if kinds == {"port"}:
            return "port", []
        if kinds == {"macro"}:
            return "sram", []
        if kinds == {"gate"}:
            return "clock_gate", []
        if kinds != {"register"}:
            return "other", []
        pairs = []
        for _kind, start in starts:
            launch = self.clock_domain(self.netlist.net(start, "CLK"))
            for end, pin, _direct in ends:
                capture = self.end_domain(end, pin)
                if capture:
                    pairs.append((launch, capture))
        relations = {"clock" if launch[1] != capture[1] else "gate" if launch[0] != capture[0] else "same"
                     for launch, capture in pairs}
        if not relations:
            return "other", pairs
        if relations == {"same"}:
            return "same_gate", pairs
        if "same" in relations:
            return "mixed_gate", pairs
        return ("clock_crossing" if "clock" in relations else "gate_crossing"), pairs


class Chain:
    def __init__(self, root, members, ends, start_kind, starts):
        self.root = root
        self.members = members
        self.ends = ends
        self.start_kind = start_kind
        self.starts = starts
        self.buffers = []


# Report

def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def table(out, title, header, rows):
    # Every row needs a first cell, because an empty one continues the row above
    rows = [[str(field) for field in row] for row in rows]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda row: ("   " + "  ".join(str(field).ljust(width) for field, width in zip(row, widths))).rstrip()
    out.extend([f".. table:: {title}", "", rule, line(header), rule])
    out.extend(line(row) for row in rows)
    out.extend([rule, ""])


def paragraph(out, text):
    out.extend([text, ""])


def heading(out, text, mark="-"):
    out.extend([text, mark * len(text), ""])


def read_logs(folder):
    # repair_timing reports each pass as "Inserted N hold buffers"
    counts = []
    for stage in ("cts", "groute", "route"):
        path = os.path.join(folder, f"{stage}.log")
        if not os.path.isfile(path):
            return None
        found = [int(value) for value in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", open(path).read())]
        counts.append((stage, len(found), sum(found)))
    return counts


def report(netlist, analysis, chains, views, prefixes, logs, label):
    out = []
    cells = netlist.cells
    area_of = lambda name: views[cells[name][0]][0]
    hold = analysis.hold
    hold_area = sum(area_of(name) for name in hold)
    standard = sum(area_of(name) for name in cells
                   if analysis.kinds[name] != "macro" and not re.match(r"(FILLER|TAPCELL|DECAP)", cells[name][0]))
    title = f"Hold buffers of {netlist.top}"
    heading(out, title, "=")
    paragraph(out, f"The routed netlist ``{label}`` holds {number(len(cells))} cells. Hold repair inserted "
                   f"{number(len(hold))} buffers in it, {area(hold_area)} um2 or {100 * hold_area / standard:.1f}% "
                   f"of the standard-cell area (macros and physical cells aside), in {number(len(chains))} chains. "
                   "The netlist carries no timing, so the start and end of each repaired path are read from "
                   "the connections around its buffers.")

    # Buffers by prefix
    heading(out, "Finding the hold buffers")
    groups = defaultdict(Counter)
    for name, (cell, _) in cells.items():
        if analysis.kinds[name] == "buffer":
            groups[prefix_of(name)][short_cell(cell)] += 1
    rows = []
    for prefix, masters in sorted(groups.items(), key=lambda item: -sum(item[1].values())):
        instances = sum(masters.values())
        used = sum(views[cell][0] for name, (cell, _) in cells.items()
                   if analysis.kinds[name] == "buffer" and prefix_of(name) == prefix)
        listed = ", ".join(f"{cell} {count}" for cell, count in masters.most_common(4))
        if len(masters) > 4:
            listed += f", {len(masters) - 4} more"
        rows.append([prefix, number(instances), area(used), listed])
    paragraph(out, "Every buffer instance is counted by the prefix of its name, the part before the first "
                   "digit. The resizer names each buffer of a hold repair after its step and a counter "
                   f"(hold20896), so the buffers named {' or '.join(f'``{prefix}N``' for prefix in prefixes)} "
                   "are taken as hold buffers. The others belong to setup repair (``rebuffer``), the port buffers "
                   "(``input``, ``output``), the clock trees (``clkbuf``, ``clkbuf_leaf``, ``clk_macro``, "
                   "``clk_axi_delay``), slew repair (``load_slew``), the spare cells (``spare``) and synthesis "
                   "(``_N_``).")
    table(out, "Buffers by name prefix", ["prefix", "instances", "area (um2)", "cells"], rows)
    masters = Counter(cells[name][0] for name in hold)
    rows = [[short_cell(cell), number(count), area(count * views[cell][0])] for cell, count in masters.most_common()]
    rows.append(["total", number(len(hold)), area(hold_area)])
    table(out, "Hold buffers by cell", ["cell", "instances", "area (um2)"], rows)
    if logs is None:
        paragraph(out, "No stage logs lie beside the netlist, so the count was not compared with the "
                       "resizer's own.")
    else:
        inserted = sum(count for _stage, _passes, count in logs)
        rows = [[stage, passes, number(count)] for stage, passes, count in logs]
        rows.append(["total", sum(passes for _stage, passes, _count in logs), number(inserted)])
        table(out, "Hold buffers that the stage logs report", ["stage", "repair passes", "inserted"], rows)
        verdict = ("matches the netlist" if inserted == len(hold) else
                   f"differs from the netlist's {number(len(hold))}, so buffers were removed or renamed later")
        paragraph(out, f"The logs' total of {number(inserted)} {verdict}.")

    # Chains
    heading(out, "Chains")
    paragraph(out, "A chain starts at a hold buffer whose input no other hold buffer drives and takes in "
                   "every hold buffer it drives. Its ends are the pins that its nets feed, through ordinary "
                   "buffers and inverters; where a net feeds logic, the nearest registers, macro pins and "
                   "output ports past that logic (fewest cells) stand in for it. Its start is the driver of "
                   "its first input, through ordinary buffers and inverters, and a logic driver gives way "
                   "in the same way to the nearest register outputs, macro outputs and input ports in its "
                   f"fan-in. A cone of more than {CONE_LIMIT} cells is not searched.")
    lengths = Counter(len(chain.members) for chain in chains)
    rows = [[length, number(count), number(length * count)] for length, count in sorted(lengths.items())]
    table(out, "Chains by length", ["buffers in the chain", "chains", "buffers"], rows)
    starts = defaultdict(lambda: [0, 0])
    for chain in chains:
        found = sorted({kind for kind, _name in chain.starts}) or ["none found"]
        immediate = {"register": "register output", "port": "input port", "macro": "macro output",
                     "gate": "clock gate", "logic": "logic cell"}.get(chain.start_kind, chain.start_kind)
        key = (immediate, " and ".join(found) if chain.start_kind == "logic" else "")
        starts[key][0] += 1
        starts[key][1] += len(chain.members)
    rows = [[immediate, nearest or "", number(chain_count), number(buffers)]
            for (immediate, nearest), (chain_count, buffers) in sorted(starts.items(), key=lambda item: -item[1][1])]
    table(out, "Starts", ["driver", "nearest start past logic", "chains", "buffers"], rows)

    # Modes
    heading(out, "By mode")
    paragraph(out, "A chain ending on the SI pin of a scan flop or on a lockup latch serves shift mode, one "
                   "ending on a D pin (or a clock gate's enable) serves functional and capture modes, one "
                   "ending on a macro input serves the SRAM interface and one ending on an output port "
                   "serves that output. A bypass bank register that takes the same net as a macro input "
                   "goes with the SRAM interface. The scan and test enables (SE) are a mode of their own. "
                   "Each buffer counts by the ends behind it, so a chain that branches can split between "
                   "modes.")
    buffers_by = lambda key: Counter(entry[key] for chain in chains for entry in chain.buffers)
    mode_buffers = buffers_by(1)
    mode_chains = Counter(chain.mode for chain in chains)
    mode_area = Counter()
    past_logic = Counter()
    for chain in chains:
        for name, mode, _cause, _unit in chain.buffers:
            mode_area[mode] += area_of(name)
        if chain.ends and not any(direct for _end, _pin, direct in chain.ends):
            past_logic[chain.mode] += 1
    rows = [[title, number(mode_chains[mode]), number(mode_buffers[mode]), area(mode_area[mode]),
             number(past_logic[mode])]
            for mode, title in MODES if mode_chains[mode] or mode_buffers[mode]]
    rows.append(["total", number(len(chains)), number(len(hold)), area(hold_area), number(sum(past_logic.values()))])
    table(out, "Hold buffers by mode", ["mode", "chains", "buffers", "area (um2)", "chains ending past logic"], rows)

    # Causes
    heading(out, "By cause")
    paragraph(out, "The start is set against each end. Each register's clock pin is traced back through the "
                   "clock buffers to the first clock gate or, where there is none, to its clock port, and "
                   "the gate or port found is its gate domain. A start and an end in different gate domains "
                   "cross between them, and ones behind different clock ports cross between clock domains. "
                   "A chain with several start and end pairs, some in one domain and some across, counts as "
                   "both.")
    cause_chains = Counter((chain.mode, chain.cause) for chain in chains)
    cause_buffers = Counter((mode, cause) for chain in chains for _name, mode, cause, _unit in chain.buffers)
    others = [mode for mode, _title in MODES
              if mode not in ("functional", "shift") and any(cause_buffers[(mode, cause)] for cause, _ in CAUSES)]
    rows = []
    for cause, title in CAUSES:
        row = [title]
        for mode in ("functional", "shift"):
            row += [number(cause_chains[(mode, cause)]), number(cause_buffers[(mode, cause)])]
        row += [number(cause_buffers[(mode, cause)]) for mode in others]
        if cause not in ("mixed_gate", "clock_gate") or any(field != "0" for field in row[1:]):
            rows.append(row)
    header = ["cause", "functional chains", "functional buffers", "shift chains", "shift buffers"]
    table(out, "Hold buffers by cause", header + [f"{MODE_TITLES[mode]}, buffers" for mode in others], rows)

    ports = defaultdict(lambda: [0, 0])
    for chain in chains:
        if chain.cause == "port":
            for bus in sorted({bus_of(name) for _kind, name in chain.starts}):
                ports[(bus, MODE_TITLES[chain.mode])][0] += 1
                ports[(bus, MODE_TITLES[chain.mode])][1] += len(chain.members)
    if ports:
        rows = [[bus, mode, number(chain_count), number(buffers)]
                for (bus, mode), (chain_count, buffers) in sorted(ports.items(), key=lambda item: -item[1][1])]
        table(out, "Chains starting at a port", ["port", "mode", "chains", "buffers"], rows)

    crossings = defaultdict(lambda: [0, 0])
    gates = defaultdict(lambda: [0, 0])
    for chain in chains:
        clocks = {(launch[1], capture[1]) for launch, capture in chain.pairs if launch[1] != capture[1]}
        for pair in clocks:
            crossings[pair][0] += 1
            crossings[pair][1] += len(chain.members)
        domains = {(launch[0], capture[0], MODE_TITLES[chain.mode]) for launch, capture in chain.pairs
                   if launch[0] != capture[0]}
        for pair in domains:
            gates[pair][0] += 1
            gates[pair][1] += len(chain.members)
    if crossings:
        rows = [[launch, capture, number(chain_count), number(buffers)]
                for (launch, capture), (chain_count, buffers) in sorted(crossings.items(), key=lambda item: -item[1][1])]
        paragraph(out, "Chains with any start and end behind different clock ports, whatever their cause "
                       "above, are these:")
        table(out, "Chains between clock domains", ["launch clock", "capture clock", "chains", "buffers"], rows)
    if gates:
        shown = sorted(gates.items(), key=lambda item: -item[1][1])[:12]
        rows = [[launch, capture, mode, number(chain_count), number(buffers)]
                for (launch, capture, mode), (chain_count, buffers) in shown]
        paragraph(out, f"The chains run between {number(len(gates))} pairs of gate domains. A chain counts "
                       "under each pair it has, and the pairs with most buffers are these:")
        table(out, "Gate domain pairs with most hold buffers", ["launch domain", "capture domain", "mode",
                                                                "chains", "buffers"], rows)

    # Units
    heading(out, "By unit")
    paragraph(out, "Each buffer goes to the unit (first level of the instance name) that most of its ends "
                   "belong to. Flow cells such as the lockup latches and registers outside any unit are at "
                   "the top level.")
    units = defaultdict(Counter)
    for chain in chains:
        for _name, mode, _cause, unit in chain.buffers:
            units[unit][mode] += 1
    shown = [mode for mode, _title in MODES if any(units[unit][mode] for unit in units)]
    rows = []
    for unit, counts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit] + [number(counts[mode]) for mode in shown] + [number(sum(counts.values()))])
    rows.append(["total"] + [number(sum(units[unit][mode] for unit in units)) for mode in shown]
                + [number(len(hold))])
    table(out, "Hold buffers by unit and mode", ["unit"] + [MODE_TITLES[mode] for mode in shown] + ["total"], rows)
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="routed Verilog netlist (final.v)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef"))
    parser.add_argument("--logs", help="stage logs to compare the count with (default: logs beside the netlist)")
    parser.add_argument("--prefix", action="append", help="name prefix of hold buffers (default: hold)")
    parser.add_argument("--out", help="report file (default: standard output)")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    try:
        text = open(args.netlist).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read netlist {args.netlist} ({getattr(error, 'strerror', None) or error})")

    # Cell views, and a LEF of its own for each macro
    views = {}
    for name in CELL_LEFS:
        read_lef(os.path.join(args.lef_dir, name), views)
    for macro in sorted(set(re.findall(r"^\s*(fake\w+)\s", text, re.M))):
        read_lef(os.path.join(args.lef_dir, f"{macro}.lef"), views)

    netlist = Netlist(args.netlist, text, views)
    prefixes = tuple(args.prefix or HOLD_PREFIXES)
    analysis = Analysis(netlist, views, prefixes)
    if not any(kind == "buffer" for kind in analysis.kinds.values()):
        fail(f"{args.netlist} holds no buffer at all")
    if not analysis.hold:
        fail(f"{args.netlist} holds no buffer named {' or '.join(prefixes)}N: not hold repaired, or see --prefix")
    chains = analysis.chains()

    folder = args.logs or os.path.join(os.path.dirname(os.path.abspath(args.netlist)), "logs")
    logs = read_logs(folder) if os.path.isdir(folder) else None
    if args.logs and logs is None:
        fail(f"{args.logs} lacks the logs of the cts, groute and route stages")
    text = report(netlist, analysis, chains, views, prefixes, logs, args.netlist)
    command = " ".join(["scripts/hold_buffers.py"] + sys.argv[1:])
    text = f"Generated by scripts/hold_buffers.py with ``{command}``.\n\n" + text
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
