#!/usr/bin/env python3
"""Scan patterns in STIL (IEEE 1450-1999), written from the fault simulator's pattern file and read back."""

import argparse
import hashlib
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import procedures as procedure_table  # noqa: E402

WRAP = 100
TOKEN = re.compile(r'\s+|//[^\n]*|\{\*.*?\*\}|"[^"]*"|\'[^\']*\'|[{};=:]|[^\s{};="\']+', re.DOTALL)
TIME = re.compile(r"^\s*([0-9.]+)\s*(ns|ps)\s*$")


# Pattern file of the fault simulator

def read_pattern_file(path):
    """A stuck-at pattern file, or a transition one (format transition 1, with a procedure on each record)."""
    data = {"chains": [], "records": [], "path": str(path), "format": None, "procedures": []}
    record = None
    ended = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        key, _, rest = line.partition(" ")
        fields = rest.split()
        if record is not None and key in ("inputs", "outputs", "toggles"):
            record[key] = fields[0]
        elif key == "format":
            if rest != "transition 1":
                raise ValueError(f"{path}:{number}: format '{rest}' is not read")
            data["format"] = rest
        elif key in ("design", "summary", "longest", "toggle_cap"):
            data[key] = rest
        elif key == "netlist":
            data["netlist"], data["netlist_sha256"] = fields
        elif key in ("inputs", "outputs", "pattern_inputs", "pulsed", "clocks"):
            data[key] = fields
        elif key in ("capture", "shift"):
            data[key] = dict(item.split("=") for item in fields)
        elif key == "procedure" and record is None:
            data["procedures"].append(fields)
        elif key == "chain":
            index, scan_in, scan_out, length, inverted = fields
            data["chains"].append({"scan_in": scan_in, "scan_out": scan_out, "length": int(length),
                                   "inverted": int(inverted), "cells": []})
        elif key == "cell":
            chain, position, name, load, pin = fields
            data["chains"][int(chain)]["cells"].append((name, int(load), int(pin)))
        elif key == "record":
            if data["format"]:
                kind = "directed" if "_directed_" in fields[0] else "random"
                record = {"name": fields[0], "kind": kind, "procedure": fields[1], "load": [], "unload": []}
            else:
                record = {"name": fields[0], "kind": fields[1], "load": [], "unload": []}
            data["records"].append(record)
        elif key in ("load", "unload"):
            record[key].append(fields[1])
        elif key == "end":
            ended = True
        else:
            raise ValueError(f"{path}:{number}: unknown line '{key}'")
    if not ended:
        raise ValueError(f"{path}: no end line, the file is cut short")
    data["longest"] = int(data["longest"])
    return data


def check_procedures(data, table):
    """The procedure lines of a transition file must be the table's pulses."""
    for name, index, time, clocks, roles in data["procedures"]:
        pulse = table.pulses(name)[int(index) - 1]
        if abs(pulse["time"] - float(time)) > 1e-9 or pulse["clocks"] != clocks.split(",") \
                or pulse["roles"] != roles.split(","):
            raise ValueError(f"{data['path']}: pulse {index} of {name} differs from the procedure table")
    used = {record["procedure"] for record in data["records"]}
    listed = {fields[0] for fields in data["procedures"]}
    if used - listed:
        raise ValueError(f"{data['path']}: records use procedures {sorted(used - listed)} that the header lacks")


def same_design(first, second):
    """Two pattern files of one netlist, chains and protocol."""
    for key in ("design", "netlist_sha256", "inputs", "outputs", "pattern_inputs", "longest", "chains", "shift"):
        if first.get(key) != second.get(key):
            raise ValueError(f"{second['path']}: {key} differs from {first['path']}'s")


# Writer

def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def seconds(value):
    text = f"{value:.7f}".rstrip("0").rstrip(".")
    return f"'{text}ns'"


def wrapped(text, indent):
    if len(text) <= WRAP:
        return text
    pad = "\n" + " " * indent
    return pad.join(text[start:start + WRAP] for start in range(0, len(text), WRAP))


def repeat(count, character):
    return f"\\r{count} {character}"


def expected(text):
    return text.translate(str.maketrans("01", "LH"))


def check_periods(grades, chains_path, shift_period):
    """The chain description's protocol must give the shift period and one grade's capture periods."""
    if not str(chains_path).endswith(".json"):
        return
    protocol = json.loads(pathlib.Path(chains_path).read_text())["protocol"]
    for clock in ("clk_core", "clk_axi"):
        described = protocol["shift"].get(f"{clock}_period_ns")
        if described is None or abs(described - shift_period) > 0.001:
            raise ValueError(f"{clock} in shift: period {shift_period} ns, the chain description gives {described}")
    core = protocol["capture"].get("clk_core_period_ns")
    axi = protocol["capture"].get("clk_axi_period_ns")
    if not any(core is not None and axi is not None and abs(core - period / 1000) <= 0.001
               and abs(axi - 2 * period / 1000) <= 0.001 for period in grades.values()):
        raise ValueError(f"capture periods {core} and {axi} ns of the chain description are no grade's")


def check_cells(data, chains_path):
    """Cells, their order and their output polarity must agree with the chain description."""
    if not str(chains_path).endswith(".json"):
        return
    described = json.loads(pathlib.Path(chains_path).read_text())["chains"]
    if len(described) != len(data["chains"]):
        raise ValueError(f"{len(data['chains'])} chains, the chain description has {len(described)}")
    for number, (chain, entry) in enumerate(zip(data["chains"], described)):
        cells = sorted(entry["cells"], key=lambda cell: cell["position"])
        if [cell["instance"] for cell in cells] != [name for name, _, _ in chain["cells"]]:
            raise ValueError(f"chain {number}: cells differ from the chain description")
        if (entry["polarity"] == "inverted") != bool(chain["inverted"]):
            raise ValueError(f"chain {number}: polarity differs from the chain description")
        for cell, (name, _, pin) in zip(cells, chain["cells"]):
            if cell["register"] == "none":
                continue
            # register = bit ^ load, pin = register ^ pin_polarity
            inverted = (cell["load"] == "inverted") ^ (cell["pin_polarity"] == "inverted")
            if inverted != bool(pin):
                raise ValueError(f"chain {number}: {name} has pin polarity {pin} against scan_in, the chain "
                                 f"description gives {int(inverted)}")


def procedure_vectors(table, name, pulsed, core_periods):
    """Vectors of a capture procedure after its settling vectors: the clocks pulsed by each."""
    pulses = table.pulses(name)
    if name == "stuck_at":
        if len(pulses) != 1 or sorted(pulses[0]["clocks"]) != sorted(pulsed):
            raise ValueError("the stuck_at procedure must pulse every clock once")
        return [("capture", pulses[0]["clocks"])]
    for first, second in zip(pulses, pulses[1:]):
        if abs(second["time"] - first["time"] - 1) > 1e-9:
            raise ValueError(f"{name}: pulses {first['index']} and {second['index']} are not one core period apart")
    if abs(pulses[0]["time"]) > 1e-9:
        raise ValueError(f"{name}: the first pulse is not at time 0")
    for pulse in pulses:
        unknown = [clock for clock in pulse["clocks"] if clock not in pulsed]
        if unknown:
            raise ValueError(f"{name}: pulse {pulse['index']} names {unknown}, the patterns pulse {pulsed}")
    return [("at_speed", pulse["clocks"]) for pulse in pulses]


def tester_time(sets, table, grades, longest, settle):
    """Tester time of each set at each grade in ns: shift-table vectors, and the capture tables' vectors."""
    shift = table.shift_period_ns
    rows = []
    for label, records in sets:
        for grade, period in grades.items():
            core = period / 1000
            cycles = {"capture": 2 * core, "at_speed": core}
            shifting = shift * (1 + (1 + longest))  # test_setup and the last unload
            capturing = 0.0
            captures = 0
            for record in records:
                shifting += shift * (1 + longest)
                if record["kind"] == "chain_test":
                    continue
                captures += 1
                shifting += shift * (1 if record["procedure"] == "stuck_at" else settle)
                capturing += sum(cycles[kind] for kind, _ in record["vectors"])
            rows.append((label, grade, captures, shifting, capturing))
    return rows


def write(args):
    table = procedure_table.read(args.procedures)
    grades = procedure_table.grade_periods(args.grades)
    stuck_at = read_pattern_file(args.patterns)
    sets = [("stuck_at", stuck_at)]
    if args.transition:
        transition = read_pattern_file(args.transition)
        if transition["format"] != "transition 1":
            raise ValueError(f"{args.transition}: not a transition pattern file")
        same_design(stuck_at, transition)
        check_procedures(transition, table)
        sets.append(("transition", transition))
    shift_period = table.shift_period_ns
    if abs(shift_period - 10.0) > 1e-9:
        raise ValueError("the shift waveforms are laid out for a 10 ns period")
    check_periods(grades, args.chains, shift_period)
    check_cells(stuck_at, args.chains)

    data = stuck_at
    inputs, outputs, pattern_inputs = data["inputs"], data["outputs"], data["pattern_inputs"]
    pulsed = data["pulsed"]
    scan_ins = [chain["scan_in"] for chain in data["chains"]]
    scan_outs = [chain["scan_out"] for chain in data["chains"]]
    longest = data["longest"]
    if sorted(table.pulsed_clocks()) != sorted(pulsed):
        raise ValueError(f"the procedure table pulses {table.pulsed_clocks()}, the patterns {pulsed}")
    for label, patterns in sets:
        for record in patterns["records"]:
            if record["kind"] == "chain_test":
                continue
            record.setdefault("procedure", "stuck_at" if label == "stuck_at" else None)
            if (record["procedure"] == "stuck_at") != (label == "stuck_at"):
                raise ValueError(f"{patterns['path']}: {record['name']} has procedure {record['procedure']}")
            record["vectors"] = procedure_vectors(table, record["procedure"], pulsed, grades)

    # Inputs that no pattern sets: the protocol holds them, idle clocks stay low
    held = {}
    for port in inputs:
        if port in pattern_inputs or port in pulsed:
            continue
        if port in data["shift"]:
            held[port] = data["shift"][port]
        elif port in data["clocks"]:
            held[port] = "0"
        else:
            raise ValueError(f"input {port} is neither set by the patterns nor held by the protocol")
    shift_only = {port for port in held if data["capture"].get(port, held[port]) != held[port]}
    if len(shift_only) != 1:
        raise ValueError(f"expected one input that differs between shift and capture, found {sorted(shift_only)}")
    scan_enable = shift_only.pop()
    for label, patterns in sets[1:]:
        if patterns["capture"] != data["capture"]:
            raise ValueError(f"{patterns['path']}: the capture settings differ from the stuck-at set's")

    # scan_en falls in the shift-period vectors before the first pulse, enough
    # of them for the settling time at the slowest grade
    settle = max(table.settle_vectors(period / 1000) for period in grades.values())
    procedures_used = sorted({record["procedure"] for _, patterns in sets for record in patterns["records"]
                              if record["kind"] != "chain_test"})

    # Inputs change 3 ns after the last rising edge and outputs are strobed 2 ns
    # before the next, inside the 4 ns budgets of the chain ports.
    shift_drive, shift_strobe, shift_rise, shift_fall = 0.0, 5.0, 7.0, 9.0
    title = " and ".join(label.replace("_", "-") for label, _ in sets)
    lines = ['STIL 1.0;', '']
    lines += [
        'Header {',
        f'    Title "{data["design"]} {title} scan patterns";',
        f'    Source "{data["netlist"]}, SHA-256 {data["netlist_sha256"]}";',
        '    History {',
        f'        Ann {{* Generated by scripts/patterns/stil.py from '
        f'{" and ".join(patterns["path"] for _, patterns in sets)} *}}',
    ]
    lines += [f'        Ann {{* {patterns["summary"]} *}}' for _, patterns in sets if "summary" in patterns]
    lines += [
        '        Ann {* Scan data: the first character is shifted in or strobed first. A chain shorter than the '
        'longest takes padding at the start of its load and X at the end of its unload. *}',
        '        Ann {* Timing: one Timing block per speed grade, chosen by the PatternExec of the set and '
        'grade. *}',
        '    }',
        '}',
        '',
    ]

    lines.append("Signals {")
    for port in inputs:
        lines.append(f'    "{port}" In' + (" { ScanIn; }" if port in scan_ins else ";"))
    for port in outputs:
        lines.append(f'    "{port}" Out' + (" { ScanOut; }" if port in scan_outs else ";"))
    lines += ["}", ""]

    driven = [port for port in inputs if port not in pulsed]
    lines += [
        "SignalGroups {",
        f"    \"_clocks\" = '{quoted(pulsed)}';",
        f"    \"_in\" = '{quoted(driven)}';",
        f"    \"_pi\" = '{quoted(pattern_inputs)}';",
        f"    \"_po\" = '{quoted(outputs)}';",
        f"    \"_si\" = '{quoted(scan_ins)}';",
        f"    \"_so\" = '{quoted(scan_outs)}';",
        "}",
        "",
    ]

    for grade, period in grades.items():
        core, axi = period / 1000, 2 * period / 1000
        capture = {"clk_core": core, "clk_axi": axi}
        lines += [
            f'Timing "grade_{grade}" {{',
            '    WaveformTable "shift" {',
            f"        Period {seconds(shift_period)};",
            "        Waveforms {",
            f'            "_in" {{ 01 {{ {seconds(shift_drive)} D/U; }} }}',
            f'            "_clocks" {{ 0 {{ \'0ns\' D; }} P {{ \'0ns\' D; {seconds(shift_rise)} U; '
            f'{seconds(shift_fall)} D; }} }}',
            f'            "_po" {{ LHX {{ \'0ns\' X; {seconds(shift_strobe)} L/H/X; }} }}',
            "        }",
            "    }",
            '    WaveformTable "capture" {',
            f"        Period {seconds(max(capture.values()))};",
            "        Waveforms {",
            '            "_in" { 01 { \'0ns\' D/U; } }',
        ]
        for clock in pulsed:
            lines.append(f'            "{clock}" {{ 0 {{ \'0ns\' D; }} P {{ \'0ns\' U; '
                         f'{seconds(capture[clock] / 2)} D; }} }}')
        lines += [
            '            "_po" { X { \'0ns\' X; } }',
            "        }",
            "    }",
        ]
        if len(sets) > 1:
            lines += [
                '    WaveformTable "at_speed" {',
                f"        Period {seconds(core)};",
                "        Waveforms {",
                '            "_in" { 01 { \'0ns\' D/U; } }',
                f'            "_clocks" {{ 0 {{ \'0ns\' D; }} P {{ \'0ns\' U; {seconds(core / 2)} D; }} }}',
                '            "_po" { X { \'0ns\' X; } }',
                "        }",
                "    }",
            ]
        lines += ["}", ""]

    lines.append("ScanStructures {")
    for number, chain in enumerate(data["chains"]):
        cells = []
        previous = 0
        for name, _, pin in chain["cells"]:
            cells.append(("! " if pin != previous else "") + f'"{name}"')
            previous = pin
        lines += [
            f'    ScanChain "chain_{number}" {{',
            f"        ScanLength {chain['length']};",
            f'        ScanIn "{chain["scan_in"]}";',
            f'        ScanOut "{chain["scan_out"]}";',
            f"        ScanInversion {chain['inverted']};",
            "        ScanCells",
        ]
        lines += [f"            {cell}" for cell in cells]
        lines += ["        ;", "    }"]
    lines += ["}", ""]

    for label, _ in sets:
        lines += [f'PatternBurst "{label}" {{', f'    PatList {{ "{data["design"]}_{label}"; }}', "}", ""]
    for label, _ in sets:
        for grade in grades:
            lines += [f'PatternExec "{label}_{grade}" {{', f'    Timing "grade_{grade}";',
                      f'    PatternBurst "{label}";', "}", ""]

    chains = len(scan_ins)
    lines += [
        "Procedures {",
        '    "load_unload" {',
        '        W "shift";',
        f'        V {{ "_clocks" = {"0" * len(pulsed)}; "{scan_enable}" = {held[scan_enable]}; '
        f'"_pi" = {repeat(len(pattern_inputs), 0)}; "_po" = {repeat(len(outputs), "X")}; }}',
        f'        Shift {{ V {{ "_clocks" = {"P" * len(pulsed)}; "_si" = {"#" * chains}; '
        f'"_so" = {"#" * chains}; }} }}',
        "    }",
    ]
    for procedure in procedures_used:
        vectors = procedure_vectors(table, procedure, pulsed, grades)
        lines += [f'    "{procedure}" {{', '        W "shift";']
        if procedure == "stuck_at":
            lines.append(f'        V {{ "_clocks" = {"0" * len(pulsed)}; "{scan_enable}" = '
                         f'{data["capture"][scan_enable]}; "_pi" = {repeat(len(pattern_inputs), "#")}; '
                         f'"_po" = {repeat(len(outputs), "#")}; }}')
        else:
            # Outputs are not strobed: the tester reads them only after the unload
            lines.append(f'        V {{ "_clocks" = {"0" * len(pulsed)}; "{scan_enable}" = '
                         f'{data["capture"][scan_enable]}; "_pi" = {repeat(len(pattern_inputs), "#")}; '
                         f'"_po" = {repeat(len(outputs), "X")}; }}')
            lines += [f'        V {{ "_clocks" = {"0" * len(pulsed)}; }}'] * (settle - 1)
        current = None
        for kind, clocks in vectors:
            if kind != current:
                lines.append(f'        W "{kind}";')
                current = kind
            wave = "".join("P" if clock in clocks else "0" for clock in pulsed)
            lines.append(f'        V {{ "_clocks" = {wave}; "_po" = {repeat(len(outputs), "X")}; }}')
        lines.append("    }")
    lines += ["}", ""]

    settings = " ".join(f'"{port}" = {value};' for port, value in held.items())
    lines += [
        "MacroDefs {",
        '    "test_setup" {',
        '        W "shift";',
        f'        V {{ "_clocks" = {"0" * len(pulsed)}; {settings} "_pi" = {repeat(len(pattern_inputs), 0)}; '
        f'"_po" = {repeat(len(outputs), "X")}; }}',
        "    }",
        "}",
        "",
    ]

    def load_unload(label, loads, unloads):
        result = [f'    "{label}": Call "load_unload" {{']
        for port, text in zip(scan_ins, loads):
            result.append(f'        "{port}" = {wrapped(text, 12)};')
        for port, text in zip(scan_outs, unloads):
            result.append(f'        "{port}" = {wrapped(expected(text), 12)};')
        result.append("    }")
        return result

    counts = []
    for label, patterns in sets:
        name = f"{data['design']}_{label}"
        lines += [f'Pattern "{name}" {{', '    W "shift";', '    "test_setup": Macro "test_setup";']
        previous = None
        captures = 0
        for record in patterns["records"]:
            # the first load shifts out what the set before left, which is not compared
            lines += load_unload(record["name"], record["load"],
                                 previous or ["X" * len(text) for text in record["load"]])
            if record["kind"] != "chain_test":
                captures += 1
                lines.append(f'    Call "{record["procedure"]}" {{')
                lines.append(f'        "_pi" = {wrapped(record["inputs"], 12)};')
                if record["procedure"] == "stuck_at":
                    lines.append(f'        "_po" = {wrapped(expected(record["outputs"]), 12)};')
                lines.append("    }")
            previous = record["unload"]
        lines += load_unload("last_unload", ["0" * longest] * chains, previous)
        lines += ["}", ""]
        counts.append((label, captures))

    text = "\n".join(lines)
    pathlib.Path(args.output).write_text(text)
    digest = hashlib.sha256(text.encode()).hexdigest()[:8]
    size = len(text.encode())
    print(f"STIL: {args.output}, " + ", ".join(f"{count:,} {label} capture patterns" for label, count in counts)
          + f", timing of grades {', '.join(grades)}, {size / 1e6:.1f} MB, SHA-256 {digest}")

    rows = tester_time([(label, patterns["records"]) for label, patterns in sets], table, grades, longest, settle)
    report = ["# Generated by scripts/patterns/stil.py: tester time of each set at each grade, shift-table "
              f"vectors at {shift_period:g} ns over {longest} cells and the capture tables' vectors",
              "set grade patterns shift_ms capture_us total_ms"]
    for label, grade, captures, shifting, capturing in rows:
        report.append(f"{label} {grade} {captures} {shifting / 1e6:.4f} {capturing / 1e3:.3f} "
                      f"{(shifting + capturing) / 1e6:.4f}")
        print(f"STIL: tester time of the {label.replace('_', '-')} set at grade {grade}: {captures:,} patterns, "
              f"{(shifting + capturing) / 1e6:.3f} ms ({shifting / 1e6:.3f} ms in shift-period vectors, "
              f"{capturing / 1e3:.2f} us at the capture periods)")
    if args.tester_time:
        pathlib.Path(args.tester_time).write_text("\n".join(report) + "\n")


# Reader

class Node:
    __slots__ = ("words", "children", "label")

    def __init__(self, words, children=None, label=None):
        self.words = words
        self.children = children
        self.label = label

    def name(self, index=0):
        return self.words[index][1]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("//") or token.startswith("{*"):
            continue
        if token[0] == '"':
            yield ("name", token[1:-1])
        elif token[0] == "'":
            yield ("expression", token[1:-1])
        elif token in "{};=:":
            yield ("symbol", token)
        else:
            yield ("word", token)


def parse_blocks(text):
    """Statements and blocks as a tree: each node holds its words and, for a block, its children."""
    stack = [[]]
    words = []
    label = None
    for token in tokens(text):
        kind, value = token
        if kind == "symbol" and value == ":" and len(words) == 1 and words[0][0] == "name" and label is None:
            label = words[0][1]
            words = []
        elif kind == "symbol" and value == ";":
            if words:
                stack[-1].append(Node(words, None, label))
            words, label = [], None
        elif kind == "symbol" and value == "{":
            node = Node(words, [], label)
            stack[-1].append(node)
            stack.append(node.children)
            words, label = [], None
        elif kind == "symbol" and value == "}":
            if words:
                stack[-1].append(Node(words, None, label))
                words, label = [], None
            if len(stack) == 1:
                raise ValueError("STIL: unbalanced '}'")
            stack.pop()
        else:
            words.append(token)
    if len(stack) != 1 or words:
        raise ValueError("STIL: the file ends inside a block or statement")
    return stack[0]


def time_ns(expression):
    match = TIME.match(expression)
    if not match:
        raise ValueError(f"STIL: cannot read the time '{expression}'")
    value = float(match.group(1))
    return value / 1000 if match.group(2) == "ps" else value


def vector_data(words):
    """The characters of a vector or parameter value, with \\r repeats expanded."""
    result = []
    index = 0
    while index < len(words):
        kind, value = words[index]
        if kind != "word":
            raise ValueError(f"STIL: unexpected {value} in vector data")
        if value.startswith("\\r"):
            count = int(value[2:])
            if index + 1 >= len(words):
                raise ValueError("STIL: a repeat without data")
            result.append(words[index + 1][1] * count)
            index += 2
            continue
        result.append(value)
        index += 1
    return "".join(result)


def assignments(node):
    """Name and data of each assignment statement in a block."""
    result = []
    for child in node.children:
        words = child.words
        if len(words) < 3 or words[1] != ("symbol", "="):
            raise ValueError(f"STIL: expected an assignment, found {' '.join(value for _, value in words)}")
        result.append((words[0][1], vector_data(words[2:])))
    return result


class Stil:
    """A STIL file read into its signals, groups, timing, scan chains, procedures, macros and patterns.

    Each named Timing block is kept; tables holds the one of the chosen exec,
    or of the only Timing block.
    """

    def __init__(self, path, exec_name=None):
        text = pathlib.Path(path).read_text()
        blocks = parse_blocks(text)
        if not blocks or blocks[0].words[:2] != [("word", "STIL"), ("word", "1.0")]:
            raise ValueError(f"{path}: does not start with 'STIL 1.0;'")
        self.signals = {}
        self.scan_in = set()
        self.scan_out = set()
        self.groups = {}
        self.timings = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.execs = {}
        self._compiled = {}
        for block in blocks[1:]:
            keyword = block.words[0][1]
            if keyword == "Signals":
                self._signals(block)
            elif keyword == "SignalGroups":
                for child in block.children:
                    members = [item.strip().strip('"') for item in child.words[2][1].split("+")]
                    self.groups[child.name()] = members
            elif keyword == "Timing":
                domain = block.name(1) if len(block.words) > 1 else ""
                self.tables = self.timings.setdefault(domain, {})
                for table in block.children:
                    self._table(table)
            elif keyword == "ScanStructures":
                for chain in block.children:
                    self._chain(chain)
            elif keyword == "Procedures":
                self.procedures = {child.name(): child.children for child in block.children}
            elif keyword == "MacroDefs":
                self.macros = {child.name(): child.children for child in block.children}
            elif keyword == "Pattern":
                if block.name(1) in self.patterns:
                    raise ValueError(f"{path}: two Pattern blocks named {block.name(1)}")
                self.patterns[block.name(1)] = block.children
            elif keyword == "PatternBurst":
                lists = [child for child in block.children if child.words[0][1] == "PatList"]
                self.bursts[block.name(1)] = [entry.name() for item in lists for entry in item.children]
            elif keyword == "PatternExec":
                entry = {child.words[0][1]: child.name(1) for child in block.children}
                self.execs[block.name(1) if len(block.words) > 1 else ""] = entry
            elif keyword != "Header":
                raise ValueError(f"{path}: block {keyword} is not read")
        if not self.patterns:
            raise ValueError(f"{path}: no Pattern block")
        for group, members in self.groups.items():
            unknown = [member for member in members if member not in self.signals]
            if unknown:
                raise ValueError(f"{path}: group {group} names unknown signals {unknown[:3]}")
        for name, entry in self.execs.items():
            if entry.get("Timing", "") not in self.timings or entry.get("PatternBurst") not in self.bursts:
                raise ValueError(f"{path}: PatternExec {name} names a Timing or PatternBurst that is not there")
        for burst, names in self.bursts.items():
            if any(name not in self.patterns for name in names):
                raise ValueError(f"{path}: PatternBurst {burst} names a Pattern that is not there")
        if exec_name is not None:
            if exec_name not in self.execs:
                raise ValueError(f"{path}: no PatternExec {exec_name} (there are {sorted(self.execs)})")
            self.tables = self.timings[self.execs[exec_name].get("Timing", "")]
            self.pattern_names = self.bursts[self.execs[exec_name]["PatternBurst"]]
        else:
            # with several Timing blocks and no exec, no table's timing is known
            if len(self.timings) > 1:
                self.tables = {}
            self.pattern_names = list(self.patterns)

    def _signals(self, block):
        for child in block.children:
            name, direction = child.name(), child.words[1][1]
            if direction not in ("In", "Out"):
                raise ValueError(f"STIL: signal {name} is {direction}, only In and Out are read")
            self.signals[name] = direction
            for attribute in child.children or []:
                if attribute.words[0][1] == "ScanIn":
                    self.scan_in.add(name)
                elif attribute.words[0][1] == "ScanOut":
                    self.scan_out.add(name)

    def _table(self, table):
        if table.words[0][1] != "WaveformTable":
            raise ValueError("STIL: Timing holds something other than a WaveformTable")
        entry = {"period": None, "waves": {}}
        for child in table.children:
            keyword = child.words[0][1]
            if keyword == "Period":
                entry["period"] = time_ns(child.words[1][1])
            elif keyword == "Waveforms":
                for signal in child.children:
                    for wave in signal.children:
                        characters = wave.words[0][1]
                        events = [[] for _ in characters]
                        for event in wave.children:
                            at = time_ns(event.words[0][1])
                            choices = event.words[1][1].split("/")
                            if len(choices) == 1:
                                choices = choices * len(characters)
                            if len(choices) != len(characters):
                                raise ValueError(f"STIL: {signal.name()} {characters}: events do not match")
                            for index, choice in enumerate(choices):
                                events[index].append((at, choice))
                        for member in self.members(signal.name()):
                            waves = entry["waves"].setdefault(member, {})
                            for character, sequence in zip(characters, events):
                                waves[character] = sequence
        if entry["period"] is None:
            raise ValueError(f"STIL: WaveformTable {table.name(1)} has no Period")
        self.tables[table.name(1)] = entry

    def _chain(self, node):
        chain = {"name": node.name(1), "cells": [], "inversions": []}
        for child in node.children:
            keyword = child.words[0][1]
            if keyword == "ScanLength":
                chain["length"] = int(child.words[1][1])
            elif keyword == "ScanIn":
                chain["scan_in"] = child.name(1)
            elif keyword == "ScanOut":
                chain["scan_out"] = child.name(1)
            elif keyword == "ScanInversion":
                chain["inverted"] = int(child.words[1][1])
            elif keyword == "ScanCells":
                inverted = 0
                for kind, value in child.words[1:]:
                    if kind == "word" and value == "!":
                        inverted ^= 1
                    elif kind == "name":
                        chain["cells"].append(value)
                        chain["inversions"].append(inverted)
                    else:
                        raise ValueError(f"STIL: unexpected {value} in ScanCells")
        if chain.get("length") != len(chain["cells"]):
            raise ValueError(f"STIL: chain {chain['name']} has {len(chain['cells'])} cells for ScanLength "
                             f"{chain.get('length')}")
        self.chains.append(chain)

    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise ValueError(f"STIL: unknown signal or group {name}")

    def statements(self, pattern=None):
        """A pattern's calls in order: (label, kind, name, parameters by signal)."""
        if pattern is None:
            if len(self.pattern_names) != 1:
                raise ValueError(f"STIL: {len(self.pattern_names)} patterns, name the one to read")
            pattern = self.pattern_names[0]
        result = []
        for node in self.patterns[pattern]:
            keyword = node.words[0][1]
            if keyword == "W":
                continue
            if keyword not in ("Call", "Macro"):
                raise ValueError(f"STIL: pattern statement {keyword} is not read")
            parameters = {}
            for name, data in assignments(node) if node.children is not None else []:
                members = self.members(name)
                if len(members) == 1:
                    parameters[members[0]] = data
                else:
                    if len(data) != len(members):
                        raise ValueError(f"STIL: {name} takes {len(members)} characters, given {len(data)}")
                    for member, character in zip(members, data):
                        parameters[member] = character
            result.append((node.label, keyword, node.name(1), parameters))
        return result

    def compiled(self, node):
        """A V statement as (signal, character) pairs, # standing for the next parameter character."""
        if id(node) not in self._compiled:
            pairs = []
            for group, data in assignments(node):
                members = self.members(group)
                if len(data) != len(members):
                    raise ValueError(f"STIL: {group} takes {len(members)} characters, given {len(data)}")
                pairs += zip(members, data)
            self._compiled[id(node)] = (node, pairs)
        return self._compiled[id(node)][1]

    def vectors(self, kind, name, parameters):
        """Vectors of a procedure or macro call: (table, values by signal), with # taken from the parameters."""
        body = (self.procedures if kind == "Call" else self.macros).get(name)
        if body is None:
            raise ValueError(f"STIL: no {'procedure' if kind == 'Call' else 'macro'} {name}")
        used = {signal: 0 for signal in parameters}
        table = None

        def expand(pairs):
            values = {}
            for member, character in pairs:
                if character == "#":
                    if member not in parameters:
                        raise ValueError(f"STIL: no data for {member} in a call of {name}")
                    if used[member] >= len(parameters[member]):
                        raise ValueError(f"STIL: data for {member} runs out in a call of {name}")
                    character = parameters[member][used[member]]
                    used[member] += 1
                values[member] = character
            return values

        for node in body:
            keyword = node.words[0][1]
            if keyword == "W":
                table = node.name(1)
                if not any(table in tables for tables in self.timings.values()):
                    raise ValueError(f"STIL: no WaveformTable {table}")
            elif keyword == "V":
                yield table, expand(self.compiled(node))
            elif keyword == "Shift":
                if len(node.children) != 1 or node.children[0].words[0][1] != "V":
                    raise ValueError("STIL: a Shift block must hold exactly one V")
                pairs = self.compiled(node.children[0])
                hashed = [member for member, character in pairs if character == "#"]
                # the Shift repeats while any of its signals has data left
                while any(used.get(member, 0) < len(parameters.get(member, "")) for member in hashed):
                    yield table, expand(pairs)
            else:
                raise ValueError(f"STIL: statement {keyword} in {name} is not read")
        left = [signal for signal in used if used[signal] != len(parameters[signal])]
        if left:
            raise ValueError(f"STIL: data left over for {left[:3]} in a call of {name}")


def parse(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patterns", required=True, help="stuck-at pattern file of scripts/faultsim/faultsim.py")
    parser.add_argument("--transition", help="transition pattern file of the same netlist")
    parser.add_argument("--chains", required=True, help="chain description, for its protocol and polarities")
    parser.add_argument("--procedures", required=True, help="procedure table, constraints/test_procedures.tsv")
    parser.add_argument("--grades", required=True, help="grade table, constraints/grades.sdc")
    parser.add_argument("--tester-time", help="table of tester time by set and grade")
    parser.add_argument("--output", required=True)
    return parser.parse_args(argv)


def main():
    args = parse()
    try:
        write(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"STIL FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
