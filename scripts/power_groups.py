#!/usr/bin/env python3
"""Power of a sign-off run by cell group, unit, clock gate and clock tree level."""

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict
from types import SimpleNamespace

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCKS = ("clk_core", "clk_axi", "tck")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
REGISTER_CLOCK_PINS = {"CLK"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
ENABLE_KIND = re.compile(r"\$_(?:AL|S|A)?DFF(?:SR|C)?E_")
TOLERANCE_MW = 0.05
GATE_LIST_ROWS = 120

GROUPS = [
    ("sram", "SRAM macros"),
    ("register", "registers"),
    ("gate", "clock gates"),
    ("clock", "clock tree"),
    ("repair", "repair and hold buffers"),
    ("logic", "combinational cells"),
    ("spare", "spare, tie and physical cells"),
]


def fail(message):
    sys.exit(f"power_groups: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def kind_of(cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "sram"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "register"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    return "logic"


def synthesized(name):
    # Synthesis names a cell _N_ or after the RTL, and the layout flow names
    # its own buffers by stage (hold, rebuffer, input, clkbuf).
    return re.fullmatch(r"_\d+_", name) is not None or "." in name or "$" in name


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if "$" in name:
        return "top level"
    return None


# Inputs

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(path))
        power = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no figures.power_mw ({error})")
    return report.get("name", ""), power


def read_macro_figures(path):
    # The sign-off adds the specification's power of each macro to what its
    # Liberty view states, and that sum is not in instances.tsv.
    try:
        limits = tomllib.load(open(need(path), "rb"))
        figures = limits["power"]["macro_mw"]
        return {cell: float(value) for cell, value in figures.items()}
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        fail(f"{path} has no usable power.macro_mw ({error})")


def read_instances(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsable number in {fields[2:]}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                fail(f"{path}:{number}: negative or infinite power {fields[2:]}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * values[3] + 1e-15:
                fail(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if not rows:
        fail(f"{path}: no instances")
    if not line.endswith("\n"):
        fail(f"{path}: last line is cut short")
    return rows


def read_netlist(path):
    # Flat netlist of one module, as the router writes it
    text = open(need(path)).read()
    start = text.find(");")
    if not text.startswith("module") or start < 0 or "endmodule" not in text:
        fail(f"{path} is not a flat netlist of one module")
    cells = {}
    loads = defaultdict(list)
    ports = set()
    statement = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for body in text[start + 2:text.rindex("endmodule")].split(";"):
        words = body.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.update(name.strip().lstrip("\\") for name in re.sub(r"\[[^]]*\]", "", words[1]).split(","))
            continue
        if words[0] in ("wire", "assign"):
            continue
        match = statement.match(body + ";")
        if not match:
            fail(f"{path}: unparsed statement {body.strip()[:80]}")
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            nets = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
            pins[pin] = nets
            for net in nets:
                if pin not in OUTPUT_PINS:
                    loads[net].append((name, pin))
        cells[name] = (cell, pins)
    if not cells:
        fail(f"{path}: no cells")
    return cells, loads, ports


def read_registers(path):
    # RTL register to synthesized instance, with the clock gate it sits behind
    registers = {}
    for line in open(need(path)):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6:
            fail(f"{path}: short line {line.strip()}")
        source, fate, instance, _pin, _polarity, detail = fields[:6]
        if fate == "kept":
            behind = detail.rsplit(" ", 1)[1] if detail.startswith("behind the clock gate") else None
            registers[instance] = (source, behind)
    if not registers:
        fail(f"{path}: no kept registers")
    return registers


def read_activity(path, wanted):
    # Each entry is {transitions per second, static probability}, keyed by the
    # pin name with dots for slashes.
    found = {}
    entry = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    applied = False
    for line in open(need(path)):
        match = entry.match(line)
        if match:
            applied = False
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[name] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("foreach"):
            applied = True

    # The loop that applies the entries is written last, so a file cut short
    # loses it even when every pin read here survived.
    if not applied:
        fail(f"{path} has no foreach loop after its last entry and is cut short")
    missing = sorted(wanted - set(found))
    if missing:
        fail(f"{path}: no activity for {len(missing)} pins, first {', '.join(missing[:5])}")
    return found


# Clock trees

def trace_clocks(cells, loads):
    level_of = {}
    clock_of = {}
    endpoints = defaultdict(Counter)
    stray = defaultdict(list)
    for clock in CLOCKS:
        front = [clock]
        level = 0
        while front:
            level += 1
            following = []
            for net in front:
                for name, pin in loads.get(net, ()):
                    cell = cells[name][0]
                    kind = kind_of(cell)
                    if kind == "register" and pin in REGISTER_CLOCK_PINS:
                        endpoints[(clock, level - 1)]["register"] += 1
                    elif kind == "sram" and pin in MACRO_CLOCK_PINS:
                        endpoints[(clock, level - 1)]["macro"] += 1
                    elif kind in ("buffer", "inverter") or (kind == "gate" and pin == "CLK"):
                        if name in level_of:
                            fail(f"clock cell {name} is reached twice")
                        level_of[name] = level
                        clock_of[name] = clock
                        output = "GCLK" if kind == "gate" else "Y"
                        following.extend(cells[name][1].get(output, ()))
                    else:
                        stray[clock].append(f"{name}/{pin}")
            front = following
    return level_of, clock_of, endpoints, stray


def gate_fanout(gate, cells, loads):
    # Stop at the next gate, whose registers are its own
    registers = []
    buffers = []
    children = []
    front = list(cells[gate][1]["GCLK"])
    while front:
        net = front.pop()
        for name, pin in loads.get(net, ()):
            kind = kind_of(cells[name][0])
            if kind == "register" and pin in REGISTER_CLOCK_PINS:
                registers.append(name)
            elif kind == "gate" and pin == "CLK":
                children.append(name)
            elif kind in ("buffer", "inverter"):
                buffers.append(name)
                front.extend(cells[name][1]["Y"])
    return registers, buffers, children


def gate_kind(gate, unit):
    # Generate indices fold into one kind (g_word[3] and g_word[7])
    rest = gate[len(unit) + 1:] if gate.startswith(unit + ".") else gate
    if rest.endswith(".u_icg"):
        rest = rest[:-len(".u_icg")]
    return re.sub(r"\[\d+\]", "[*]", rest)


# Attribution of cells without a hierarchical name

def attribute(cells, loads, groups):
    # A cell named by synthesis without hierarchy, or by the layout flow,
    # takes the unit that most of its loads belong to. Loads are walked in
    # passes until nothing changes, so whole logic cones follow their registers.
    units = {}
    pending = []
    for name in cells:
        unit = unit_of(name)
        if groups[name] == "spare":
            unit = "top level"
        if unit is None:
            pending.append(name)
        else:
            units[name] = unit
    outputs = {name: [net for pin, nets in cells[name][1].items() if pin in OUTPUT_PINS for net in nets]
               for name in pending}
    while pending:
        left = []
        for name in pending:
            votes = Counter(units[load] for net in outputs[name] for load, _pin in loads.get(net, ())
                            if load in units)
            if votes:
                units[name] = votes.most_common(1)[0][0]
            else:
                left.append(name)
        if len(left) == len(pending):
            break
        pending = left
    for name in pending:
        units[name] = "top level"
    return units


# Tables

def mw(value):
    return f"{round(value, 3) + 0.0:.3f}"


def table(out, title, header, rows):
    # Every row needs a first cell, because an empty one continues the row above
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda row: ("   " + "  ".join(str(field).ljust(width) for field, width in zip(row, widths))).rstrip()
    out.extend([f".. table:: {title}", "", rule, line(header), rule])
    out.extend(line(row) for row in rows)
    out.extend([rule, ""])


def paragraph(out, text):
    out.extend([text, ""])


def change(before, after):
    return f"{round(after - before, 3) + 0.0:+.3f}"


# One run

def analyse(signoff, netlist, registers_path=None, limits=None):
    run = SimpleNamespace()
    run.folder = signoff
    name, report_mw = read_report(signoff)
    run.name, run.report_mw = name, report_mw
    limits = limits or os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                                    "signoff", f"{name}.limits.toml")
    run.limits = limits
    macro_figures = read_macro_figures(limits)
    instances = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    run.instances = instances

    # Power table against the report
    macro_added = {inst: macro_figures.get(cell, 0.0) for inst, (cell, _power) in instances.items()
                   if kind_of(cell) == "sram"}
    missing_figures = sorted({instances[inst][0] for inst, value in macro_added.items() if value == 0.0})
    if missing_figures:
        fail(f"{limits} gives no macro_mw for {', '.join(missing_figures)}")
    table_mw = sum(power[3] for _cell, power in instances.values())
    added_mw = sum(macro_added.values())
    total_mw = table_mw + added_mw
    if abs(total_mw - report_mw) > TOLERANCE_MW:
        fail(f"{signoff}: instances.tsv sums to {table_mw:.3f} mW and the macro figures add {added_mw:.3f} mW, "
             f"{total_mw:.3f} mW in all, but report.json gives {report_mw:.3f} mW")
    run.macro_added, run.table_mw, run.added_mw, run.total_mw = macro_added, table_mw, added_mw, total_mw

    cells, loads, ports = read_netlist(netlist)
    run.cells, run.loads = cells, loads
    registers_map = read_registers(registers_path) if registers_path else {}
    run.registers_map = registers_map

    # Netlist against the power table
    for cell_name, (cell, _pins) in cells.items():
        row = instances.get(cell_name)
        if row is None:
            fail(f"{cell_name} of the netlist has no power in instances.tsv")
        if row[0] != cell:
            fail(f"{cell_name} is {cell} in the netlist but {row[0]} in instances.tsv")
    unplaced = [inst for inst, (cell, _power) in instances.items()
                if inst not in cells and kind_of(cell) != "physical"]
    if unplaced:
        fail(f"{len(unplaced)} instances of instances.tsv are not in the netlist, first {unplaced[0]}")
    for clock in CLOCKS:
        if clock not in ports or clock not in loads:
            fail(f"clock port {clock} drives nothing in {netlist}")

    # Groups
    level_of, clock_of, endpoints, stray = trace_clocks(cells, loads)
    run.level_of, run.clock_of, run.endpoints, run.stray = level_of, clock_of, endpoints, stray
    groups = {}
    for inst, (cell, _power) in instances.items():
        kind = kind_of(cell)
        if inst.startswith("spare_") or kind in ("tie", "physical"):
            groups[inst] = "spare"
        elif kind in ("buffer", "inverter"):
            if inst in level_of:
                groups[inst] = "clock"
            elif kind == "buffer" or not synthesized(inst):
                groups[inst] = "repair"
            else:
                groups[inst] = "logic"
        else:
            groups[inst] = kind
    run.groups = groups

    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for inst, (cell, power) in instances.items():
        entry = sums[groups[inst]]
        entry[0] += 0 if kind_of(cell) == "physical" else 1
        for index in range(4):
            entry[1 + index] += power[index]
        entry[5] += macro_added.get(inst, 0.0)
    run.sums = sums

    # Activity of the gates and register clock pins
    gates = sorted(inst for inst in cells if groups[inst] == "gate")
    registers = [inst for inst in cells if groups[inst] == "register"]
    run.gates, run.registers = gates, registers
    wanted = ({f"{gate}.{pin}" for gate in gates for pin in ("ENA", "GCLK")}
              | {f"{reg}.CLK" for reg in registers} | set(CLOCKS))
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"), wanted)
    for clock in CLOCKS:
        if activity[clock][0] <= 0:
            fail(f"clock {clock} does not toggle in the activity file")
    run.activity = activity

    units = attribute(cells, loads, groups)
    for inst in instances:
        units.setdefault(inst, "top level")
    run.units = units
    run.named = sum(instances[inst][1][3] for inst in cells if unit_of(inst) is not None)

    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    columns = {"sram": "sram", "register": "register", "gate": "clock", "clock": "clock", "repair": "repair"}
    for inst, (cell, power) in instances.items():
        if kind_of(cell) == "physical":
            continue
        by_unit[units[inst]][columns.get(groups[inst], "other")] += power[3] + macro_added.get(inst, 0.0)
        unit_cells[units[inst]] += 1
    run.by_unit, run.unit_cells = by_unit, unit_cells

    run.running = [reg for reg in registers if activity[f"{reg}.CLK"][0] > 0]
    run.running_mw = sum(instances[reg][1][3] for reg in run.running)
    run.stopped_mw = sum(instances[reg][1][3] for reg in registers) - run.running_mw

    # Gate tree
    if registers_map:
        unknown = [reg for reg in registers_map if reg not in cells]
        if unknown:
            fail(f"{len(unknown)} registers of {registers_path} are not in the netlist, first {unknown[0]}")
    run.gate = {}
    parent = {}
    for gate in gates:
        if gate not in level_of:
            fail(f"clock gate {gate} is not on the tree of any clock port in {netlist}")
        clocked, buffers, children = gate_fanout(gate, cells, loads)
        for child in children:
            parent[child] = gate
        if registers_map:
            # Lockup latches come from scan insertion and are not in the map
            listed = {reg for reg, (_source, gate_name) in registers_map.items() if gate_name == gate}
            mapped = {reg for reg in clocked if reg in registers_map}
            if listed != mapped:
                fail(f"{gate} clocks {len(mapped)} mapped registers in the netlist but {len(listed)} "
                     f"in {registers_path}")
        gate_mw = instances[gate][1][3] + sum(instances[buffer][1][3] for buffer in buffers)
        flops_mw = sum(instances[reg][1][3] for reg in clocked)
        entry = SimpleNamespace()
        entry.registers, entry.buffers, entry.children = clocked, buffers, children
        entry.gate_mw, entry.flops_mw, entry.total_mw = gate_mw, flops_mw, gate_mw + flops_mw
        entry.duty = activity[f"{gate}.ENA"][1]
        entry.clock_duty = activity[f"{gate}.GCLK"][0] / activity[clock_of[gate]][0]
        entry.unit = units[gate]
        entry.kind = gate_kind(gate, entry.unit)
        run.gate[gate] = entry
    for gate in gates:
        run.gate[gate].parent = parent.get(gate)

    def reach(gate):
        entry = run.gate[gate]
        return len(entry.registers) + sum(reach(child) for child in entry.children)

    for gate in gates:
        run.gate[gate].reach = reach(gate)
    run.nested = [gate for gate in gates if parent.get(gate)]
    run.idle = [gate for gate in gates if run.gate[gate].reach == 0]

    # Clock tree levels
    run.levels = {}
    for clock in CLOCKS:
        for level in sorted({level for inst, level in level_of.items() if clock_of[inst] == clock}):
            members = [inst for inst, at in level_of.items() if clock_of[inst] == clock and at == level]
            run.levels[(clock, level)] = members
    return run


# Report of one run

def describe(run, top, command):
    instances, activity, cells, loads = run.instances, run.activity, run.cells, run.loads
    groups, units, registers, gates = run.groups, run.units, run.registers, run.gates
    name, total_mw, table_mw = run.name, run.total_mw, run.table_mw

    out = []
    paragraph(out, f"Generated by scripts/power_groups.py with ``{command}``.")
    title = f"Power of {name} by group, unit and clock tree"
    out.extend([title, "=" * len(title), ""])
    paragraph(out, f"The sign-off run {name} puts the workload's power at {run.report_mw:.2f} mW at TT. "
                   f"Of it, {table_mw:.2f} mW is the power of each instance in ``power/instances.tsv``, "
                   f"computed with the activity of the gate-level workload simulation, and {run.added_mw:.2f} mW "
                   f"is the specification's figure for each SRAM macro, which the sign-off adds to what the "
                   f"macro views state (``{os.path.relpath(run.limits)}``). Their sum matches ``report.json`` "
                   f"within {TOLERANCE_MW} mW, or the script stops.")

    # Power by group
    out.extend(["Power by group", "--------------", ""])
    paragraph(out, "Clock tree cells are the buffers and inverters reached from the ports "
                   + ", ".join(CLOCKS) + " through buffers, inverters and the clock pins of clock gates. "
                   "Every other buffer counts as a repair buffer, and so does every other inverter that the "
                   "layout flow placed (hold, rebuffer, split, port and slew buffers). The inverters that "
                   "synthesis placed count as combinational cells. Spare cells, tie cells, fillers and tap cells "
                   "form the last group, and the spare flops in it are on the clock tree.")
    rows = []
    for key, label in GROUPS:
        count, internal, switching, leakage, total, added = run.sums[key]
        rows.append([label, f"{count:,}", mw(internal), mw(switching), mw(leakage),
                     mw(added) if key == "sram" else "", mw(total + added),
                     f"{100 * (total + added) / total_mw:.1f}%"])
    count = sum(entry[0] for entry in run.sums.values())
    rows.append(["total", f"{count:,}",
                 *(mw(sum(entry[index] for entry in run.sums.values())) for index in (1, 2, 3)),
                 mw(run.added_mw), mw(total_mw), "100.0%"])
    table(out, "Power by group (mW, cells without fillers and tap cells)",
          ["group", "cells", "internal", "switching", "leakage", "macro figure", "total", "share"], rows)

    running = run.running
    paragraph(out, f"Of the {len(registers):,} registers, {len(running):,} see their clock toggle in the "
                   f"workload and take {run.running_mw:.3f} mW, "
                   f"{1e3 * run.running_mw / max(len(running), 1):.2f} uW each, with the power of their own "
                   f"clock pins. The other {len(registers) - len(running):,} sit behind a clock gate that "
                   f"stays off and take {run.stopped_mw:.3f} mW.")

    # Power by unit
    out.extend(["Power by unit", "-------------", ""])
    paragraph(out, "The unit is the first level of the instance name, which keeps the RTL hierarchy with dots "
                   "(``u_bin_weight.active_pipe[1]$_DFF_P_``). Synthesis names most combinational cells ``_N_`` and "
                   "the layout flow names its buffers by stage, so such a cell is counted in the unit that most "
                   f"of its loads belong to, which carries whole logic cones back from their registers. By name "
                   f"alone, {run.named:.2f} mW of the {table_mw:.2f} mW has a unit. A cell that reaches only ports "
                   "or spare cells stays in the top level.")
    by_unit, unit_cells = run.by_unit, run.unit_cells
    ordered = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    rows = []
    for unit in ordered[:top]:
        values = by_unit[unit]
        total = sum(values.values())
        rows.append([unit, f"{unit_cells[unit]:,}", *(mw(values[column]) for column in
                                                      ("sram", "register", "clock", "repair", "other")),
                     mw(total), f"{100 * total / total_mw:.1f}%"])
    if len(ordered) > top:
        rest = ordered[top:]
        total = sum(sum(by_unit[unit].values()) for unit in rest)
        rows.append([f"{len(rest)} more units", f"{sum(unit_cells[unit] for unit in rest):,}", "", "", "", "",
                     "", mw(total), f"{100 * total / total_mw:.1f}%"])
    table(out, "Power by unit (mW)", ["unit", "cells", "SRAM", "registers", "clock", "repair", "other",
                                      "total", "share"], rows)
    paragraph(out, "The clock column holds the clock gates and the clock tree cells, and the other column the "
                   "combinational, spare and tie cells.")

    # Enable registers
    out.extend(["Enable registers and clock gates", "--------------------------------", ""])
    registers_map = run.registers_map
    paragraph(out, "Synthesis maps a register that loads through an enable as a plain scan flop with a hold mux "
                   "in front, and the instance name keeps the register's kind (``$_DFFE_``, ``$_SDFFE_``). The "
                   "table counts them by unit beside all registers, with the power of the flops alone"
                   + (", and the registers that synthesis put behind a clock gate." if registers_map else "."))
    enable = {reg for reg in registers if ENABLE_KIND.search(reg)}
    behind = {reg: gate for reg, (_source, gate) in registers_map.items()}
    per_unit = defaultdict(lambda: [0, 0.0, 0, 0.0, 0])
    for reg in registers:
        entry = per_unit[units[reg]]
        entry[0] += 1
        entry[1] += instances[reg][1][3]
        if reg in enable:
            entry[2] += 1
            entry[3] += instances[reg][1][3]
        if behind.get(reg):
            entry[4] += 1
    rows = []
    for unit in sorted(per_unit, key=lambda unit: (-per_unit[unit][2], -per_unit[unit][1]))[:top]:
        count, power, enables, enable_power, gated = per_unit[unit]
        rows.append([unit, f"{count:,}", mw(power), f"{enables:,}", mw(enable_power),
                     f"{gated:,}" if registers_map else "--"])
    rows.append(["total", f"{len(registers):,}", mw(sum(instances[reg][1][3] for reg in registers)),
                 f"{len(enable):,}", mw(sum(instances[reg][1][3] for reg in enable)),
                 f"{sum(1 for reg in registers if behind.get(reg)):,}" if registers_map else "--"])
    table(out, "Registers and enable registers by unit (mW)",
          ["unit", "registers", "power", "enable registers", "their power", "behind a gate"], rows)

    # Clock gates
    paragraph(out, f"The netlist holds {len(gates)} clock gates, {len(run.nested) or 'none'} of them behind "
                   "another gate. "
                   "The registers of a gate are those reached from its GCLK net through clock buffers and "
                   "inverters, and the walk stops at the next gate, so a register counts once, under the gate "
                   "nearest to it. The gate's power includes the clock buffers between it and its registers "
                   "or the next gates. "
                   "The ENA duty is the static probability of the gate's ENA pin in the workload, and the clock "
                   "duty is the toggle rate of its GCLK pin against that of the clock port, which for a gate "
                   "behind another is the share of clock edges that pass both.")
    gate_info = run.gate
    ranked = sorted(gates, key=lambda gate: -gate_info[gate].total_mw)
    shown = ranked if len(gates) <= GATE_LIST_ROWS else ranked[:top]

    kinds = defaultdict(list)
    for gate in gates:
        kinds[(gate_info[gate].unit, gate_info[gate].kind)].append(gate)
    if len(kinds) < len(gates):
        paragraph(out, "The gates are grouped by unit and by name, with generate indices folded "
                       "(``g_word[*]``). The power of a group is that of its gates, the clock buffers behind "
                       "them and their registers.")
        rows = []
        for (unit, kind), members in sorted(kinds.items(),
                                            key=lambda item: -sum(gate_info[g].total_mw for g in item[1])):
            parents = {gate_info[gate].parent or "--" for gate in members}
            rows.append([unit, kind, str(len(members)), parents.pop() if len(parents) == 1 else "several",
                         f"{sum(len(gate_info[gate].registers) for gate in members):,}",
                         f"{sum(gate_info[gate].duty for gate in members) / len(members):.3f}",
                         f"{sum(gate_info[gate].clock_duty for gate in members) / len(members):.3f}",
                         str(sum(len(gate_info[gate].buffers) for gate in members)),
                         mw(sum(gate_info[gate].gate_mw for gate in members)),
                         mw(sum(gate_info[gate].flops_mw for gate in members)),
                         mw(sum(gate_info[gate].total_mw for gate in members))])
        rows.append(["total", "", str(len(gates)), "", f"{sum(len(e.registers) for e in gate_info.values()):,}",
                     "", "", str(sum(len(e.buffers) for e in gate_info.values())),
                     mw(sum(e.gate_mw for e in gate_info.values())),
                     mw(sum(e.flops_mw for e in gate_info.values())),
                     mw(sum(e.total_mw for e in gate_info.values()))])
        table(out, "Clock gates by group (mW, duties are means over the group)",
              ["unit", "kind", "gates", "parent", "registers", "ENA duty", "clock duty", "buffers",
               "gates and buffers", "registers", "total"], rows)

    rows = []
    for gate in shown:
        entry = gate_info[gate]
        rows.append([gate, entry.parent or "--", f"{len(entry.registers):,}", f"{entry.duty:.3f}",
                     f"{entry.clock_duty:.3f}", str(len(entry.buffers)), mw(entry.gate_mw), mw(entry.flops_mw),
                     mw(entry.total_mw)])
    title = "Clock gates (mW)" if shown is ranked else f"Clock gates, the {len(shown)} with the most power (mW)"
    table(out, title, ["gate", "parent", "registers", "ENA duty", "clock duty", "buffers", "gate and buffers",
                       "registers", "total"], rows)
    if run.idle:
        paragraph(out, f"These gates reach no register in the netlist, not even through a gate behind them, "
                       "and show 0 registers: " + ", ".join(f"``{gate}``" for gate in run.idle) + ". A bank gate "
                       "of the bypass is held off by scan_mode in the workload and clocks bypass flops only in "
                       "test, so such a gate is listed rather than stopping the script.")

    # Clock tree levels
    out.extend(["Clock tree by level", "-------------------", ""])
    paragraph(out, "Level 1 holds the cells driven by the clock port, level 2 the cells they drive, and so on. "
                   "A clock gate is a level like a buffer, and the tree continues below it through its GCLK net, "
                   "so the cells behind a nested gate sit deeper than those behind its parent. The pins are the "
                   "register and macro clock pins that the level drives, spare flops included. The power of the "
                   "registers' own clock pins is in the registers group.")
    rows = []
    for clock in CLOCKS:
        for (root, level), members in run.levels.items():
            if root != clock:
                continue
            kinds = Counter(instances[inst][0].split("_ASAP7")[0] for inst in members)
            mix = ", ".join(f"{count} {cell}" for cell, count in kinds.most_common(3))
            if len(kinds) > 3:
                mix += ", ..."
            pins = run.endpoints[(clock, level)]
            rows.append([clock, str(level), f"{len(members):,}",
                         str(sum(1 for inst in members if groups[inst] == "gate")), mix,
                         mw(sum(instances[inst][1][3] for inst in members)),
                         f"{pins['register']:,}", f"{pins['macro']}"])
        members = [inst for inst in run.level_of if run.clock_of[inst] == clock]
        pins = Counter()
        for (root, _level), counted in run.endpoints.items():
            if root == clock:
                pins.update(counted)
        rows.append([clock, "all", f"{len(members):,}",
                     str(sum(1 for inst in members if groups[inst] == "gate")),
                     f"{activity[clock][0] / 2e6:,.1f} MHz in the workload",
                     mw(sum(instances[inst][1][3] for inst in members)), f"{pins['register']:,}",
                     f"{pins['macro']}"])
    table(out, "Clock tree cells by level (mW)",
          ["clock", "level", "cells", "gates", "cells by type", "power", "register pins", "macro pins"], rows)
    for clock in CLOCKS:
        if run.stray[clock]:
            paragraph(out, f"The {clock} tree also reaches {len(run.stray[clock])} pins that are not clock pins, "
                           "which are not followed: " + ", ".join(f"``{pin}``" for pin in run.stray[clock][:5])
                           + (", ..." if len(run.stray[clock]) > 5 else "") + ".")
    leaves = {clock: Counter() for clock in CLOCKS}
    for inst in run.level_of:
        if kind_of(cells[inst][0]) == "gate":
            continue
        if any(kind_of(cells[load][0]) == "register" and pin in REGISTER_CLOCK_PINS
               for net in cells[inst][1]["Y"] for load, pin in loads.get(net, ())):
            leaves[run.clock_of[inst]][instances[inst][0].split("_ASAP7")[0]] += 1
    tree = [inst for inst in run.level_of if groups[inst] == "clock"]
    paragraph(out, f"The trees hold {len(tree):,} buffers and inverters and {len(gates)} clock gates. The cells that "
                   "drive register clock pins are "
                   + "; ".join(f"{', '.join(f'{count} {cell}' for cell, count in leaves[clock].most_common())} "
                               f"on {clock}" for clock in CLOCKS if leaves[clock]) + ".")
    return out


# Two runs side by side

def compare(out, before, after):
    title = "Against the earlier run"
    out.extend([title, "-" * len(title), ""])
    paragraph(out, f"The tables below put the sign-off run in ``{before.folder}`` ({before.name}, "
                   f"{before.report_mw:.2f} mW) before the one above ({after.name}, {after.report_mw:.2f} mW). "
                   "Each run was checked against its own ``report.json`` and netlist in the same way.")

    rows = []
    for key, label in GROUPS:
        old = before.sums[key][4] + before.sums[key][5]
        new = after.sums[key][4] + after.sums[key][5]
        rows.append([label, mw(old), mw(new), change(old, new)])
    rows.append(["total", mw(before.total_mw), mw(after.total_mw), change(before.total_mw, after.total_mw)])
    table(out, "Power by group, before and after (mW)", ["group", "before", "after", "change"], rows)

    def split(run, unit):
        values = run.by_unit.get(unit, {})
        registers = values.get("register", 0.0)
        clock = values.get("clock", 0.0)
        total = sum(values.values())
        return registers, clock, total - registers - clock, total

    unit_list = sorted(set(before.by_unit) | set(after.by_unit),
                       key=lambda unit: -max(split(before, unit)[3], split(after, unit)[3]))
    rows = []
    for unit in unit_list:
        old, new = split(before, unit), split(after, unit)
        rows.append([unit, *(mw(value) for pair in zip(old, new) for value in pair),
                     change(old[3], new[3])])
    table(out, "Power by unit, before and after (mW)",
          ["unit", "registers before", "after", "clock before", "after", "other before", "after",
           "total before", "after", "change"], rows)
    paragraph(out, "The clock columns hold the clock gates and the clock tree cells, and the other columns "
                   "the SRAM macros, repair buffers and every other cell.")

    rows = []
    for label, pick in [("clock toggles", lambda run: (len(run.running), run.running_mw)),
                        ("clock stopped", lambda run: (len(run.registers) - len(run.running), run.stopped_mw)),
                        ("all registers", lambda run: (len(run.registers), run.running_mw + run.stopped_mw))]:
        (old_count, old_mw), (new_count, new_mw) = pick(before), pick(after)
        rows.append([label, f"{old_count:,}", f"{new_count:,}", mw(old_mw), mw(new_mw), change(old_mw, new_mw)])
    table(out, "Registers in the workload, before and after (mW)",
          ["registers", "count before", "after", "power before", "after", "change"], rows)

    old_units = Counter(before.gate[gate].unit for gate in before.gates)
    new_units = Counter(after.gate[gate].unit for gate in after.gates)
    rows = [[unit, str(old_units[unit]), str(new_units[unit])]
            for unit in sorted(set(old_units) | set(new_units), key=lambda unit: (-new_units[unit], unit))]
    rows.append(["all gates", str(len(before.gates)), str(len(after.gates))])
    rows.append(["behind another gate", str(len(before.nested)), str(len(after.nested))])
    rows.append(["reaching no register", str(len(before.idle)), str(len(after.idle))])
    table(out, "Clock gates by unit, before and after", ["unit", "before", "after"], rows)

    rows = []
    for clock in CLOCKS:
        keys = sorted({level for root, level in list(before.levels) + list(after.levels) if root == clock})
        for level in keys:
            old = before.levels.get((clock, level), [])
            new = after.levels.get((clock, level), [])
            old_mw = sum(before.instances[inst][1][3] for inst in old)
            new_mw = sum(after.instances[inst][1][3] for inst in new)
            rows.append([clock, str(level), f"{len(old):,}", f"{len(new):,}",
                         str(sum(1 for inst in old if before.groups[inst] == "gate")),
                         str(sum(1 for inst in new if after.groups[inst] == "gate")),
                         mw(old_mw), mw(new_mw), change(old_mw, new_mw)])
    table(out, "Clock tree cells by level, before and after (mW)",
          ["clock", "level", "cells before", "after", "gates before", "after", "power before", "after",
           "change"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run's result folder")
    parser.add_argument("--netlist", required=True, help="the routed netlist the run signed off")
    parser.add_argument("--registers", help="synthesis register map (synth_registers.tsv)")
    parser.add_argument("--limits", help="the run's limits file with power.macro_mw "
                                         "(default signoff/NAME.limits.toml of the run's configuration)")
    parser.add_argument("--before", help="an earlier sign-off run's result folder to compare with")
    parser.add_argument("--before-netlist", help="the routed netlist of the earlier run")
    parser.add_argument("--before-registers", help="synthesis register map of the earlier run")
    parser.add_argument("--before-limits", help="limits file of the earlier run")
    parser.add_argument("--top", type=int, default=40, help="rows of the long lists")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.before) != bool(args.before_netlist):
        fail("--before and --before-netlist go together")

    after = analyse(args.signoff, args.netlist, args.registers, args.limits)
    before = None
    if args.before:
        before = analyse(args.before, args.before_netlist, args.before_registers, args.before_limits)

    out = describe(after, args.top, " ".join(["scripts/power_groups.py"] + sys.argv[1:]))
    if before:
        compare(out, before, after)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"power_groups: {after.name} {after.total_mw:.2f} mW ({after.report_mw:.2f} mW in report.json)"
          + (f", {before.name} before it {before.total_mw:.2f} mW" if before else "") + f", wrote {args.out}")


if __name__ == "__main__":
    main()
