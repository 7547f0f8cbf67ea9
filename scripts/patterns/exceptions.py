#!/usr/bin/env python3
"""Timing exceptions of capture mode against the capture procedures, at each speed grade.

Reads the constraints as the timer wrote them back (write_sdc after read_sdc of
capture mode, one file per grade), lists every exception with its verdict and
fails when a register that a procedure captures at speed ends a path that
capture mode does not time at that procedure's spacing.
"""

import argparse
import json
import pathlib
import sys
import tkinter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import procedures as procedure_table  # noqa: E402

EXCEPTIONS = ("set_multicycle_path", "set_false_path", "set_max_delay", "set_min_delay", "set_disable_timing",
              "set_clock_groups", "set_case_analysis")
FLAGS = ("-setup", "-hold", "-rise", "-fall", "-start", "-end", "-ignore_clock_latency", "-reset_path",
         "-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths")
LISTS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-group", "-name")


# Written constraints

def read_written(path):
    """Clocks with their periods and every exception statement, read by a Tcl interpreter."""
    interpreter = tkinter.Tcl()
    recorded = []
    clocks = {}

    def objects(kind):
        def command(*words):
            names = [word for word in words if not word.startswith("-")]
            return " ".join(f"{kind}:{name}" for item in names for name in interpreter.splitlist(item))
        return command

    def create_clock(*words):
        words = list(words)
        name = words[words.index("-name") + 1]
        clocks[name] = float(words[words.index("-period") + 1])

    def exception(command):
        def record(*words):
            recorded.append((command, list(words)))
        return record

    for kind in ("ports", "pins", "cells", "clocks", "nets", "lib_cells", "lib_pins"):
        interpreter.createcommand(f"get_{kind}", objects(kind))
    interpreter.createcommand("create_clock", create_clock)
    for command in EXCEPTIONS:
        interpreter.createcommand(command, exception(command))
    interpreter.eval("proc unknown {args} {}")
    interpreter.eval("proc list {args} {return [join $args { }]}")
    interpreter.eval(f"source {{{path}}}")
    if not clocks:
        raise ValueError(f"{path}: no create_clock, so not a constraint file the timer wrote")
    return clocks, [parse_statement(interpreter, command, words) for command, words in recorded]


def parse_statement(interpreter, command, words):
    statement = {"command": command, "flags": set(), "lists": {}, "value": None, "objects": [],
                 "text": command + " " + " ".join(words)}
    index = 0
    while index < len(words):
        word = words[index]
        if word in FLAGS:
            statement["flags"].add(word)
            index += 1
        elif word == "-group":
            statement["lists"].setdefault("group", []).append(words[index + 1])
            index += 2
        elif word in LISTS:
            items = interpreter.splitlist(words[index + 1])
            statement["lists"].setdefault(word.lstrip("-").split("_")[-1], []).extend(items)
            index += 2
        elif word.startswith("-"):
            raise ValueError(f"{command}: option {word} is not read")
        elif ":" in word.split(" ")[0]:
            statement["objects"].extend(interpreter.splitlist(word))
            index += 1
        elif statement["value"] is None:
            statement["value"] = word
            index += 1
        else:
            raise ValueError(f"{command}: unexpected word {word}")
    return statement


# Judgement

class Design:
    """What the capture procedures do to each port, clock and scan cell."""

    def __init__(self, table, chains, held, grade_period):
        self.table = table
        self.period = grade_period
        self.held = held
        self.pulsed = table.pulsed_clocks()
        description = json.loads(pathlib.Path(chains).read_text())
        self.cell_clock = {cell["instance"]: cell["clock"] for chain in description["chains"]
                           for cell in chain["cells"]}
        self.spacing = table.spacings(grade_period)

    def timed(self, launch, capture, clocks):
        """Capture mode's setup requirement between two clocks with aligned rising edges, in ps."""
        launch_period, capture_period = clocks[launch], clocks[capture]
        best = None
        for first in range(1, 64):
            for second in range(1, 64):
                gap = second * capture_period - first * launch_period
                if gap > 1e-6 and (best is None or gap < best):
                    best = gap
        return best

    def start(self, item):
        kind, _, name = item.partition(":")
        if kind == "ports" and name in self.pulsed:
            return ("clock", name)
        if kind == "ports":
            return ("static", ("inputs", name, "held from before the launch to after the capture"))
        if kind == "clocks":
            if name in self.pulsed:
                return ("clock", name)
            return ("static", ("clocks", name, "still in every procedure"))
        if kind in ("pins", "cells"):
            instance = name.rsplit("/", 1)[0] if kind == "pins" else name
            if instance in self.cell_clock:
                return ("clock", self.cell_clock[instance])
        return ("unknown", name)

    def end(self, item):
        kind, _, name = item.partition(":")
        if kind == "ports":
            return ("unobserved", ("outputs", name, "not strobed at speed"))
        if kind == "clocks":
            if name in self.pulsed:
                return ("clock", name)
            return ("unobserved", ("clocks", name, "still in every procedure"))
        if kind in ("pins", "cells"):
            instance = name.rsplit("/", 1)[0] if kind == "pins" else name
            if instance in self.cell_clock:
                return ("clock", self.cell_clock[instance])
        return ("unknown", name)


def reasons(items):
    """One sentence per kind of object: 'inputs a, b held from ...'."""
    grouped = {}
    for kind, name, reason in items:
        grouped.setdefault((kind, reason), []).append(name)
    return ". ".join(f"{kind[:-1] if len(names) == 1 else kind} {', '.join(sorted(names))} {reason}"
                     for (kind, reason), names in sorted(grouped.items()))


def judge(statement, design, clocks):
    """(verdict, reason) of one statement: PASS, or FAIL with what goes wrong."""
    command, flags, lists = statement["command"], statement["flags"], statement["lists"]

    if command == "set_case_analysis":
        value = statement["value"]
        ports = [item.partition(":")[2] for item in statement["objects"]]
        wrong = [port for port in ports if design.held.get(port) != value]
        if wrong:
            return "FAIL", f"{', '.join(wrong)} not held at {value} through launch and capture"
        return "PASS", f"{', '.join(ports)} held at {value} through launch and capture"

    if command == "set_clock_groups":
        groups = [[item.partition(":")[2] for item in group.split()] for group in lists.get("group", [])]
        pulsed = [group for group in groups if any(clock in design.pulsed for clock in group)]
        if len(pulsed) > 1:
            return "FAIL", "clocks that the procedures pulse together are in separate groups"
        return "PASS", "at most one group holds clocks that the procedures pulse"

    if command == "set_disable_timing":
        return "FAIL", "arcs taken out of timing can end at any register captured at speed"

    starts = [design.start(item) for item in lists.get("from", [])] or [("any", None)]
    ends = [design.end(item) for item in lists.get("to", [])] or [("any", None)]
    if all(kind == "static" for kind, _ in starts):
        return "PASS", reasons(item for _, item in starts)
    if all(kind == "unobserved" for kind, _ in ends):
        return "PASS", reasons(item for _, item in ends)
    unresolved = [name for kind, name in starts + ends if kind == "unknown"]
    if lists.get("through") and "any" in [kind for kind, _ in starts + ends]:
        unresolved += lists["through"]
    launch_clocks = sorted({name for kind, name in starts if kind == "clock"} or design.pulsed) \
        if all(kind in ("clock", "static") for kind, _ in starts) else sorted(design.pulsed)
    capture_clocks = sorted({name for kind, name in ends if kind == "clock"} or design.pulsed) \
        if all(kind in ("clock", "unobserved") for kind, _ in ends) else sorted(design.pulsed)
    relations = [(launch, capture) for launch in launch_clocks for capture in capture_clocks
                 if (launch, capture) in design.spacing]
    if not relations:
        return "PASS", "no procedure launches and captures between these clocks"
    tightest = min(design.spacing[relation][0] for relation in relations)
    where = min(relations, key=lambda relation: (design.spacing[relation][0], relation[0] != relation[1]))
    procedure = design.spacing[where][1]
    spacing_text = f"{procedure} captures {where[0]} to {where[1]} at {tightest:.1f} ps"
    if unresolved and command != "set_max_delay":
        return "FAIL", f"cannot resolve {unresolved[0]} to registers, and {spacing_text}"

    if command == "set_false_path":
        side = "hold" if flags == {"-hold"} else "setup"
        return "FAIL", f"capture mode does not time the {side} check, and {spacing_text}"
    if command == "set_multicycle_path":
        multiplier = float(statement["value"])
        if "-hold" in flags and "-setup" not in flags:
            return "FAIL", f"hold check moved by {multiplier:g} core cycles, and {spacing_text}"
        longest = max(design.timed(launch, capture, clocks) for launch, capture in relations)
        requirement = longest + (multiplier - 1) * max(clocks[capture] for _, capture in relations)
        if requirement > tightest + 1e-6:
            return "FAIL", f"timed at {requirement:.1f} ps, and {spacing_text}"
        return "PASS", f"timed at {requirement:.1f} ps, within {tightest:.1f} ps"
    if command == "set_max_delay":
        bound = float(statement["value"])
        if bound > tightest + 1e-6 or unresolved:
            reason = f"cannot resolve {unresolved[0]}" if unresolved else f"bound of {bound:.1f} ps"
            return "FAIL", f"{reason}, and {spacing_text}"
        return "PASS", f"bound of {bound:.1f} ps within {tightest:.1f} ps"
    if command == "set_min_delay":
        return "FAIL", f"capture mode replaces the hold check, and {spacing_text}"
    return "FAIL", f"{command} is not judged"


def check_grade(grade, path, table, args):
    clocks, statements = read_written(path)
    core_period = clocks.get("clk_core")
    if core_period is None:
        raise ValueError(f"{path}: no clk_core")
    if args.grade_period and abs(args.grade_period[grade] - core_period) > 0.01:
        raise ValueError(f"{path}: clk_core at {core_period} ps, the grade table gives {args.grade_period[grade]}")
    design = Design(table, args.chains, args.held, core_period)

    failures = 0
    print(f"Grade {grade}: clk_core {core_period:g} ps, {len(statements)} exceptions and case settings in {path}")
    for launch, capture in sorted(design.spacing):
        spacing, procedure = design.spacing[(launch, capture)]
        timed = design.timed(launch, capture, clocks)
        verdict = "PASS" if spacing >= timed - 1e-6 else "FAIL"
        failures += verdict == "FAIL"
        print(f"  {verdict} relation {launch} to {capture}: captured at {spacing:.1f} ps by {procedure}, "
              f"capture mode times {timed:.1f} ps")
    for statement in statements:
        verdict, reason = judge(statement, design, clocks)
        failures += verdict == "FAIL"
        print(f"  {verdict} {statement['text']}")
        print(f"       {reason}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--procedures", required=True, help="procedure table, constraints/test_procedures.tsv")
    parser.add_argument("--chains", required=True, help="chain description, for the scan cells and their clocks")
    parser.add_argument("--grades", help="grade table, constraints/grades.sdc, to check each file's clk_core")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through launch and capture")
    parser.add_argument("written", nargs="+", help="GRADE=FILE, capture mode as the timer wrote it")
    args = parser.parse_args()
    args.held = dict(item.split("=") for item in args.hold)
    try:
        table = procedure_table.read(args.procedures)
        args.grade_period = procedure_table.grade_periods(args.grades) if args.grades else None
        failures = 0
        for entry in args.written:
            grade, _, path = entry.partition("=")
            failures += check_grade(grade, path, table, args)
    except (OSError, ValueError, KeyError, IndexError, tkinter.TclError) as error:
        print(f"EXCEPTIONS FAIL: {error}")
        sys.exit(2)
    grades = ", ".join(entry.partition("=")[0] for entry in args.written)
    if failures:
        print(f"EXCEPTIONS FAIL: {failures} exceptions or relations leave a register captured at speed untimed "
              f"at its spacing (grades {grades})")
        sys.exit(1)
    print(f"EXCEPTIONS PASS: every exception of capture mode is clear of the at-speed captures (grades {grades})")


if __name__ == "__main__":
    main()
