#!/usr/bin/env python3
"""Scan chain and MBIST descriptions for the test program, and the MBIST bench's include."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
# The make includes of tests and simulation build nothing of the layout
LAYOUT_INPUTS = ["rtl", "constraints", "flow", "tools", "design.json", "signoff/brodick_cfr.limits.toml",
                 ":(exclude)tools/patterns.mk", ":(exclude)tools/sdf.mk", ":(exclude)tools/sim.mk"]
GENERATOR = "scripts/test_program.py"
FORMAT_VERSION = 1
# Time between two status reads, with tck running in Run-Test/Idle
POLL_INTERVAL_NS = 10_000

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
HOLDING_FATES = {"kept", "merged", "copied", "alike", "twin"}
EMPTY_FATES = {"moved", "made"}

TAP_STATES = {
    "TEST_LOGIC_RESET": "Test-Logic-Reset",
    "RUN_TEST_IDLE": "Run-Test/Idle",
    "SELECT_DR_SCAN": "Select-DR-Scan",
    "CAPTURE_DR": "Capture-DR",
    "SHIFT_DR": "Shift-DR",
    "EXIT1_DR": "Exit1-DR",
    "PAUSE_DR": "Pause-DR",
    "EXIT2_DR": "Exit2-DR",
    "UPDATE_DR": "Update-DR",
    "SELECT_IR_SCAN": "Select-IR-Scan",
    "CAPTURE_IR": "Capture-IR",
    "SHIFT_IR": "Shift-IR",
    "EXIT1_IR": "Exit1-IR",
    "PAUSE_IR": "Pause-IR",
    "EXIT2_IR": "Exit2-IR",
    "UPDATE_IR": "Update-IR",
}

# Status bits by the controller's signal names, with the interface's field names
STATUS_FIELDS = {
    "mbist_running": ("RUNNING", "a test is running"),
    "done": ("DONE", "the last test has ended"),
    "fail": ("FAIL", "the last test found a fault"),
    "fail_memory": ("MEMORY", "index of the first failing memory"),
    "fail_address": ("ADDRESS", "word address of the first failure"),
}


def fail(message):
    sys.exit(f"test_program: {message}")


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def inputs_commit():
    # Documents beside the sources do not move it, as for the views' headers
    result = subprocess.run(["git", "log", "-1", "--format=%h", "--", *LAYOUT_INPUTS, ":(exclude)*.rst"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"no commit for the layout's inputs: {result.stderr.strip()}")
    return result.stdout.strip()


def header(description, commit):
    return {"description": description, "format": FORMAT_VERSION, "generator": GENERATOR,
            "inputs_commit": commit or inputs_commit()}


def scalar(value):
    return not isinstance(value, (dict, list))


# A record of scalars, or a short one with a list of such records (a cell's
# merged registers)
def one_line(value):
    if not isinstance(value, dict):
        return False
    if all(map(scalar, value.values())):
        return True
    return len(json.dumps(value)) <= 400 and all(
        scalar(field) or (isinstance(field, list) and all(
            isinstance(item, dict) and all(map(scalar, item.values())) for item in field))
        for field in value.values())


# One cell or lockup per line keeps the file readable and its diffs short.
def dump(value, indent=0):
    pad = "  " * indent
    if isinstance(value, dict):
        if not value:
            return "{}"
        items = [f"{pad}  {json.dumps(key)}: {dump(item, indent + 1)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + f"\n{pad}}}"
    if isinstance(value, list):
        if not value:
            return "[]"
        if all(map(scalar, value)):
            return json.dumps(value)
        items = [f"{pad}  {json.dumps(item) if one_line(item) else dump(item, indent + 1)}" for item in value]
        return "[\n" + ",\n".join(items) + f"\n{pad}]"
    return json.dumps(value)


# An unchanged file keeps its date, so make runs nothing again on its account.
def write_json(path, value):
    path = pathlib.Path(path)
    text = dump(value) + "\n"
    if path.is_file() and path.read_text() == text:
        return
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


# Netlist

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        text = re.sub(r"//[^\n]*", "", read_text(path))
        module = re.search(r"\bmodule\s+(\S+)\s*\(.*?\)\s*;", text, re.S)
        if not module:
            fail(f"{path}: no module")
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.drivers = {}
        for statement in text[module.end():].split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule" or statement.startswith("wire"):
                continue
            port = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if port:
                direction, high, low, names = port.groups()
                bits = [""] if high is None else [f"[{bit}]" for bit in range(min(int(high), int(low)),
                                                                              max(int(high), int(low)) + 1)]
                for name in names.split(","):
                    for bit in bits:
                        (self.inputs if direction == "input" else self.outputs).add(net_name(name) + bit)
                continue
            cell = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not cell:
                fail(f"{path}: cannot read the statement '{statement[:80]}'")
            master, name, body = cell.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                if expression.strip() and "{" not in expression:
                    pins[pin] = net_name(expression)
            name = net_name(name + " ")
            self.cells[name] = (master, pins)
            if "_ASAP7_75t_" not in master:
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        self.clock_roots = {}

    # Back from a net through buffers and inverters to a port or a cell output
    def trace(self, net):
        inversions = 0
        for _ in range(256):
            if net in self.inputs:
                return "port", net, None, inversions
            if net not in self.drivers:
                return "open", net, None, inversions
            name, pin = self.drivers[net]
            master, pins = self.cells[name]
            if BUFFER.match(master) or INVERTER.match(master):
                inversions ^= bool(INVERTER.match(master))
                net = pins.get("A")
                continue
            return "cell", name, pin, inversions
        fail(f"no end found behind net {net}")

    # Clock port behind a clock pin, also through clock gates
    def clock_root(self, net):
        if net in self.clock_roots:
            return self.clock_roots[net]
        kind, name, pin, inversions = self.trace(net)
        if kind == "cell" and self.cells[name][0].startswith("ICG") and pin == "GCLK":
            root, more = self.clock_root(self.cells[name][1].get("CLK"))
            result = (root, inversions ^ more)
        elif kind == "port":
            result = (name, inversions)
        else:
            result = (None, inversions)
        self.clock_roots[net] = result
        return result


# Inputs of the chain description

def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))\s*$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2) if match.group(2) is not None else match.group(3)
    for name in ("scan_chains", "lockup_cell", "scan_out_gate_cell"):
        if name not in settings:
            fail(f"{path}: no setting {name}")
    return settings


def read_chain_file(path, index):
    stages = []
    port = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number}: expected five fields")
        position, name, kind, clock, inverting = fields
        if port is not None:
            fail(f"{path}:{number}: a stage after the scan_out port")
        flops = sum(stage["kind"] == "flop" for stage in stages)
        if int(position) != flops:
            fail(f"{path}:{number}: position {position}, expected {flops}")
        if kind == "port":
            port = name
            continue
        if kind not in ("flop", "lockup"):
            fail(f"{path}:{number}: unknown kind {kind}")
        stages.append({"name": name.replace("\\", ""), "kind": kind, "clock": clock, "position": flops})
    if port != f"scan_out[{index}]":
        fail(f"{path}: ends on {port}, expected scan_out[{index}]")
    return stages


def read_register_record(path):
    by_instance = {}
    columns = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#"):
            names = line[1:].strip().split("\t")
            if names[0] == "source":
                columns = names
            continue
        if not line.strip():
            continue
        if columns != ["source", "fate", "instance", "pin", "polarity", "detail"]:
            fail(f"{path}: the column line is missing or not as expected")
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: expected six fields")
        source, fate, instance, pin, polarity, detail = fields
        if instance == "-":
            continue
        by_instance.setdefault(instance.replace("\\", ""), []).append(
            {"source": source, "fate": fate, "pin": pin, "polarity": polarity, "line": number})
    if columns is None:
        fail(f"{path}: no column line")
    return by_instance


def sdc_case_values(path):
    values = {}
    for value, port in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", read_text(path)):
        values[port] = int(value)
    return values


def grade_period(path):
    """Functional core period of the speed grade in CFR_GRADE, from the grade table."""
    grade = os.environ.get("CFR_GRADE")
    if not grade:
        fail("CFR_GRADE names no speed grade")
    row = re.search(r"^\s*" + re.escape(grade) + r" \{core_period ([\d.]+) ", read_text(path), re.M)
    if not row:
        fail(f"{path}: no core period for speed grade {grade}")
    return row.group(1)


def sdc_periods(path):
    text = read_text(path)
    branches = re.search(r'if \{\$sdc_mode eq "shift"\} \{(.*?)\} else \{(.*?)\n\}', text, re.S)
    tck = re.search(r"set tck_period ([\d.]+)", text)
    if not branches or not tck:
        fail(f"{path}: cannot find the clock periods by mode")
    periods = {}
    for mode, body in zip(("shift", "functional"), branches.groups()):
        body = body.replace("[dict get $grade core_period]", grade_period(pathlib.Path(path).parent / "grades.sdc"))
        core = re.search(r"set core_period ([\d.]+)", body)
        axi = re.search(r"set axi_period (?:([\d.]+)|\[expr \{(\d+) \* \$core_period\}\])", body)
        if not core or not axi:
            fail(f"{path}: cannot read the {mode} periods")
        core_ps = float(core.group(1))
        axi_ps = float(axi.group(1)) if axi.group(1) else int(axi.group(2)) * core_ps
        periods[mode] = {"clk_core": round(core_ps / 1000, 6), "clk_axi": round(axi_ps / 1000, 6)}
    periods["tck"] = round(float(tck.group(1)) / 1000, 6)
    return periods


def scan_protocol(constraints):
    constraints = pathlib.Path(constraints)
    periods = sdc_periods(constraints / "clocks.sdc")
    shift = sdc_case_values(constraints / "shift.sdc")
    capture = sdc_case_values(constraints / "capture.sdc")
    # scan_en is timed as a port in shift, so only its absence or a 1 is expected there
    if shift.get("scan_mode") != 1 or shift.get("scan_en", 1) != 1:
        fail(f"shift.sdc sets scan_mode {shift.get('scan_mode')} and scan_en {shift.get('scan_en')}")
    if capture.get("scan_mode") != 1 or capture.get("scan_en") != 0:
        fail(f"capture.sdc sets scan_mode {capture.get('scan_mode')} and scan_en {capture.get('scan_en')}")
    if periods["shift"]["clk_axi"] != periods["shift"]["clk_core"]:
        fail("the shift periods of clk_core and clk_axi differ")
    ratio = periods["functional"]["clk_axi"] / periods["functional"]["clk_core"]
    if abs(ratio - round(ratio)) > 1e-6:
        fail("the functional clk_axi period is not a whole number of clk_core periods")
    return {
        "shift": {
            "scan_mode": 1,
            "scan_en": 1,
            "clk_core_period_ns": periods["shift"]["clk_core"],
            "clk_axi_period_ns": periods["shift"]["clk_axi"],
            "clk_axi": "a pulse with every clk_core pulse, rising edges aligned",
            "port_budget_ns": round(0.4 * periods["shift"]["clk_core"], 6),
        },
        "capture": {
            "scan_mode": 1,
            "scan_en": 0,
            "launch": "launch on capture",
            "clk_core_period_ns": periods["functional"]["clk_core"],
            "clk_axi_period_ns": periods["functional"]["clk_axi"],
            "clk_axi": f"one pulse for every {round(ratio)} clk_core pulses, rising edges aligned",
        },
        "during_scan": {
            "rst_core_n": 1,
            "rst_axi_n": 1,
            "trst_n": "any",
            "tck": "any",
            "tap": "held in Test-Logic-Reset by scan_mode",
        },
        "functional": {"scan_mode": 0, "scan_en": 0, "scan_out": 0},
    }


# Chain description

def register_polarity(entry, record_path):
    if entry["pin"] not in ("Q", "QN") or entry["polarity"] not in ("same", "inverted"):
        fail(f"{record_path}:{entry['line']}: pin {entry['pin']} and polarity {entry['polarity']} "
             f"cannot be placed against the flop's state")
    # 1 where the flop's state is the complement of the register
    return (entry["pin"] == "QN") ^ (entry["polarity"] == "inverted")


def polarity(inverted):
    return "inverted" if inverted else "same"


def walk_chain(netlist, index, stages, settings):
    where = f"chain {index}"
    kind, name, pin, inversions = netlist.trace(f"scan_out[{index}]")
    gate_master = netlist.cells.get(name, ("", {}))[0]
    if kind != "cell" or not gate_master.startswith("AND2") or pin != "Y":
        fail(f"{where}: scan_out[{index}] is not driven by an AND2 scan_out gate ({kind} {name})")
    gate_pins = netlist.cells[name][1]
    data = None
    for enable_pin, data_pin in (("B", "A"), ("A", "B")):
        if netlist.trace(gate_pins.get(enable_pin))[:2] == ("port", "scan_mode") \
                and netlist.trace(gate_pins.get(enable_pin))[3] == 0:
            data = gate_pins.get(data_pin)
            break
    if data is None:
        fail(f"{where}: the scan_out gate {name} is not enabled by scan_mode")
    # phase: inversions from the stage's state to scan_out
    phase = inversions
    unload = {}
    net = data
    for stage in reversed(stages):
        kind, name, pin, inversions = netlist.trace(net)
        if kind != "cell" or name != stage["name"]:
            fail(f"{where}: the netlist reaches {kind} {name} where the chain file has {stage['name']}")
        master, pins = netlist.cells[name]
        if stage["kind"] == "flop":
            if not SCAN_FLOP.match(master) or pin not in ("Q", "QN"):
                fail(f"{where}: {name} is a {master} driving the chain from {pin}")
            enable = netlist.trace(pins.get("SE"))
            if enable[:2] != ("port", "scan_en") or enable[3]:
                fail(f"{where}: SE of {name} does not follow scan_en")
            net = pins.get("SI")
        else:
            if not master.startswith(settings["lockup_cell"].split("x")[0]) or pin != "Q":
                fail(f"{where}: lockup {name} is a {master} driving the chain from {pin}")
            net = pins.get("D")
        root, clock_inversions = netlist.clock_root(pins.get("CLK"))
        if root != stage["clock"] or clock_inversions:
            fail(f"{where}: {name} is clocked by {root}{' inverted' if clock_inversions else ''}, "
                 f"the chain file says {stage['clock']}")
        phase ^= inversions ^ (pin == "QN")
        unload[name] = (phase, pin)
    kind, name, pin, inversions = netlist.trace(net)
    if (kind, name) != ("port", f"scan_in[{index}]"):
        fail(f"{where}: the first stage reads {kind} {name}, not scan_in[{index}]")
    return phase ^ inversions, unload


def describe_cell(stage, position, inverting, unload, registers, record_path):
    phase_out, pin = unload[stage["name"]]
    phase_in = inverting ^ phase_out
    entries = registers.get(stage["name"], [])
    unknown = [entry for entry in entries if entry["fate"] not in HOLDING_FATES | EMPTY_FATES]
    if unknown:
        fail(f"{record_path}:{unknown[0]['line']}: fate {unknown[0]['fate']} of scan flop {stage['name']}")
    held = sorted((entry for entry in entries if entry["fate"] in HOLDING_FATES), key=lambda entry: entry["source"])
    described = []
    for entry in held or [None]:
        stored = register_polarity(entry, record_path) if entry else 0
        described.append({
            "register": entry["source"] if entry else "none",
            "load": polarity(phase_in ^ stored),
            "unload": polarity(phase_out ^ stored),
            "pin_polarity": polarity(stored ^ (pin == "QN")),
        })
    cell = {"position": position, "instance": stage["name"], "clock": stage["clock"], "pin": pin}
    cell.update(described[0])
    cell["also"] = described[1:]
    return cell


def command_chains(args):
    settings = read_settings(args.settings)
    count = int(settings["scan_chains"])
    folder = pathlib.Path(args.chains)
    paths = sorted(folder.glob("chain_*.txt"))
    if [path.name for path in paths] != [f"chain_{index:02d}.txt" for index in range(count)]:
        fail(f"{folder}: expected chain_00.txt to chain_{count - 1:02d}.txt, found {len(paths)} files")
    netlist = Netlist(args.netlist)
    registers = read_register_record(args.registers)

    chains = []
    seen = set()
    for index, path in enumerate(paths):
        stages = read_chain_file(path, index)
        inverting, unload = walk_chain(netlist, index, stages, settings)
        cells = []
        lockups = []
        for stage in stages:
            if stage["name"] in seen:
                fail(f"{stage['name']} is on two chains")
            seen.add(stage["name"])
            if stage["kind"] == "lockup":
                lockups.append({"position": stage["position"], "instance": stage["name"], "clock": stage["clock"]})
                continue
            cells.append(describe_cell(stage, len(cells), inverting, unload, registers, args.registers))
        clocks = []
        for cell in cells:
            if not clocks or clocks[-1] != cell["clock"]:
                clocks.append(cell["clock"])
        if len(clocks) - 1 != len(lockups):
            fail(f"chain {index}: {len(clocks) - 1} clock changes but {len(lockups)} lockup latches")
        chains.append({
            "index": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": len(cells),
            "polarity": polarity(inverting),
            "clocks": clocks,
            "lockups": lockups,
            "cells": cells,
        })

    # Spare flops hold no design state and wait off the chains for an ECO
    stray = []
    spares = 0
    for name, (master, pins) in sorted(netlist.cells.items()):
        if not SCAN_FLOP.match(master) or name in seen:
            continue
        if name.startswith(settings.get("spare_prefix") or "\0"):
            spares += 1
        else:
            stray.append(name)
    if stray:
        fail(f"{len(stray)} scan flops of the netlist are on no chain, {stray[0]} first")

    description = header("scan chains", args.commit)
    description.update({
        "design": args.design,
        "netlist": pathlib.Path(args.netlist).name,
        "cell_order": "from scan_in to scan_out",
        "protocol": scan_protocol(args.constraints),
        "chains": chains,
    })
    write_json(args.output, description)
    lengths = [chain["length"] for chain in chains]
    empty = sum(cell["register"] == "none" for chain in chains for cell in chain["cells"])
    flipped = sum(cell["load"] == "inverted" for chain in chains for cell in chain["cells"])
    print(f"test_program: {len(chains)} chains of {min(lengths)} to {max(lengths)} cells, "
          f"{sum(len(chain['lockups']) for chain in chains)} lockup latches, {empty} cells without a register, "
          f"{flipped} loaded inverted, {spares} spare flops left out, in {args.output}")


# RTL of the TAP and MBIST

def verilog_number(width, base, digits):
    value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base.lower()])
    return int(width), value


def localparams(text):
    values = {}
    for width, name, size, base, digits in re.findall(
            r"localparam\s+logic\s+\[(\d+):0\]\s+(\w+)\s*=\s*(\d+)'([bhdBHD])([0-9A-Fa-f_]+)\s*;", text):
        values[name] = verilog_number(size, base, digits)
        if int(width) + 1 != values[name][0]:
            fail(f"localparam {name} is {width}+1 bits wide but its value has {size}")
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = (None, int(value))
    return values


def bits(value, width):
    return format(value, f"0{width}b")


def read_tap(rtl):
    text = read_text(rtl / "cfr_tap.sv")
    enum = re.search(r"typedef enum logic \[3:0\] \{(.*?)\} tap_state_t;", text, re.S)
    if not enum:
        fail("cfr_tap.sv: no tap_state_t")
    states = [name.strip() for name in enum.group(1).split(",")]
    if sorted(states) != sorted(TAP_STATES):
        fail(f"cfr_tap.sv: TAP states {states} are not the sixteen of IEEE 1149.1")
    transitions = {state: (one, zero) for state, one, zero in
                   re.findall(r"(\w+): next_state = tms \? (\w+) : (\w+);", text)}
    if sorted(transitions) != sorted(TAP_STATES):
        fail("cfr_tap.sv: the next-state table does not cover every state")

    params = localparams(text)
    ir_width = re.search(r"logic \[(\d+):0\]\s+ir;", text)
    dr_width = re.search(r"logic \[(\d+):0\]\s+dr;", text)
    if not ir_width or not dr_width:
        fail("cfr_tap.sv: no ir or dr register")
    ir_length = int(ir_width.group(1)) + 1
    instructions = {}
    for name in ("IDCODE", "MBIST_CTRL", "MBIST_STATUS"):
        width, value = params.get(f"IR_{name}", (None, None))
        if width != ir_length:
            fail(f"cfr_tap.sv: IR_{name} missing or not {ir_length} bits")
        instructions[name] = value
    capture_width, ir_capture = params.get("IR_CAPTURE", (None, None))
    if capture_width != ir_length:
        fail("cfr_tap.sv: IR_CAPTURE missing")
    bypass = (1 << ir_length) - 1
    if bypass in instructions.values():
        fail("cfr_tap.sv: the all-ones code is taken, so BYPASS has none")

    shift = re.search(r"else if \(state == SHIFT_DR\) begin\s*case \(ir\)(.*?)endcase", text, re.S)
    capture = re.search(r"else if \(state == CAPTURE_DR\) begin\s*case \(ir\)(.*?)endcase", text, re.S)
    if not shift or not capture:
        fail("cfr_tap.sv: no Capture-DR or Shift-DR case")
    lengths = {}
    for code, target, high in re.findall(r"(\w+): dr(\[(\d+):0\]|\[0\])? <= ", shift.group(1)):
        lengths[code] = int(dr_width.group(1)) + 1 if not target else (int(high) + 1 if high else 1)
    captures = dict(re.findall(r"(\w+): dr <= ([^;]+);", capture.group(1)))
    for code in ("IR_IDCODE", "IR_MBIST_STATUS", "default"):
        if code not in lengths:
            fail(f"cfr_tap.sv: no shift for {code}")
    lengths.setdefault("IR_MBIST_CTRL", lengths["default"])
    idcode_width, idcode = params.get("IDCODE_VALUE", (None, None))
    if captures.get("IR_IDCODE") != "IDCODE_VALUE" or idcode_width != lengths["IR_IDCODE"]:
        fail("cfr_tap.sv: IDCODE does not capture IDCODE_VALUE")
    if not re.search(r"IR_MBIST_CTRL: dr <= \{\d+'d0, mbist_start\}", capture.group(1)):
        fail("cfr_tap.sv: MBIST_CTRL does not capture START")
    status = re.search(r"IR_MBIST_STATUS: dr <= \{\d+'d0, status_hold\}", capture.group(1))
    hold = re.search(r"logic \[(\d+):0\]\s+status_hold;", text)
    if not status or not hold or int(hold.group(1)) + 1 != lengths["IR_MBIST_STATUS"]:
        fail("cfr_tap.sv: MBIST_STATUS does not capture the whole status hold register")
    if captures.get("default") != "'0":
        fail("cfr_tap.sv: BYPASS does not capture 0")
    if not re.search(r"state == UPDATE_DR && ir == IR_MBIST_CTRL\)\s*mbist_start <= dr\[0\];", text):
        fail("cfr_tap.sv: Update-DR of MBIST_CTRL does not write START")
    if not re.search(r"assign tap_rst_n = trst_n & !scan_mode;", text):
        fail("cfr_tap.sv: scan_mode no longer holds the TAP in reset")
    reset_ir = re.search(r"if \(!tap_rst_n\)\s*ir <= (\w+);", text)
    if not reset_ir or reset_ir.group(1) != "IR_IDCODE":
        fail("cfr_tap.sv: IR does not reset to IDCODE")

    return {
        "states": states,
        "transitions": transitions,
        "ir_length": ir_length,
        "ir_capture": ir_capture,
        "instructions": instructions,
        "bypass": bypass,
        "lengths": {"IDCODE": lengths["IR_IDCODE"], "MBIST_CTRL": lengths["IR_MBIST_CTRL"],
                    "MBIST_STATUS": lengths["IR_MBIST_STATUS"], "BYPASS": lengths["default"]},
        "idcode": idcode,
    }


def read_mbist(rtl):
    package = localparams(read_text(rtl / "cfr_mbist_pkg.sv"))
    memory_count = package.get("MEMORY_COUNT", (None, None))[1]
    background_count = package.get("BACKGROUND_COUNT", (None, None))[1]
    if not memory_count or not background_count:
        fail("cfr_mbist_pkg.sv: no MEMORY_COUNT or BACKGROUND_COUNT")
    patterns = {0: 0}
    package_text = read_text(rtl / "cfr_mbist_pkg.sv")
    for code, digits in re.findall(r"3'd(\d): word = 64'h([0-9A-Fa-f_]+);", package_text):
        patterns[int(code)] = int(digits.replace("_", ""), 16)
    if sorted(patterns) != list(range(background_count)):
        fail(f"cfr_mbist_pkg.sv: backgrounds {sorted(patterns)}, expected {background_count}")

    text = read_text(rtl / "cfr_mbist.sv")
    words = {}
    for indexes, last in re.findall(r"((?:4'd\d+,\s*)*4'd\d+|default): last_address = 8'd(\d+);", text):
        for index in (range(memory_count) if indexes == "default" else re.findall(r"4'd(\d+)", indexes)):
            words.setdefault(int(index), int(last) + 1)
    if sorted(words) != list(range(memory_count)):
        fail("cfr_mbist.sv: the words of each memory cannot be read from last_address")
    guard = re.search(r"localparam int GUARD_WIDTH = (\d+);", text)
    drain = re.search(r"drain_count == 2'd(\d)\) begin\s*state <= IDLE;", text)
    status = re.search(r"assign mbist_status = \{([^}]*)\};", text)
    if not guard or not drain or not status:
        fail("cfr_mbist.sv: no GUARD_WIDTH, drain count or status word")
    widths = {"mbist_running": 1, "done": 1, "fail": 1}
    for width, name in re.findall(r"logic \[(\d+):0\]\s+(fail_memory|fail_address);", text):
        widths[name] = int(width) + 1
    fields = []
    bit = 0
    for name in reversed([name.strip() for name in status.group(1).split(",")]):
        constant = re.fullmatch(r"(\d+)'b([01]+)", name)
        width = int(constant.group(1)) if constant else widths.get(name)
        if width is None or (not constant and name not in STATUS_FIELDS):
            fail(f"cfr_mbist.sv: unknown status part {name}")
        field, meaning = (None, "reads 0") if constant else STATUS_FIELDS[name]
        fields.append({"bits": f"{bit + width - 1}:{bit}" if width > 1 else str(bit), "field": field,
                       "meaning": meaning, "low": bit, "width": width})
        bit += width
    return {
        "memory_count": memory_count,
        "background_count": background_count,
        "patterns": patterns,
        "words": words,
        "guard_cycles": 1 << int(guard.group(1)),
        "drain_cycles": int(drain.group(1)) + 1,
        "status_fields": fields,
        "status_width": bit,
    }


def read_memories(rtl, words):
    top = read_text(rtl / "brodick_cfr.sv")
    memories = {}
    for module, parameters, instance, body in re.findall(
            r"^\s*(cfr_sram_\w+)\s*(#\s*\(.*?\))?\s*(u_\w+)\s*\((.*?)\);", top, re.S | re.M):
        index = re.search(r"\.mbist_cmd\(mbist_cmd\[(\d+)\]\)", body)
        if not index:
            continue
        values = {name: int(value) for name, value in re.findall(r"\.(\w+)\((\d+)\)", parameters or "")}
        wrapper = read_text(rtl / f"{module}.sv")
        macros = re.findall(r"^\s*(fake\w+_(\d+)x(\d+))\s+(u_\w+)\s*\(", wrapper, re.M)
        if "DEPTH" in values:
            macros = [macro for macro in macros if int(macro[1]) == values["DEPTH"]]
        if len(macros) != 1:
            fail(f"{module}.sv: cannot tell the macro of {instance}")
        macro, depth, width, macro_instance = macros[0]
        if "WIDTH" in values and values["WIDTH"] != int(width):
            fail(f"{instance}: WIDTH {values['WIDTH']} against the macro {macro}")
        block = "g_macro." if re.search(r"begin : g_macro", wrapper) else ""
        memories[int(index.group(1))] = {"instance": instance, "macro": f"{instance}.{block}{macro_instance}",
                                         "macro_cell": macro, "words": int(depth), "bits": int(width)}
    if sorted(memories) != sorted(words):
        fail(f"brodick_cfr.sv: memories {sorted(memories)} against the controller's {sorted(words)}")
    for index, memory in memories.items():
        if memory["words"] != words[index]:
            fail(f"memory {index} ({memory['instance']}) has {memory['words']} words, "
                 f"the controller tests {words[index]}")
    return [dict(index=index, **memories[index]) for index in sorted(memories)]


# TAP vectors

class Tap:
    def __init__(self, tap, status):
        self.tap = tap
        self.status = status
        self.state = "TEST_LOGIC_RESET"
        self.ir = tap["instructions"]["IDCODE"]
        self.start = 0
        self.shift = None
        self.length = 0

    def register(self):
        for name, code in self.tap["instructions"].items():
            if code == self.ir:
                return name
        return "BYPASS"

    # One tck cycle: tdo as sampled before the rising edge, then the edge
    def step(self, tms, tdi):
        tdo = "x"
        if self.state == "CAPTURE_IR":
            self.shift, self.length = self.tap["ir_capture"], self.tap["ir_length"]
        elif self.state == "CAPTURE_DR":
            name = self.register()
            self.length = self.tap["lengths"][name]
            self.shift = {"IDCODE": self.tap["idcode"], "MBIST_CTRL": self.start,
                          "MBIST_STATUS": self.status}.get(name, 0)
        if self.state in ("SHIFT_IR", "SHIFT_DR"):
            tdo = str(self.shift & 1) if self.shift is not None else "x"
        next_state = self.tap["transitions"][self.state][0 if tms == "1" else 1]
        if self.state in ("SHIFT_IR", "SHIFT_DR"):
            if self.shift is not None:
                self.shift = (self.shift >> 1) | (int(tdi) << (self.length - 1))
        elif self.state == "UPDATE_IR":
            self.ir = self.shift
        elif self.state == "UPDATE_DR" and self.register() == "MBIST_CTRL":
            self.start = self.shift & 1
        self.state = next_state
        if self.state == "TEST_LOGIC_RESET":
            self.ir = self.tap["instructions"]["IDCODE"]
            self.start = 0
        return tdo

    def run(self, name, tms, tdi, end):
        tdo = "".join(self.step(mode, data) for mode, data in zip(tms, tdi))
        if self.state != end:
            fail(f"the step '{name}' ends in {TAP_STATES[self.state]}, not {TAP_STATES[end]}")
        return {"step": name, "tms": tms, "tdi": tdi, "tdo": tdo, "end_state": TAP_STATES[end]}


def ir_scan(tap, name, code):
    length = tap.tap["ir_length"]
    data = bits(code, length)[::-1]
    return tap.run(f"load {name}", "1100" + "0" * (length - 1) + "1" + "10", "0000" + data + "00", "RUN_TEST_IDLE")


def dr_scan(tap, name, value, length):
    data = bits(value, length)[::-1]
    return tap.run(name, "100" + "0" * (length - 1) + "1" + "10", "000" + data + "00", "RUN_TEST_IDLE")


def command_mbist(args):
    rtl = pathlib.Path(args.rtl)
    tap_rtl = read_tap(rtl)
    mbist = read_mbist(rtl)
    memories = read_memories(rtl, mbist["words"])
    periods = sdc_periods(pathlib.Path(args.constraints) / "clocks.sdc")
    core_ns = periods["functional"]["clk_core"]
    if mbist["status_width"] != tap_rtl["lengths"]["MBIST_STATUS"]:
        fail(f"the status has {mbist['status_width']} bits, MBIST_STATUS {tap_rtl['lengths']['MBIST_STATUS']}")
    field = {entry["field"]: entry for entry in mbist["status_fields"] if entry["field"]}
    running_value = 1 << field["RUNNING"]["low"]
    pass_value = 1 << field["DONE"]["low"]

    # Run time: March C- is 10 operations a word, one idle cycle after each
    # background, one clear cycle and the drain at the end
    for memory in memories:
        memory["cycles"] = mbist["background_count"] * (10 * memory["words"] + 1)
    running = 1 + sum(memory["cycles"] for memory in memories) + mbist["drain_cycles"]
    # two synchronizer stages, the start pulse, then the sequencer
    start_to_done = 2 + 1 + 1 + running
    # the flag drops one cycle after the change and rises after the guard count
    copy = 1 + mbist["guard_cycles"]
    tck_ns = periods["tck"]

    def microseconds(cycles, extra_ns=0.0):
        return round((cycles * core_ns + extra_ns) / 1000, 3)

    tap = Tap(tap_rtl, pass_value)
    start = [
        tap.run("leave Test-Logic-Reset", "0", "0", "RUN_TEST_IDLE"),
        ir_scan(tap, "MBIST_CTRL", tap_rtl["instructions"]["MBIST_CTRL"]),
        dr_scan(tap, "write START = 1", 1, tap_rtl["lengths"]["MBIST_CTRL"]),
    ]
    if tap.start != 1:
        fail("the start sequence leaves START at 0")
    poll = [
        ir_scan(tap, "MBIST_STATUS", tap_rtl["instructions"]["MBIST_STATUS"]),
        dr_scan(tap, "read MBIST_STATUS", 0, tap_rtl["lengths"]["MBIST_STATUS"]),
    ]
    poll[1]["shift_first"] = 3
    poll[1]["shift_length"] = tap_rtl["lengths"]["MBIST_STATUS"]

    instructions = [{"name": name, "code": bits(code, tap_rtl["ir_length"]), "register": name}
                    for name, code in tap_rtl["instructions"].items()]
    instructions.append({"name": "BYPASS", "code": bits(tap_rtl["bypass"], tap_rtl["ir_length"]),
                         "register": "BYPASS", "note": "every other code selects BYPASS too"})
    registers = [
        {"name": "IDCODE", "length": tap_rtl["lengths"]["IDCODE"],
         "capture": f"0x{tap_rtl['idcode']:08X}", "update": "none"},
        {"name": "MBIST_CTRL", "length": tap_rtl["lengths"]["MBIST_CTRL"], "capture": "START",
         "update": "START", "fields": [{"bits": "0", "field": "START", "meaning": "a 0 to 1 change starts a test"}]},
        {"name": "MBIST_STATUS", "length": tap_rtl["lengths"]["MBIST_STATUS"], "capture": "status",
         "update": "none", "fields": mbist["status_fields"]},
        {"name": "BYPASS", "length": tap_rtl["lengths"]["BYPASS"], "capture": "0", "update": "none"},
    ]

    description = header("MBIST", args.commit)
    description.update({
        "design": args.design,
        "conditions": {
            "clk_core_period_ns": core_ns,
            "tck_period_ns": tck_ns,
            "tck_min_mhz": 7,
            "rst_core_n": 1,
            "trst_n": 1,
            "scan_mode": 0,
            "scan_en": 0,
        },
        "tap": {
            "ir_length": tap_rtl["ir_length"],
            "ir_capture": bits(tap_rtl["ir_capture"], tap_rtl["ir_length"]),
            "shift_order": "least significant bit first",
            "tdo": "changes on the falling edge of tck, sampled before the rising edge",
            "instructions": instructions,
            "registers": registers,
        },
        "reset": {
            "tck": "low",
            "tms": 1,
            "trst_n": "low, then high with tms at 1",
            "rst_core_n": "low for at least 4 clk_core cycles with clk_core running, then high",
            "core_reset_to_first_step_cycles": 64,
        },
        "start": start,
        "poll": {
            "steps": poll,
            "repeat": "read MBIST_STATUS",
            "between": {"tms": "0", "tdi": "0", "tck_cycles": round(POLL_INTERVAL_NS / tck_ns),
                        "end_state": TAP_STATES["RUN_TEST_IDLE"]},
            "running": f"0x{running_value:04X}",
            "until": "DONE",
            "timeout_us": round(3 * microseconds(start_to_done + copy)),
        },
        "result": {
            "pass": f"0x{pass_value:04X}",
            "fail": "DONE and FAIL set, MEMORY and ADDRESS of the first failure",
            "background": "not reported",
        },
        "algorithm": {
            "name": "March C-",
            "elements": ["up w0", "up r0 w1", "up r1 w0", "down r0 w1", "down r1 w0", "up r0"],
            "backgrounds": [{"code": code, "word": f"0x{mbist['patterns'][code]:016X}"}
                            for code in sorted(mbist["patterns"])],
        },
        "memories": memories,
        "run_time": {
            "running_cycles": running,
            "running_us": microseconds(running),
            "start_to_done_cycles": start_to_done,
            "start_to_done_us": microseconds(start_to_done),
            "status_copy_cycles": copy,
            "start_to_tap_done_us": microseconds(start_to_done + copy, 3 * tck_ns),
        },
    })
    write_json(args.output, description)
    print(f"test_program: MBIST of {len(memories)} memories, {running} cycles running, DONE {start_to_done} "
          f"cycles after START ({microseconds(start_to_done)} us), in {args.output}")


# Include for the MBIST bench

def sv_string(text):
    return '"' + text + '"'


def hex_literal(text, registers):
    width = registers["MBIST_STATUS"]["length"]
    if not re.fullmatch(r"0x[0-9A-Fa-f]+", text) or int(text, 16) >> width:
        fail(f"status {text} is not a {width}-bit hexadecimal value")
    return f"{width}'h{text[2:]}"


def peek(cells, register):
    for cell in cells:
        for entry in [cell] + cell["also"]:
            if entry["register"] == register:
                invert = "~" if entry["pin_polarity"] == "inverted" else ""
                return f"{invert}dut.\\{cell['instance']} .{cell['pin']}"
    fail(f"register {register} is on no chain of the chain description")


def command_mbist_bench(args):
    mbist = json.loads(read_text(args.mbist))
    chains = json.loads(read_text(args.chains))
    cells = [cell for chain in chains["chains"] for cell in chain["cells"]]
    tap = mbist["tap"]
    registers = {register["name"]: register for register in tap["registers"]}
    fields = {field["field"]: field for field in registers["MBIST_STATUS"]["fields"] if field["field"]}
    run_time = mbist["run_time"]
    lines = [
        f"// Generated by {GENERATOR} from {pathlib.Path(args.mbist).name} and "
        f"{pathlib.Path(args.chains).name}; not for the repository",
        f"localparam int TAP_HALF_PS = {round(mbist['conditions']['tck_period_ns'] * 500)};",
        f"localparam int CORE_PERIOD_PS = {round(mbist['conditions']['clk_core_period_ns'] * 1000)};",
        f"localparam int STATUS_WIDTH = {registers['MBIST_STATUS']['length']};",
        f"localparam logic [STATUS_WIDTH-1:0] STATUS_PASS = {hex_literal(mbist['result']['pass'], registers)};",
        f"localparam logic [STATUS_WIDTH-1:0] STATUS_RUNNING = {hex_literal(mbist['poll']['running'], registers)};",
        f"localparam int DONE_BIT = {fields['DONE']['low']};",
        f"localparam int RESET_TO_SEQUENCE_CYCLES = {mbist['reset']['core_reset_to_first_step_cycles']};",
        f"localparam int POLL_TCK_CYCLES = {mbist['poll']['between']['tck_cycles']};",
        f"localparam longint TIMEOUT_PS = {round(mbist['poll']['timeout_us'] * 1e6)};",
        f"localparam longint RUNNING_CYCLES = {run_time['running_cycles']};",
        f"localparam longint START_TO_DONE_CYCLES = {run_time['start_to_done_cycles']};",
        f"localparam longint STATUS_COPY_CYCLES = {run_time['status_copy_cycles']};",
        "",
        "// Status of a failed test",
        "function automatic logic [STATUS_WIDTH-1:0] failure_status(input int memory, input int address);",
        "  logic [STATUS_WIDTH-1:0] status;",
        "  status = '0;",
        f"  status[{fields['DONE']['low']}] = 1'b1;",
        f"  status[{fields['FAIL']['low']}] = 1'b1;",
        f"  status[{fields['MEMORY']['low']} +: {fields['MEMORY']['width']}] = {fields['MEMORY']['width']}'(memory);",
        f"  status[{fields['ADDRESS']['low']} +: {fields['ADDRESS']['width']}] = "
        f"{fields['ADDRESS']['width']}'(address);",
        "  return status;",
        "endfunction",
        "",
    ]

    # Steps in the description's order; the repeated poll step returns the status
    repeat = mbist["poll"]["repeat"]
    groups = (("start_sequence", mbist["start"]),
              ("poll_setup", [step for step in mbist["poll"]["steps"] if step["step"] != repeat]))
    for task, steps in groups:
        lines.append(f"task automatic {task}();")
        lines.append("  logic [63:0] seen;")
        for step in steps:
            lines.append(f"  tap_vector({sv_string(step['tms'])}, {sv_string(step['tdi'])}, "
                         f"{sv_string(step['tdo'])}, {sv_string(step['step'])}, seen);")
        lines.append("endtask")
        lines.append("")
    read = [step for step in mbist["poll"]["steps"] if step["step"] == repeat]
    if len(read) != 1:
        fail(f"the poll repeats '{repeat}', which is not one of its steps")
    read = read[0]
    lines += [
        "task automatic read_status(output logic [STATUS_WIDTH-1:0] status);",
        "  logic [63:0] seen;",
        f"  tap_vector({sv_string(read['tms'])}, {sv_string(read['tdi'])}, {sv_string('x' * len(read['tdo']))}, "
        f"{sv_string(read['step'])}, seen);",
        f"  status = seen[{read['shift_first']} +: STATUS_WIDTH];",
        "endtask",
        "",
        "// Controller registers, read through the chain description",
        f"function automatic logic mbist_running_now(); return {peek(cells, 'u_mbist.mbist_running')}; endfunction",
        f"function automatic logic mbist_done_now(); return {peek(cells, 'u_mbist.done')}; endfunction",
        f"function automatic logic status_copy_valid_now(); return {peek(cells, 'u_mbist.tap_status_valid')}; "
        "endfunction",
        "",
        "// Stuck bit through the macro model's own fault hooks",
        "task automatic inject_fault(input int memory, input int address, input int bit_index, input logic value);",
        "  case (memory)",
    ]
    for memory in mbist["memories"]:
        path = f"dut.\\{memory['macro']} "
        lines += [
            f"    {memory['index']}: begin",
            f"      {path}.fault_addr = address;",
            f"      {path}.fault_bit = bit_index;",
            f"      {path}.fault_value = value;",
            f"      {path}.fault_stuck = 1'b1;",
            "    end",
        ]
    lines += [
        "    default: $fatal(1, \"MBIST FAIL: no memory %0d\", memory);",
        "  endcase",
        "endtask",
        "",
    ]
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    print(f"test_program: MBIST bench include with {len(mbist['start']) + len(mbist['poll']['steps'])} TAP steps "
          f"in {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains", help="chain description from the layout")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--chains", required=True, help="folder of the stitch stage's chain_NN.txt")
    chains.add_argument("--registers", required=True, help="synthesis register record")
    chains.add_argument("--settings", required=True)
    chains.add_argument("--constraints", default=str(ROOT / "constraints"))
    chains.add_argument("--design", default="brodick_cfr")
    chains.add_argument("--commit", help="commit of the layout's inputs, by default from git")
    chains.add_argument("--output", required=True)

    mbist = commands.add_parser("mbist", help="MBIST description from the RTL")
    mbist.add_argument("--rtl", default=str(ROOT / "rtl"))
    mbist.add_argument("--constraints", default=str(ROOT / "constraints"))
    mbist.add_argument("--design", default="brodick_cfr")
    mbist.add_argument("--commit", help="commit of the layout's inputs, by default from git")
    mbist.add_argument("--output", required=True)

    bench = commands.add_parser("mbist-bench", help="include of the MBIST netlist bench")
    bench.add_argument("--mbist", required=True)
    bench.add_argument("--chains", required=True)
    bench.add_argument("--output", required=True)

    args = parser.parse_args()
    {"chains": command_chains, "mbist": command_mbist, "mbist-bench": command_mbist_bench}[args.command](args)


if __name__ == "__main__":
    main()
