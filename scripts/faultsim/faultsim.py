#!/usr/bin/env python3
"""Stuck-at fault coverage of a scan netlist with the project's own fault simulator."""

import argparse
import collections
import hashlib
import pathlib
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import liberty  # noqa: E402
import model as fault_model  # noqa: E402
import netlist as netlist_reader  # noqa: E402

# Engine status codes and flag bits (engine.cpp)
(UNDETECTED, DETECTED_SHIFT, DETECTED_RANDOM, DETECTED_DIRECTED, REDUNDANT, BLOCKED_BY_X, ABORTED,
 DETECTED_APPLIED) = range(8)
TIED_BY_TIE, TIED, UNOBSERVABLE, UNCONTROLLED, NO_EFFECT = 1, 2, 4, 8, 16

# Group and industry class of each class. Only UT, UU, UB and UR faults leave
# the test coverage's denominator. The faults behind the macros, those the
# protocol holds and those seen only by non-scan flops are AU and stay in it.
CLASSES = {
    "DS": ("detected", "DT", "in the shift cycles of the chain test"),
    "DL": ("detected", "DT", "lockup latch held shut, which the chain test sees"),
    "DR": ("detected", "DT", "by pseudo-random capture patterns"),
    "DD": ("detected", "DT", "by directed capture patterns"),
    "DP": ("detected", "DT", "by a capture pattern read back from a pattern file"),
    "UT-tie": ("untestable", "UT", "tied by a tie cell"),
    "UT-protocol": ("untestable", "AU", "held constant by the scan protocol"),
    "UO-none": ("untestable", "UU", "drives nothing"),
    "UO-macro": ("untestable", "AU", "reaches only macro inputs (and non-scan flops)"),
    "UO-nonscan": ("untestable", "AU", "reaches only non-scan flops"),
    "UO-blocked": ("untestable", "AU", "every path blocked by the scan protocol's constants"),
    "UC-macro": ("untestable", "AU", "set only by macro outputs"),
    "UC-nonscan": ("untestable", "AU", "set only by non-scan flops"),
    "UC-open": ("untestable", "AU", "set only by undriven inputs"),
    "UX": ("untestable", "AU", "proved untestable while macro and non-scan outputs are unknown"),
    "UR-input": ("untestable", "UR", "redundant, on an input that shares its net with another input of the cell"),
    "UR": ("untestable", "UR", "redundant (proved by test generation)"),
    "UL": ("untestable", "UR", "lockup latch left open, the chain still shifts"),
    "AB": ("not detected", "ND", "test generation gave up at the backtrack limit"),
    "NT": ("not detected", "ND", "not targeted"),
}

INDUSTRY = {
    "DT": "detected",
    "UT": "undetectable, tied",
    "UU": "undetectable, unused",
    "UB": "undetectable, blocked by a tie",
    "UR": "undetectable, redundant",
    "AU": "ATPG untestable",
    "ND": "not detected",
}
UNDETECTABLE = ("UT", "UU", "UB", "UR")

CASE = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?\s*([^\]\}\s]+)\s*\}?\s*\]", re.MULTILINE)
CLOCK = re.compile(r"^\s*create_clock\b[^\n]*\[get_ports\s+\{?\s*([^\]\}\s]+)\s*\}?\s*\]", re.MULTILINE)


def read_protocol(args):
    capture = dict((port, value) for value, port in CASE.findall(pathlib.Path(args.capture_sdc).read_text()))
    shift = dict((port, value) for value, port in CASE.findall(pathlib.Path(args.shift_sdc).read_text()))
    clocks = CLOCK.findall(pathlib.Path(args.clocks_sdc).read_text())
    if not clocks:
        raise ValueError(f"{args.clocks_sdc}: no create_clock on a port")
    if capture.get(args.shift_enable) != "0":
        raise ValueError(f"{args.capture_sdc} does not hold {args.shift_enable} at 0")
    if shift.get(args.shift_enable, "1") != "1":
        raise ValueError(f"{args.shift_sdc} holds {args.shift_enable} at 0")
    shift[args.shift_enable] = "1"
    for entry in args.hold:
        port, _, value = entry.partition("=")
        if value not in ("0", "1"):
            raise ValueError(f"--hold {entry}: expected PORT=0 or PORT=1")
        capture[port] = value
        shift[port] = value
    pulsed = set(args.pulse)
    unknown = pulsed - set(clocks)
    if unknown:
        raise ValueError(f"--pulse names no clock: {', '.join(sorted(unknown))}")
    return {"capture": capture, "shift": shift, "clocks": clocks, "pulsed": pulsed}


def classify(model, records):
    """Class of each collapsed fault from the engine's status and flags."""
    # A lockup latch's clock: the stuck value that shuts the latch breaks the chain
    lockup_rule = {}
    for key in model.fault_keys():
        if key[0] in model.lockup_nodes:
            instance, pin, inverted = model.lockup_nodes[key[0]]
            enable = liberty.Expression(model.cells[instance.master].latch["enable"])
            program = liberty.compile_tree(enable.tree, {pin: ("const", key[1] ^ inverted)})
            lockup_rule[key] = "DL" if fault_model.evaluate(program, []) == 0 else "UL"
    result = {}
    for key, (status, first, flags) in zip(model.fault_keys(), records):
        reach = flags >> 8 & 7
        origins = flags >> 12 & 7
        if status == DETECTED_SHIFT:
            code = "DS"
        elif status == DETECTED_RANDOM:
            code = "DR"
        elif status == DETECTED_DIRECTED:
            code = "DD"
        elif status == DETECTED_APPLIED:
            code = "DP"
        elif key in lockup_rule:
            code = lockup_rule[key]
        elif flags & NO_EFFECT:
            code = "UR-input"
        elif flags & TIED:
            code = "UT-tie" if flags & TIED_BY_TIE else "UT-protocol"
        elif flags & UNOBSERVABLE:
            if reach & fault_model.END_OBSERVED:
                code = "UO-blocked"
            elif reach & fault_model.END_MACRO:
                code = "UO-macro"
            elif reach & fault_model.END_NONSCAN:
                code = "UO-nonscan"
            else:
                code = "UO-none"
        elif flags & UNCONTROLLED:
            if origins & fault_model.X_MACRO:
                code = "UC-macro"
            elif origins & fault_model.X_NONSCAN:
                code = "UC-nonscan"
            else:
                code = "UC-open"
        elif status == REDUNDANT:
            code = "UR"
        elif status == BLOCKED_BY_X:
            code = "UX"
        elif status == ABORTED:
            code = "AB"
        else:
            code = "NT"
        result[key] = (code, first)
    return result


def read_results(path, count):
    stats = {}
    records = []
    ended = False
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "stat":
            stats[fields[1]] = int(fields[2]) if fields[2].lstrip("-").isdigit() else float(fields[2])
        elif fields[0] == "fault":
            records.append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] == "end":
            ended = True
    if not ended or len(records) != count:
        raise ValueError(f"{path}: {len(records)} fault results for {count} faults")
    return stats, records


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def tally(classes, weights):
    counts = collections.Counter()
    for key, (code, _) in classes.items():
        counts[code] += weights[key]
    industry = collections.Counter()
    for code, number in counts.items():
        industry[CLASSES[code][1]] += number
    return counts, industry, sum(counts.values())


def figures(industry, total):
    """Test coverage, fault coverage and test coverage excluding AU faults, in percent."""
    detected = industry["DT"]
    undetectable = sum(industry[name] for name in UNDETECTABLE)
    return (percent(detected, total - undetectable), percent(detected, total),
            percent(detected, total - undetectable - industry["AU"]))


def table(header, rows, align):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate([header] + rows):
        cells = []
        for i, cell in enumerate(row):
            cells.append(str(cell).ljust(widths[i]) if align[i] == "l" else str(cell).rjust(widths[i]))
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def report(args, model, classes, stats):
    keys = model.fault_keys()
    collapsed = {key: 1 for key in keys}
    uncollapsed = {key: len(model.classes[key]) for key in keys}
    counts, industry, total = tally(classes, collapsed)
    counts_pins, industry_pins, total_pins = tally(classes, uncollapsed)
    test_coverage, coverage, excluding_au = figures(industry, total)
    detected = industry["DT"]
    undetectable = sum(industry[name] for name in UNDETECTABLE)
    testable = total - undetectable
    reachable = testable - industry["AU"]
    applied = stats["applied_patterns"]
    patterns = stats["random_patterns"] + stats["directed_patterns"] + applied
    effective = stats["random_effective"] + stats["directed_effective"] + stats["applied_effective"]
    kept = stats["random_effective"] + stats["directed_patterns"]

    lines = [f"Stuck-at fault coverage of {model.top}", ""]
    digest = hashlib.sha256(pathlib.Path(args.netlist).read_bytes()).hexdigest()[:8]
    flops = sum(1 for chain in model.chains for stage in chain["stages"] if stage["kind"] == "flop")
    physical = f", {model.physical:,} physical cells left out" if model.physical else ""
    lines += [
        f"netlist      {args.netlist} (SHA-256 {digest}), {len(model.instances):,} instances{physical}",
        f"chains       {args.chains}: {len(model.chains)} chains, {flops:,} scan flops, "
        f"{len(model.lockups)} lockup latch{'' if len(model.lockups) == 1 else 'es'}, each traced from scan_in to scan_out",
        f"non-scan     {len(model.nonscan)} flops, state unknown unless an asynchronous set or reset holds it",
        f"black boxes  {len(model.macros)} macros ({', '.join(sorted({m.master for m in model.macros}))}): "
        "outputs unknown (X), inputs unobserved",
        "capture      " + " ".join(f"{port}={value}" for port, value in sorted(model.protocol["capture"].items()))
        + ", one pulse on " + " ".join(sorted(model.protocol["pulsed"])),
        "shift        " + " ".join(f"{port}={value}" for port, value in sorted(model.protocol["shift"].items()))
        + ", other inputs 0",
        f"chain test   0011 repeated, then pseudo-random bits, the {stats['shift_frames']} shift cycles of the "
        "second load graded as frames",
        f"model        {stats['nodes']:,} nodes, seed {stats['seed']}",
        f"faults       {total_pins:,} on cell pins, {total:,} after collapsing",
        "",
    ]
    pins = figures(industry_pins, total_pins)
    if applied:
        pattern_lines = [f"patterns                           {applied:,} capture patterns read from {args.apply_name}, "
                         f"{effective:,} of them detect a fault first"]
    else:
        pattern_lines = [
            f"patterns                           {patterns:,} capture patterns applied "
            f"({stats['random_patterns']:,} pseudo-random, {stats['directed_patterns']:,} directed), "
            f"{effective:,} of them detect a fault first",
            f"patterns kept                      {kept:,} ({stats['random_effective']:,} pseudo-random that detect a "
            f"fault first, every directed one)",
            f"directed                           {stats['directed_targets']:,} faults targeted, "
            f"backtrack limit {stats['backtrack_limit']}, "
            f"{stats['directed_proven']:,} proved untestable, {stats['directed_aborted']:,} aborted, "
            f"{stats['directed_escapes']} targets missed by their own pattern",
        ]
    lines += [
        "Result (collapsed faults)",
        "",
        f"test coverage                      {test_coverage:6.2f}%  ({detected:,} detected of {testable:,}, "
        f"all faults less {undetectable:,} UT, UU, UB and UR)",
        f"fault coverage                     {coverage:6.2f}%  ({detected:,} detected of {total:,})",
        f"test coverage excluding AU faults  {excluding_au:6.2f}%  ({detected:,} of {reachable:,}, "
        f"also less {industry['AU']:,} AU, for information)",
        f"uncollapsed                        test coverage {pins[0]:.2f}%, fault coverage {pins[1]:.2f}%",
    ] + pattern_lines + [""]

    # Industry classes
    rows = []
    for name, meaning in INDUSTRY.items():
        ours = ", ".join(code for code in CLASSES if CLASSES[code][1] == name) or "none"
        rows.append([name, meaning, "no" if name in UNDETECTABLE else "yes", ours, f"{industry[name]:,}",
                     f"{industry_pins[name]:,}", f"{percent(industry[name], total):.2f}"])
    lines += ["Industry classes", ""]
    lines += table(["class", "meaning", "in TC", "our classes", "collapsed", "pins", "% of all"], rows, "llllrrr")
    lines += ["", "Test coverage counts every class with \"yes\" in its denominator. The AU faults are those "
              "behind the macros, those the protocol holds and those seen only by non-scan flops.", ""]

    # Coverage curve over the pseudo-random patterns
    if not applied:
        shift_detected = counts["DS"] + counts["DL"]
        firsts = sorted(first for key, (code, first) in classes.items() if code == "DR")
        points = []
        mark = 64
        while mark < stats["random_patterns"]:
            points.append(mark)
            mark *= 4
        points.append(stats["random_patterns"])
        steps = [("chain test only", shift_detected)]
        for point in points:
            steps.append((f"{point:,} random", shift_detected + sum(1 for first in firsts if first < point)))
        steps.append((f"+ {stats['directed_patterns']:,} directed", detected))
        rows = [[label, f"{number:,}", f"{percent(number, testable):.2f}", f"{percent(number, total):.2f}"]
                for label, number in steps]
        lines += ["Coverage after each number of patterns", ""]
        lines += table(["patterns", "detected", "TC %", "FC %"], rows, "lrrr")
        lines += ["", "The test coverages use the final counts of the classes throughout.", ""]

    # Classes
    rows = []
    for code, (group, name, description) in CLASSES.items():
        if counts[code] or code in ("DS", "DR", "DD", "AB"):
            rows.append([code, group, name, description, f"{counts[code]:,}", f"{counts_pins[code]:,}",
                         f"{percent(counts[code], total):.2f}"])
    lines += ["Classes", ""]
    lines += table(["class", "group", "industry", "meaning", "collapsed", "pins", "% of all"], rows, "llllrrr")
    lines.append("")

    # Classes by unit
    unit_industry = collections.defaultdict(collections.Counter)
    unit_codes = collections.defaultdict(collections.Counter)
    for key, (code, _) in classes.items():
        unit = model.unit[model.classes[key][0].instance.name]
        unit_industry[unit][CLASSES[code][1]] += 1
        unit_codes[unit][code] += 1
    rows = []
    for unit in sorted(unit_industry, key=lambda name: (-sum(unit_industry[name].values()), name)):
        entry = unit_industry[unit]
        faults = sum(entry.values())
        unit_test, unit_fault, _ = figures(entry, faults)
        limiting = sorted(((number, code) for code, number in unit_codes[unit].items()
                           if CLASSES[code][0] != "detected"), key=lambda item: (-item[0], item[1]))[:2]
        rows.append([unit, f"{faults:,}"] + [f"{entry[name]:,}" for name in INDUSTRY]
                    + [f"{unit_test:.2f}", f"{unit_fault:.2f}", ", ".join(f"{code} {number:,}" for number, code in limiting)])
    rows.append(["total", f"{total:,}"] + [f"{industry[name]:,}" for name in INDUSTRY]
                + [f"{test_coverage:.2f}", f"{coverage:.2f}", ""])
    lines += ["Classes by unit (cells take the unit of the registers they feed)", ""]
    lines += table(["unit", "faults"] + list(INDUSTRY) + ["TC %", "FC %", "largest other classes"], rows,
                   "l" + "r" * (len(INDUSTRY) + 3) + "l")
    lines.append("")
    if model.notes:
        lines += ["Notes", ""] + [f"- {note}" for note in model.notes] + [""]

    if applied:
        scope = f"{applied:,} patterns read back, {effective:,} effective"
    else:
        scope = f"{patterns:,} patterns applied, {kept:,} kept"
    summary = [
        f"STUCK-AT {model.top}: test coverage {test_coverage:.2f}%, fault coverage {coverage:.2f}%, "
        f"test coverage excluding AU faults {excluding_au:.2f}%, {scope}, {total:,} collapsed faults",
    ]
    return lines, summary, test_coverage


def write_faults(path, model, classes):
    with open(path, "w") as out:
        out.write("# class unit fault (representative) members\n")
        for key in model.fault_keys():
            code, _ = classes[key]
            if CLASSES[code][0] == "detected":
                continue
            members = model.classes[key]
            out.write(f"{code} {model.unit[members[0].instance.name]} {members[0].label()} {len(members)}\n")


# Scan view of the model: the chains with their polarity, and the ports

def flops_of(chain):
    return [stage["instance"] for stage in chain["stages"] if stage["kind"] == "flop"]


def longest_chain(model):
    return max(len(flops_of(chain)) for chain in model.chains)


def pattern_inputs(model):
    """Input ports that each capture pattern sets: the free sources of the capture that are ports."""
    return [port for port in model.inputs
            if port in model.net_node and model.node_kind[model.net_node[port]] == "s"
            and model.node_value[model.net_node[port]][0] == fault_model.FREE]


def chain_test(model, seed):
    """The two loads of the chain test as driven on scan_in: 0011 repeated, then pseudo-random bits.

    Each load is as long as the longest chain, and at least 64 bits so that
    short chains get one full word of frames.
    """
    generator = random.Random(seed * 7919 + 17)
    length = max(64, longest_chain(model))
    flush = ("0011" * (length // 4 + 1))[:length]
    return [[flush for _ in model.chains],
            ["".join(generator.choice("01") for _ in range(length)) for _ in model.chains]]


def chain_test_unload(model, polarity, first, second):
    """What scan_out shows during the second load of the chain test, every bit known."""
    length = len(first[0])
    result = []
    for number, chain in enumerate(model.chains):
        cells = len(flops_of(chain))
        result.append(flip(first[number][length - cells:] + second[number][:length - cells], polarity[number]["chain"]))
    return result


def flip(text, inverted):
    return text.translate(str.maketrans("01", "10")) if inverted else text


def shift_frames(model, polarity, first, second):
    """Free shift sources in each shift cycle of the second load: flop states, scan_in and the other inputs at 0."""
    length = len(first[0])
    if any(len(text) != length for text in first + second) or length < longest_chain(model):
        raise ValueError("the chain test's loads must be of one length, at least the longest chain's")
    values = {}
    for number, chain in enumerate(model.chains):
        for position, name in enumerate(flops_of(chain)):
            # the cell holds the first load, shifted on, until the second reaches it
            text = first[number][length - 1 - position:] + second[number][:length - 1 - position]
            values[model.state_node[name]] = flip(text, polarity[number]["load"][position])
        values[model.net_node[chain["scan_in"]]] = second[number]
    inputs = set(model.inputs)
    for node, kind in enumerate(model.node_kind):
        if kind != "s" or model.node_value[node][1] != fault_model.FREE or node in values:
            continue
        if model.node_label[node] not in inputs:
            raise ValueError(f"free shift source {model.node_label[node]} is neither a scan flop nor an input")
        values[node] = "0" * length
    return values


def write_stimulus(path, keyword, values, count):
    with open(path, "w") as out:
        out.write(f"{keyword} {count}\n")
        for node in sorted(values):
            out.write(f"{node} {values[node]}\n")
        out.write("end\n")


def read_engine_patterns(path):
    """Patterns that the engine kept: its free sources and observed nodes, then each pattern's values."""
    lines = pathlib.Path(path).read_text().splitlines()
    if len(lines) < 3 or lines[0].split()[:1] != ["sources"] or lines[1].split()[:1] != ["observed"] \
            or lines[-1] != "end" or (len(lines) - 3) % 3:
        raise ValueError(f"{path}: not a pattern file of the engine")
    sources = [int(item) for item in lines[0].split()[2:]]
    observed = [int(item) for item in lines[1].split()[2:]]
    patterns = []
    for index in range(2, len(lines) - 1, 3):
        head, given, response = lines[index].split(), lines[index + 1].split(), lines[index + 2].split()
        if head[0] != "pattern" or given[0] != "in" or response[0] != "out" \
                or len(given[1]) != len(sources) or len(response[1]) != len(observed):
            raise ValueError(f"{path}:{index + 1}: expected a pattern")
        patterns.append({"index": int(head[1]), "kind": head[2], "first": head[3] == "first",
                         "in": given[1], "out": response[1]})
    return sources, observed, patterns


class ScanView:
    """Patterns as the tester sees them: scan_in and scan_out strings per chain, inputs and outputs.

    A chain's strings are as long as the longest chain, first character first.
    A shorter chain's load starts with padding, and its unload ends with X.
    """

    def __init__(self, model, polarity, sources, observed):
        self.longest = longest_chain(model)
        source_slot = {node: slot for slot, node in enumerate(sources)}
        observed_slot = {node: slot for slot, node in enumerate(observed)}
        self.sources = sources
        self.chains = []
        for number, chain in enumerate(model.chains):
            names = flops_of(chain)
            load, inverted = polarity[number]["load"], polarity[number]["chain"]
            self.chains.append([(source_slot[model.state_node[name]], observed_slot[model.capture_node[name]],
                                 load[position], load[position] ^ inverted) for position, name in enumerate(names)])
        self.inputs = [source_slot[model.net_node[port]] for port in pattern_inputs(model)]
        self.outputs = [observed_slot[model.net_node[port]] for port in model.outputs]

    def tester(self, given, response):
        loads, unloads = [], []
        for cells in self.chains:
            length = len(cells)
            text = ["0"] * self.longest
            expected = ["X"] * self.longest
            for position, (source, captured, load, unload) in enumerate(cells):
                text[self.longest - 1 - position] = "01"[int(given[source]) ^ load]
                value = response[captured]
                if value != "X":
                    expected[length - 1 - position] = "01"[int(value) ^ unload]
            loads.append("".join(text))
            unloads.append("".join(expected))
        return {"load": loads, "unload": unloads, "inputs": "".join(given[slot] for slot in self.inputs),
                "outputs": "".join(response[slot] for slot in self.outputs)}

    def engine(self, loads, inputs):
        """The engine's source string of a pattern from its scan_in strings and inputs."""
        given = ["?"] * len(self.sources)
        for cells, text in zip(self.chains, loads):
            for position, (source, _, load, _) in enumerate(cells):
                given[source] = "01"[int(text[self.longest - 1 - position]) ^ load]
        for slot, value in zip(self.inputs, inputs):
            given[slot] = value
        if "?" in given:
            raise ValueError(f"{given.count('?')} free capture sources are neither scan flops nor pattern inputs")
        return "".join(given)


def write_tester_patterns(path, args, model, polarity, streams, view, patterns, summary):
    longest = longest_chain(model)
    digest = hashlib.sha256(pathlib.Path(args.netlist).read_bytes()).hexdigest()
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/faultsim/faultsim.py from {args.netlist} and {args.chains}\n")
        out.write(f"design {model.top}\n")
        out.write(f"netlist {args.netlist} {digest}\n")
        out.write(f"summary {summary}\n")
        out.write(f"inputs {' '.join(model.inputs)}\n")
        out.write(f"outputs {' '.join(model.outputs)}\n")
        out.write(f"pattern_inputs {' '.join(pattern_inputs(model))}\n")
        out.write(f"pulsed {' '.join(sorted(model.protocol['pulsed']))}\n")
        out.write(f"clocks {' '.join(model.protocol['clocks'])}\n")
        out.write("capture " + " ".join(f"{port}={value}" for port, value in sorted(model.protocol["capture"].items()))
                  + "\n")
        out.write("shift " + " ".join(f"{port}={value}" for port, value in sorted(model.protocol["shift"].items()))
                  + "\n")
        out.write(f"longest {longest}\n")
        for number, chain in enumerate(model.chains):
            names = flops_of(chain)
            out.write(f"chain {number} {chain['scan_in']} {chain['scan_out']} {len(names)} "
                      f"{polarity[number]['chain']}\n")
            for position, name in enumerate(names):
                out.write(f"cell {number} {position} {name} {polarity[number]['load'][position]} "
                          f"{polarity[number]['pin'][position]}\n")

        # The first load leaves the power-up state unread. The second load's
        # shift cycles are the graded frames, so every bit it shifts out is
        # known and compared.
        first, second = streams
        out.write("record chain_test_1 chain_test\n")
        for number, text in enumerate(first):
            out.write(f"load {number} {text}\n")
        for number, text in enumerate(chain_test_unload(model, polarity, first, second)):
            out.write(f"unload {number} {text}\n")
        out.write("record chain_test_2 chain_test\n")
        for number, text in enumerate(second):
            out.write(f"load {number} {text}\n")
        for number, chain in enumerate(model.chains):
            cells = len(flops_of(chain))
            text = flip(second[number][len(second[number]) - cells:], polarity[number]["chain"])
            out.write(f"unload {number} {text + 'X' * (longest - cells)}\n")
        for pattern in patterns:
            tester = view.tester(pattern["in"], pattern["out"])
            out.write(f"record {pattern['kind']}_{pattern['index']} {pattern['kind']}\n")
            for number, text in enumerate(tester["load"]):
                out.write(f"load {number} {text}\n")
            out.write(f"inputs {tester['inputs']}\n")
            out.write(f"outputs {tester['outputs']}\n")
            for number, text in enumerate(tester["unload"]):
                out.write(f"unload {number} {text}\n")
        out.write("end\n")


def prepare(args):
    """Netlist, cells, chains and protocol as an engine model, with the chains' polarity."""
    timings = []
    protocol = read_protocol(args)

    step = time.monotonic()
    design = netlist_reader.read_verilog(args.netlist, args.top)
    timings.append(("netlist", time.monotonic() - step))
    step = time.monotonic()
    masters = {instance.master for instance in design.instances}
    files = liberty.library_files(args.liberty, masters)
    if not files:
        raise ValueError(f"{args.liberty}: no Liberty files")
    cells = liberty.read(files, masters)
    timings.append(("Liberty", time.monotonic() - step))

    # Tap and fill cells of a placed netlist have no pins and no Liberty view
    instances = [instance for instance in design.instances if instance.master in cells or instance.pins]
    physical = len(design.instances) - len(instances)
    design.instances = instances

    step = time.monotonic()
    chains = netlist_reader.read_chains(args.chains)
    model = fault_model.build(design, cells, chains, protocol)
    model.top = design.name
    model.inputs = design.inputs
    model.outputs = design.outputs
    model.physical = physical
    problems = fault_model.trace_chains(model)
    if problems:
        raise ValueError("chains do not match the netlist:\n  " + "\n  ".join(problems[:10]))
    polarity = fault_model.chain_polarity(model)
    timings.append(("model", time.monotonic() - step))
    return model, polarity, timings


def run_engine(args, model, output, extra):
    model.write(output / "model.txt")
    command = [args.engine, str(output / "model.txt"), str(output / "engine.txt"), "--threads", str(args.threads),
               "--random", str(args.random), "--backtracks", str(args.backtracks), "--seed", str(args.seed)] + extra
    if args.no_directed:
        command.append("--no-directed")
    if args.directed_limit is not None:
        command += ["--directed-limit", str(args.directed_limit)]
    finished = subprocess.run(command, stderr=subprocess.PIPE, text=True)
    if finished.returncode != 0:
        raise RuntimeError(f"engine exited with {finished.returncode}: {finished.stderr.strip()}")
    stats, records = read_results(output / "engine.txt", len(model.fault_keys()))
    return stats, classify(model, records)


def run(args):
    started = time.monotonic()
    model, polarity, timings = prepare(args)
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    step = time.monotonic()
    streams = chain_test(model, args.seed)
    frames = shift_frames(model, polarity, *streams)
    write_stimulus(output / "frames.txt", "frames", frames, len(streams[0][0]))
    stats, classes = run_engine(args, model, output, ["--shift-frames", str(output / "frames.txt"),
                                                      "--write-patterns", str(output / "engine_patterns.txt")])
    timings.append(("engine", time.monotonic() - step))

    args.apply_name = None
    lines, summary, test_coverage = report(args, model, classes, stats)
    step = time.monotonic()
    sources, observed, patterns = read_engine_patterns(output / "engine_patterns.txt")
    view = ScanView(model, polarity, sources, observed)
    write_tester_patterns(output / "patterns.txt", args, model, polarity, streams, view, patterns, summary[0])
    timings.append(("pattern file", time.monotonic() - step))
    (output / "report.txt").write_text("\n".join(lines) + "\n")
    write_faults(output / "faults.txt", model, classes)
    timings.append(("total", time.monotonic() - started))
    engine_times = [(f"engine: {name[5:]}", stats[name]) for name in
                    ("time_read", "time_structure", "time_shift", "time_random", "time_directed")]
    (output / "times.txt").write_text("".join(f"{name:22s}{seconds:8.1f}\n" for name, seconds in timings + engine_times))
    if args.min_test_coverage is not None:
        verdict = "PASS" if test_coverage >= args.min_test_coverage else "FAIL"
        summary.append(f"STUCK-AT {verdict}: test coverage {test_coverage:.2f}% against {args.min_test_coverage}%")
    (output / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"stuck-at: report in {output / 'report.txt'}, undetected faults in {output / 'faults.txt'}, "
          f"{len(patterns):,} patterns in {output / 'patterns.txt'}, {timings[-1][1]:.0f} s")
    return model, classes, test_coverage


# Transition faults, launch on capture

# Classes of transition faults, as for stuck-at, and the industry class of each
TRANSITION_CLASSES = {
    "DR": ("detected", "DT", "by pseudo-random low-toggle patterns"),
    "DD": ("detected", "DT", "by directed patterns"),
    "DP": ("detected", "DT", "by a pattern read back from a pattern file"),
    "UT-tie": ("untestable", "UT", "no transition, tied by a tie cell"),
    "UT-protocol": ("untestable", "AU", "no transition, held by the scan protocol"),
    "UC-held": ("untestable", "AU", "no scan cell before it changes at a pulse: gates shut or clock not pulsed"),
    "UC-port": ("untestable", "AU", "set only by input ports, which hold through the capture"),
    "UC-macro": ("untestable", "AU", "set only by macro outputs"),
    "UC-nonscan": ("untestable", "AU", "set only by non-scan flops"),
    "UC-open": ("untestable", "AU", "set only by undriven inputs"),
    "UO-none": ("untestable", "UU", "drives nothing"),
    "UO-port": ("untestable", "AU", "seen only at output ports, which are not strobed, past blocked scan paths"),
    "UO-macro": ("untestable", "AU", "reaches only macro inputs (and non-scan flops)"),
    "UO-nonscan": ("untestable", "AU", "reaches only non-scan flops"),
    "UO-blocked": ("untestable", "AU", "every path to a scan cell blocked by the scan protocol's constants"),
    "UX": ("untestable", "AU", "proved untestable while macro and non-scan outputs are unknown"),
    "UR": ("untestable", "UR", "proved untestable by test generation on the frames of every procedure"),
    "UF-clock": ("untestable", "AU", "slow fall at a clock pin, which moves no rising edge"),
    "AB": ("not detected", "ND", "test generation gave up (PODEM's backtrack limit, then the solver's conflict limit)"),
    "NT": ("not detected", "ND", "not targeted"),
}
# Order in which the procedures' verdicts on an undetected fault give way
RANK = ["AB", "NT", "UX", "UO-blocked", "UO-macro", "UO-nonscan", "UO-port", "UC-held", "UC-macro", "UC-nonscan",
        "UC-port", "UC-open", "UT-protocol", "UF-clock", "UR", "UO-none", "UT-tie"]
GROUPS = (fault_model.FUNCTIONAL, fault_model.SCAN_PATH, fault_model.CLOCK_PIN)


def classify_transition(status, first, flags, reach, origins):
    if status == DETECTED_RANDOM:
        return "DR"
    if status == DETECTED_DIRECTED:
        return "DD"
    if status == DETECTED_APPLIED:
        return "DP"
    if flags & TIED:
        return "UT-tie" if flags & TIED_BY_TIE else "UT-protocol"
    if flags & UNCONTROLLED:
        if origins & 16:
            return "UC-held"
        if origins & 8:
            return "UC-port"
        if origins & fault_model.X_MACRO:
            return "UC-macro"
        if origins & fault_model.X_NONSCAN:
            return "UC-nonscan"
        return "UC-open"
    if flags & UNOBSERVABLE:
        if reach & fault_model.END_PORT:
            return "UO-port"
        if reach & fault_model.END_OBSERVED:
            return "UO-blocked"
        if reach & fault_model.END_MACRO:
            return "UO-macro"
        if reach & fault_model.END_NONSCAN:
            return "UO-nonscan"
        return "UO-none"
    if status == REDUNDANT:
        return "UR"
    if status == BLOCKED_BY_X:
        return "UX"
    if status == ABORTED:
        return "AB"
    return "NT"


def read_transition_results(path, count):
    stats, records = {}, []
    ended = False
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "stat":
            stats[fields[1]] = int(fields[2]) if fields[2].lstrip("-").isdigit() else float(fields[2])
        elif fields[0] == "fault" and len(fields) == 6:
            records.append(tuple(int(item) for item in fields[1:]))
        elif fields[0] == "end":
            ended = True
        else:
            raise ValueError(f"{path}: cannot read '{line}'")
    if not ended or len(records) != count:
        raise ValueError(f"{path}: {len(records)} fault results for {count} faults")
    return stats, records


def read_transition_patterns(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if len(lines) < 3 or lines[0].split()[:1] != ["sources"] or lines[1].split()[:1] != ["observed"] \
            or lines[-1] != "end" or (len(lines) - 3) % 3:
        raise ValueError(f"{path}: not a pattern file of the engine")
    sources = [int(item) for item in lines[0].split()[2:]]
    observed = [int(item) for item in lines[1].split()[2:]]
    patterns = []
    for index in range(2, len(lines) - 1, 3):
        head, given, response = lines[index].split(), lines[index + 1].split(), lines[index + 2].split()
        if len(head) != 5 or head[0] != "pattern" or given[0] != "in" or response[0] != "out" \
                or len(given[1]) != len(sources) or len(response[1]) != len(observed):
            raise ValueError(f"{path}:{index + 1}: expected a pattern")
        patterns.append({"index": int(head[1]), "kind": head[2], "first": head[3] == "first",
                         "toggles": int(head[4]), "in": given[1], "out": response[1]})
    return sources, observed, patterns


class Expansion:
    """The node numbers of one procedure's frames, in the shape that ScanView reads."""

    def __init__(self, model, mapping):
        last = mapping[-1]
        ports = pattern_inputs(model)
        self.chains = model.chains
        self.inputs = ports
        self.outputs = []
        self.state_node = {name: mapping[0][node] for name, node in model.state_node.items()}
        self.capture_node = {name: last[node] for name, node in model.capture_node.items()}
        self.net_node = {port: mapping[0][model.net_node[port]] for port in ports}
        self.node_kind = {node: "s" for node in self.net_node.values()}
        self.node_value = {node: (fault_model.FREE, fault_model.FREE) for node in self.net_node.values()}


def write_expansion(path, model, polarity, mapping, starts, faults, done, cap):
    """The engine's view of one procedure: frames, loads, inputs and the sites of every fault in every frame.

    A clock pin's slow rise is marked, since the engine takes it as a pulse
    that the pin misses; faults in done are skipped.
    """
    frames = len(mapping)
    with open(path, "w") as out:
        out.write(f"transition 1\nframes {frames} {' '.join(map(str, starts[1:]))}\ncap {cap}\n")
        out.write(f"chains {len(model.chains)}\n")
        for number, chain in enumerate(model.chains):
            names = flops_of(chain)
            out.write(f"chain {len(names)}")
            for position, name in enumerate(names):
                node = model.state_node[name]
                out.write(f" {mapping[0][node]} {polarity[number]['load'][position]}")
            out.write("\n")
        ports = pattern_inputs(model)
        out.write(f"inputs {len(ports)} {' '.join(str(mapping[0][model.net_node[port]]) for port in ports)}\n")
        names = [name for chain in model.chains for name in flops_of(chain)]
        out.write(f"states {len(names)}\n")
        for name in names:
            clock = model.node_fanin[model.capture_node[name]][0]
            out.write(" ".join(f"{mapping[frame][model.state_node[name]]} {mapping[frame][clock]}"
                               for frame in range(frames)) + "\n")
        out.write(f"faults {len(faults)}\n")
        for key in faults:
            node, rise = key
            sites = " ".join(str(mapping[frame][node]) for frame in range(frames))
            clock = int(node in model.clock_nodes and rise == fault_model.SLOW_TO_RISE)
            out.write(f"{1 - rise} {int(key in done)} {clock} {sites}\n")
        out.write("end\n")


def transition_report(args, model, keys, classes, groups, results, procedures, patterns):
    """Report lines, summary and the bar's figure: classes by group and unit, patterns and launch toggles."""
    members = model.transition_classes
    lines = [f"Transition fault coverage of {model.top}, launch on capture", ""]
    digest = hashlib.sha256(pathlib.Path(args.netlist).read_bytes()).hexdigest()[:8]
    flops = sum(1 for chain in model.chains for stage in chain["stages"] if stage["kind"] == "flop")
    pins = sum(len(members[key]) for key in keys)
    lines += [
        f"netlist      {args.netlist} (SHA-256 {digest}), {len(model.instances):,} instances",
        f"chains       {args.chains}: {len(model.chains)} chains, {flops:,} scan flops",
        f"non-scan     {len(model.nonscan)} flops and {len(model.macros)} macros give X in every frame",
        "held         " + " ".join(f"{port}={value}" for port, value in sorted(model.protocol["capture"].items()))
        + ", inputs held from the load to the unload, outputs not strobed",
        f"procedures   {args.procedures}: "
        + "; ".join(f"{name} " + ", ".join(f"{'+'.join(pulse['clocks'])} at {pulse['time']:g}T"
                                          for pulse in procedures[name]) for name in args.procedure),
        f"faults       {pins:,} on cell pins (slow-to-rise and slow-to-fall), {len(keys):,} after collapsing "
        "through buffers and inverters",
        f"toggle cap   {args.toggle_cap:,} scan cells changing state at the launch pulse",
        "",
    ]

    def counts_of(selected):
        codes = collections.Counter(classes[key] for key in selected)
        industry = collections.Counter()
        for code, number in codes.items():
            industry[TRANSITION_CLASSES[code][1]] += number
        return codes, industry, len(selected)

    by_group = {group: [key for key in keys if groups[key] == group] for group in GROUPS}
    rows = []
    figures_of = {}
    for label, selected in [("functional (the bar)", by_group[fault_model.FUNCTIONAL]),
                            ("scan path", by_group[fault_model.SCAN_PATH]),
                            ("clock pins", by_group[fault_model.CLOCK_PIN]), ("all faults", keys)]:
        _, industry, total = counts_of(selected)
        test_coverage, coverage, _ = figures(industry, total)
        figures_of[label] = (test_coverage, coverage, industry, total)
        rows.append([label, f"{total:,}"] + [f"{industry[name]:,}" for name in INDUSTRY]
                    + [f"{test_coverage:.2f}", f"{coverage:.2f}"])
    functional = figures_of["functional (the bar)"]
    lines += ["Result (collapsed faults)", ""]
    lines += table(["faults", "count"] + list(INDUSTRY) + ["TC %", "FC %"], rows, "l" + "r" * (len(INDUSTRY) + 3))
    lines += ["", "Test coverage leaves UT, UU, UB and UR out of the denominator. No fault is credited from the "
              "chain test's shift cycles.", ""]

    # Classes
    codes_all, _, total_all = counts_of(keys)
    rows = []
    for code, (group, name, description) in TRANSITION_CLASSES.items():
        row_counts = [sum(1 for key in by_group[g] if classes[key] == code) for g in GROUPS]
        if codes_all[code] or code in ("DR", "DD", "AB"):
            rows.append([code, name, description] + [f"{number:,}" for number in row_counts]
                        + [f"{codes_all[code]:,}", f"{percent(codes_all[code], total_all):.2f}"])
    lines += ["Classes", ""]
    lines += table(["class", "industry", "meaning", "functional", "scan path", "clock pins", "all", "% of all"],
                   rows, "lllrrrrr")
    lines.append("")

    # Procedures
    rows = []
    for name in args.procedure:
        stats = results[name]
        detected = sum(1 for key in keys if classes[key] in ("DR", "DD") and model.transition_first[key][0] == name)
        kept = [pattern for pattern in patterns if pattern["procedure"] == name]
        rows.append([name, f"{stats['random_patterns']:,}", f"{stats['random_dropped']:,}",
                     f"{stats['random_effective']:,}", f"{stats['directed_targets']:,}",
                     f"{stats['directed_patterns']:,}", f"{stats['directed_dropped']:,}", f"{len(kept):,}",
                     f"{detected:,}", f"{stats['sat_targets']:,}", f"{stats['sat_tests']:,}", f"{stats['sat_proven']:,}",
                     f"{stats['directed_aborted']:,}"])
    lines += ["Patterns by procedure (each procedure grades the faults the ones before it left)", ""]
    lines += table(["procedure", "random", "over cap", "random kept", "targets", "directed", "over cap", "kept",
                    "detected", "to solver", "solver tests", "solver proofs", "aborted"], rows, "lrrrrrrrrrrrr")
    lines += ["", f"Pseudo-random loads repeat each scan-in bit along the chain and change it at each bit with "
              f"probability 1/{args.random_run}"
              + (f", and each block of 32 cells is random in one load out of {args.random_share} and holds state 1 "
                 "otherwise" if args.random_share > 1 else "") + ". Directed cubes are filled by repeating the nearest care "
              f"bit's {'state' if args.random_share > 1 else 'scan-in bit'} before each free bit on its chain. "
              "A pattern over the cap is not applied.", ""]

    # Launch toggles
    toggles = [pattern["toggles"] for pattern in patterns]
    if toggles:
        worst = sorted(patterns, key=lambda pattern: -pattern["toggles"])[:10]
        lines += ["Launch toggles of the kept patterns", "",
                  f"cap {args.toggle_cap:,}, maximum {max(toggles):,}, mean {sum(toggles) / len(toggles):,.0f}, "
                  f"over the cap {sum(1 for value in toggles if value > args.toggle_cap)}", ""]
        lines += table(["pattern", "procedure", "kind", "toggles", "of cap %"],
                       [[pattern["name"], pattern["procedure"], pattern["kind"], f"{pattern['toggles']:,}",
                         f"{percent(pattern['toggles'], args.toggle_cap):.1f}"] for pattern in worst], "lllrr")
        edges = [0, 250, 500, 1000, 2000, 3000, 4000, 5000, 6000, 10 ** 9]
        rows = []
        for low, high in zip(edges, edges[1:]):
            number = sum(1 for value in toggles if low <= value < high)
            if number:
                rows.append([f"{low:,} to {high - 1:,}" if high < 10 ** 9 else f"{low:,} and more", f"{number:,}"])
        lines += [""] + table(["launch toggles", "patterns"], rows, "lr") + [""]

    # Classes by unit, functional faults
    unit_industry = collections.defaultdict(collections.Counter)
    unit_codes = collections.defaultdict(collections.Counter)
    unit_other = collections.Counter()
    for key in keys:
        unit = model.unit[members[key][0].instance.name]
        if groups[key] != fault_model.FUNCTIONAL:
            unit_other[unit] += 1
            continue
        unit_industry[unit][TRANSITION_CLASSES[classes[key]][1]] += 1
        unit_codes[unit][classes[key]] += 1
    rows = []
    for unit in sorted(unit_industry, key=lambda name: (-sum(unit_industry[name].values()), name)):
        entry = unit_industry[unit]
        faults = sum(entry.values())
        unit_test, unit_fault, _ = figures(entry, faults)
        limiting = sorted(((number, code) for code, number in unit_codes[unit].items()
                           if TRANSITION_CLASSES[code][0] != "detected"), key=lambda item: (-item[0], item[1]))[:2]
        rows.append([unit, f"{faults:,}"] + [f"{entry[name]:,}" for name in INDUSTRY]
                    + [f"{unit_test:.2f}", f"{unit_fault:.2f}", f"{unit_other[unit]:,}",
                       ", ".join(f"{code} {number:,}" for number, code in limiting)])
    _, industry, total = counts_of(by_group[fault_model.FUNCTIONAL])
    rows.append(["total", f"{total:,}"] + [f"{industry[name]:,}" for name in INDUSTRY]
                + [f"{functional[0]:.2f}", f"{functional[1]:.2f}", f"{len(keys) - total:,}", ""])
    lines += ["Functional faults by unit (cells take the unit of the registers they feed)", ""]
    lines += table(["unit", "faults"] + list(INDUSTRY) + ["TC %", "FC %", "scan and clock", "largest other classes"],
                   rows, "l" + "r" * (len(INDUSTRY) + 4) + "l")

    # Where the functional faults outside DT go, in points of the bar's test coverage
    testable = functional[3] - sum(functional[2][name] for name in UNDETECTABLE)
    causes = [
        ("behind macros and non-scan flops", ("UC-macro", "UC-nonscan", "UO-macro", "UO-nonscan")),
        ("ports only (held inputs, unstrobed outputs)", ("UC-port", "UO-port")),
        ("unknown values (X)", ("UX", "UC-open")),
        ("no cell before it changes (gates shut, clock not pulsed)", ("UC-held",)),
        ("held or blocked by the protocol's constants", ("UT-protocol", "UO-blocked")),
        ("test generation gave up", ("AB", "NT")),
    ]
    codes, _, _ = counts_of(by_group[fault_model.FUNCTIONAL])
    rows = []
    for label, members_of in causes:
        number = sum(codes[code] for code in members_of)
        rows.append([label, ", ".join(members_of), f"{number:,}", f"{percent(number, testable):.2f}"])
    lines += ["Functional faults in the denominator and not detected, by cause", ""]
    lines += table(["cause", "classes", "faults", "points"], rows, "llrr")
    budget = f", and the bar of {args.min_test_coverage:g}% allows {100 - args.min_test_coverage:g}" \
        if args.min_test_coverage is not None else ""
    lines += ["", f"The points are shares of the {testable:,} functional faults in the denominator{budget}.", ""]

    all_faults = figures_of["all faults"]
    summary = [
        f"TRANSITION {model.top}: test coverage {functional[0]:.2f}% over {functional[3]:,} functional faults, "
        f"{figures_of['scan path'][0]:.2f}% scan path ({figures_of['scan path'][3]:,}), "
        f"{figures_of['clock pins'][0]:.2f}% clock pins ({figures_of['clock pins'][3]:,}), "
        f"{all_faults[0]:.2f}% over all {all_faults[3]:,}, {len(patterns):,} patterns kept, "
        f"launch toggles at most {max(toggles) if toggles else 0:,} against a cap of {args.toggle_cap:,}",
    ]
    return lines, summary, functional[0]


def write_transition_patterns(path, args, model, polarity, procedures, patterns):
    """The kept patterns for the tester: per pattern its procedure, loads, held inputs, unload and launch toggles."""
    longest = longest_chain(model)
    digest = hashlib.sha256(pathlib.Path(args.netlist).read_bytes()).hexdigest()
    with open(path, "w") as out:
        out.write(f"# Generated by scripts/faultsim/faultsim.py from {args.netlist}, {args.chains} "
                  f"and {args.procedures}\n")
        out.write("format transition 1\n")
        out.write(f"design {model.top}\n")
        out.write(f"netlist {args.netlist} {digest}\n")
        out.write(f"inputs {' '.join(model.inputs)}\n")
        out.write(f"outputs {' '.join(model.outputs)}\n")
        out.write(f"pattern_inputs {' '.join(pattern_inputs(model))}\n")
        out.write(f"clocks {' '.join(model.protocol['clocks'])}\n")
        out.write("capture " + " ".join(f"{port}={value}" for port, value in sorted(model.protocol["capture"].items()))
                  + "\n")
        out.write("shift " + " ".join(f"{port}={value}" for port, value in sorted(model.protocol["shift"].items()))
                  + "\n")
        for name in args.procedure:
            for number, pulse in enumerate(procedures[name], 1):
                out.write(f"procedure {name} {number} {pulse['time']:g} {','.join(pulse['clocks'])} "
                          f"{','.join(pulse['roles'])}\n")
        out.write(f"toggle_cap {args.toggle_cap}\n")
        out.write(f"longest {longest}\n")
        for number, chain in enumerate(model.chains):
            names = flops_of(chain)
            out.write(f"chain {number} {chain['scan_in']} {chain['scan_out']} {len(names)} "
                      f"{polarity[number]['chain']}\n")
            for position, name in enumerate(names):
                out.write(f"cell {number} {position} {name} {polarity[number]['load'][position]} "
                          f"{polarity[number]['pin'][position]}\n")
        for pattern in patterns:
            out.write(f"record {pattern['name']} {pattern['procedure']}\n")
            out.write(f"toggles {pattern['toggles']}\n")
            for number, text in enumerate(pattern["load"]):
                out.write(f"load {number} {text}\n")
            out.write(f"inputs {pattern['inputs']}\n")
            for number, text in enumerate(pattern["unload"]):
                out.write(f"unload {number} {text}\n")
        out.write("end\n")


def read_transition_file(path):
    """A transition pattern file: its netlist digest, procedures in file order and records."""
    data = {"procedures": [], "records": []}
    record = None
    ended = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        key, _, rest = line.partition(" ")
        fields = rest.split()
        if key == "format" and fields != ["transition", "1"]:
            raise ValueError(f"{path}: not a transition pattern file")
        if key == "netlist":
            data["netlist_sha256"] = fields[1]
        elif key == "procedure" and fields[0] not in data["procedures"]:
            data["procedures"].append(fields[0])
        elif key == "record":
            record = {"name": fields[0], "procedure": fields[1], "load": [], "unload": []}
            data["records"].append(record)
        elif key in ("toggles", "inputs") and record is not None:
            record[key] = fields[0] if fields else ""
        elif key in ("load", "unload") and record is not None:
            record[key].append(fields[1])
        elif key == "end":
            ended = True
        elif key not in ("format", "design", "inputs", "outputs", "pattern_inputs", "clocks", "capture", "shift",
                         "procedure", "toggle_cap", "longest", "chain", "cell"):
            raise ValueError(f"{path}:{number}: unknown line '{key}'")
    if not ended:
        raise ValueError(f"{path}: no end line, the file is cut short")
    return data


def regrade_transition(args):
    """Grade a transition pattern file again; returns the model, the classes and the problems found."""
    model, polarity, _ = prepare(args)
    graded = pathlib.Path(args.regrade)
    data = read_transition_file(graded / "patterns.txt")
    if data.get("netlist_sha256") != hashlib.sha256(pathlib.Path(args.netlist).read_bytes()).hexdigest():
        raise ValueError(f"{graded / 'patterns.txt'} was graded on another netlist")
    procedures, _ = fault_model.read_procedures(args.procedures)
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    _, members = fault_model.transition_faults(model, args.shift_enable)
    model.transition_classes = members
    keys = list(members)
    classes = {key: "UF-clock" for key in keys if key[0] in model.clock_nodes and key[1] == fault_model.SLOW_TO_FALL}
    model.transition_first = {}
    done = set(classes)
    problems = []
    for name in data["procedures"]:
        records = [record for record in data["records"] if record["procedure"] == name]
        folder = output / name
        folder.mkdir(exist_ok=True)
        mapping, starts = fault_model.unroll(model, procedures[name], folder / "model.txt")
        write_expansion(folder / "transition.txt", model, polarity, mapping, starts, keys, done, args.toggle_cap)
        view = ScanView(Expansion(model, mapping), polarity, *read_transition_patterns(
            graded / name / "engine_patterns.txt")[:2])
        given = [view.engine(record["load"], record["inputs"]) for record in records]
        columns = {node: "".join(column) for node, column in zip(view.sources, zip(*given))}
        write_stimulus(folder / "applied.txt", "patterns", columns, len(given))
        command = [args.engine, str(folder / "model.txt"), str(folder / "engine.txt"), "--transition",
                   str(folder / "transition.txt"), "--threads", str(args.threads), "--apply",
                   str(folder / "applied.txt"), "--write-patterns", str(folder / "engine_patterns.txt")]
        with open(folder / "engine.log", "w") as log:
            finished = subprocess.run(command, stderr=log)
        if finished.returncode != 0:
            raise RuntimeError(f"engine exited with {finished.returncode} on {name}'s patterns")
        _, records_out = read_transition_results(folder / "engine.txt", len(keys))
        for key, record in zip(keys, records_out):
            if key in done:
                continue
            code = classify_transition(*record)
            if code == "DP":
                done.add(key)
                classes[key] = code
                model.transition_first[key] = (name, record[1])
            elif key not in classes or RANK.index(code) < RANK.index(classes[key]):
                classes[key] = code
        _, _, again = read_transition_patterns(folder / "engine_patterns.txt")
        if len(again) != len(records):
            problems.append(f"{name}: {len(again)} patterns simulated of {len(records)}")
            continue
        for record, pattern in zip(records, again):
            tester = view.tester(pattern["in"], pattern["out"])
            if tester["unload"] != record["unload"] or str(pattern["toggles"]) != record["toggles"]:
                problems.append(f"{record['name']}: unload or launch toggles differ from the file's")
    undetected = {line.split()[3] + " " + line.split()[4] for line in (graded / "faults.txt").read_text().splitlines()
                  if line and not line.startswith("#")}
    again = {members[key][0].label() for key in keys if classes.get(key) != "DP"}
    if undetected != again:
        problems.append(f"{len(again - undetected)} faults undetected by the file that the grading detected, "
                        f"{len(undetected - again)} the other way")
    return model, classes, problems


def run_transition(args):
    started = time.monotonic()
    model, polarity, timings = prepare(args)
    procedures, _ = fault_model.read_procedures(args.procedures)
    for name in args.procedure:
        if name not in procedures:
            raise ValueError(f"{args.procedures}: no procedure {name}")
        for pulse in procedures[name]:
            unknown = set(pulse["clocks"]) - set(model.protocol["clocks"])
            if unknown:
                raise ValueError(f"{args.procedures}: {name} pulses {', '.join(sorted(unknown))}, not a clock")
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    step = time.monotonic()
    _, members = fault_model.transition_faults(model, args.shift_enable)
    model.transition_classes = members
    keys = list(members)
    groups = {key: members[key][0].group for key in keys}
    timings.append(("transition faults", time.monotonic() - step))

    classes = {key: "UF-clock" for key in keys if key[0] in model.clock_nodes and key[1] == fault_model.SLOW_TO_FALL}
    model.transition_first = {}
    done = set(classes)
    results = {}
    patterns = []
    for name in args.procedure:
        step = time.monotonic()
        folder = output / name
        folder.mkdir(exist_ok=True)
        mapping, starts = fault_model.unroll(model, procedures[name], folder / "model.txt")
        write_expansion(folder / "transition.txt", model, polarity, mapping, starts, keys, done, args.toggle_cap)
        command = [args.engine, str(folder / "model.txt"), str(folder / "engine.txt"), "--transition",
                   str(folder / "transition.txt"), "--threads", str(args.threads), "--random", str(args.random),
                   "--random-run", str(args.random_run), "--random-share", str(args.random_share), "--backtracks", str(args.backtracks), "--seed", str(args.seed),
                   "--write-patterns", str(folder / "engine_patterns.txt"), "--sat-conflicts", str(args.sat_conflicts)]
        if args.sat_only:
            command.append("--sat-only")
        if args.no_directed:
            command.append("--no-directed")
        if args.directed_limit is not None:
            command += ["--directed-limit", str(args.directed_limit)]
        with open(folder / "engine.log", "w") as log:
            finished = subprocess.run(command, stderr=log)
        if finished.returncode != 0:
            last = (folder / "engine.log").read_text().strip().splitlines()[-1:]
            raise RuntimeError(f"engine exited with {finished.returncode}: {' '.join(last)}")
        stats, records = read_transition_results(folder / "engine.txt", len(keys))
        results[name] = stats
        for key, record in zip(keys, records):
            if key in done:
                continue
            code = classify_transition(*record)
            if TRANSITION_CLASSES[code][0] == "detected":
                done.add(key)
                classes[key] = code
                model.transition_first[key] = (name, record[1])
            elif key not in classes or RANK.index(code) < RANK.index(classes[key]):
                classes[key] = code

        # Kept patterns as the tester sees them
        sources, observed, kept = read_transition_patterns(folder / "engine_patterns.txt")
        view = ScanView(Expansion(model, mapping), polarity, sources, observed)
        for pattern in kept:
            tester = view.tester(pattern["in"], pattern["out"])
            patterns.append({"name": f"{name}_{pattern['kind']}_{pattern['index']}", "procedure": name,
                             "kind": pattern["kind"], "toggles": pattern["toggles"], "load": tester["load"],
                             "inputs": tester["inputs"], "unload": tester["unload"]})
        timings.append((f"{name}", time.monotonic() - step))
        timings += [("  engine random", stats["time_random"]), ("  engine directed", stats["time_directed"]),
                    ("  solver, thread sum", stats["time_sat_threads"])]

    over = [pattern["name"] for pattern in patterns if pattern["toggles"] > args.toggle_cap]
    if over:
        raise RuntimeError(f"{len(over)} kept patterns over the toggle cap, the first {over[0]}")
    write_transition_patterns(output / "patterns.txt", args, model, polarity, procedures, patterns)
    lines, summary, test_coverage = transition_report(args, model, keys, classes, groups, results, procedures,
                                                      patterns)
    (output / "report.txt").write_text("\n".join(lines) + "\n")
    with open(output / "faults.txt", "w") as out:
        out.write("# class group unit fault (representative) members\n")
        for key in keys:
            if TRANSITION_CLASSES[classes[key]][0] == "detected":
                continue
            first = members[key][0]
            out.write(f"{classes[key]} {groups[key].replace(' ', '_')} {model.unit[first.instance.name]} "
                      f"{first.label()} {len(members[key])}\n")
    timings.append(("total", time.monotonic() - started))
    (output / "times.txt").write_text("".join(f"{name:22s}{seconds:8.1f}\n" for name, seconds in timings))
    if args.min_test_coverage is not None:
        verdict = "PASS" if test_coverage >= args.min_test_coverage else "FAIL"
        summary.append(f"TRANSITION {verdict}: test coverage {test_coverage:.2f}% over the functional faults against "
                       f"{args.min_test_coverage}%")
    (output / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"transition: report in {output / 'report.txt'}, undetected faults in {output / 'faults.txt'}, "
          f"{len(patterns):,} patterns in {output / 'patterns.txt'}, {timings[-1][1]:.0f} s")
    return model, classes, test_coverage


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--top")
    parser.add_argument("--chains", default="build/flow/chains",
                        help="folder of chain_NN.txt, or a JSON chain description")
    parser.add_argument("--liberty", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--capture-sdc", default="constraints/capture.sdc")
    parser.add_argument("--shift-sdc", default="constraints/shift.sdc")
    parser.add_argument("--clocks-sdc", default="constraints/clocks.sdc")
    parser.add_argument("--shift-enable", default="scan_en")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in shift and capture")
    parser.add_argument("--pulse", action="append", default=[], help="clock pulsed in capture and shift")
    parser.add_argument("--engine", default="build/faultsim/engine")
    parser.add_argument("--output", default="build/faultsim")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--random", type=int, default=16384, help="pseudo-random capture patterns")
    parser.add_argument("--backtracks", type=int, default=1000)
    parser.add_argument("--directed-limit", type=int)
    parser.add_argument("--no-directed", action="store_true")
    parser.add_argument("--sat-conflicts", type=int, default=0,
                        help="transition targets that PODEM gives up on go to the SAT solver with this conflict limit")
    parser.add_argument("--sat-only", action="store_true", help="transition targets go to the SAT solver alone")
    parser.add_argument("--seed", type=int, default=1)
    return parser


def parse(argv=None):
    parser = arguments(__doc__.splitlines()[0])
    parser.add_argument("--min-test-coverage", type=float,
                        help="lowest test coverage (UT, UU, UB and UR faults out of the denominator), in percent; "
                        "for transition faults over the functional faults")
    parser.add_argument("--transition", action="store_true", help="grade transition faults, launch on capture")
    parser.add_argument("--procedures", default="constraints/test_procedures.tsv")
    parser.add_argument("--procedure", action="append", help="procedure of the table, in the order graded")
    parser.add_argument("--toggle-cap", type=int, default=0, help="most scan cells that may change at the launch")
    parser.add_argument("--regrade", help="folder of a transition grading whose patterns.txt is graded again")
    parser.add_argument("--random-run", type=int, default=4,
                        help="mean run of equal scan-in bits in random loads, a power of two from 2 (no runs)")
    parser.add_argument("--random-share", type=int, default=1,
                        help="each block of 32 cells along a chain is random in one load out of this many "
                             "and holds state 1 otherwise, a power of two")
    args = parser.parse_args(argv)
    if args.random_share < 1 or args.random_share & (args.random_share - 1):
        parser.error("--random-share must be a power of two")
    if args.random_run < 2 or args.random_run & (args.random_run - 1):
        parser.error("--random-run must be a power of two from 2")
    if args.transition:
        args.procedure = args.procedure or ["loc_core", "loc_axi"]
        if args.toggle_cap <= 0:
            parser.error("--transition needs a --toggle-cap above 0")
    return args


def main():
    args = parse()
    if args.transition and args.regrade:
        try:
            _, classes, problems = regrade_transition(args)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"TRANSITION REGRADE FAIL: {error}")
            sys.exit(2)
        detected = sum(1 for code in classes.values() if code == "DP")
        for problem in problems[:20]:
            print(f"TRANSITION REGRADE FAIL: {problem}")
        verdict = "FAIL" if problems else "PASS"
        print(f"TRANSITION REGRADE {verdict}: {args.regrade}/patterns.txt detects {detected:,} faults, "
              f"{len(problems)} differences from the grading")
        sys.exit(1 if problems else 0)
    name = "TRANSITION" if args.transition else "STUCK-AT"
    try:
        _, _, test_coverage = (run_transition if args.transition else run)(args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"{name} FAIL: {error}")
        sys.exit(2)
    if args.min_test_coverage is not None and test_coverage < args.min_test_coverage:
        sys.exit(1)


if __name__ == "__main__":
    main()
