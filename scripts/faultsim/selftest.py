#!/usr/bin/env python3
"""Fault simulator self-test on a small hand-written scan netlist."""

import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import faultsim  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", default="tests/cases/faultsim")
    parser.add_argument("--transition-case", default="tests/cases/faultsim_transition")
    parser.add_argument("--procedures", default="constraints/test_procedures.tsv")
    parser.add_argument("--engine", default="build/faultsim/engine")
    parser.add_argument("--liberty", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--output", default="build/faultsim/selftest")
    options = parser.parse_args()

    case = pathlib.Path(options.case)
    arguments = [
        "--netlist", str(case / "selftest.v"), "--chains", str(case / "chains"),
        "--capture-sdc", str(case / "capture.sdc"), "--shift-sdc", str(case / "shift.sdc"),
        "--clocks-sdc", str(case / "clocks.sdc"), "--pulse", "clk", "--liberty", options.liberty,
        "--engine", options.engine, "--threads", "2", "--random", "256",
    ]
    args = faultsim.parse(arguments + ["--output", options.output])
    try:
        model, classes, _ = faultsim.run(args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAULTSIM SELFTEST FAIL: the run stopped: {error}")
        sys.exit(1)

    found = {}
    for key, members in model.classes.items():
        for fault in members:
            found[fault.label()] = classes[key][0]

    expected = []
    for number, line in enumerate((case / "expected.txt").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[2] not in faultsim.CLASSES:
            print(f"FAULTSIM SELFTEST FAIL: expected.txt:{number}: cannot read '{line}'")
            sys.exit(1)
        expected.append((f"{fields[0]} {fields[1]}", fields[2]))

    # Classes against the expected ones
    misses = 0
    for label, wanted in expected:
        got = found.get(label)
        if got != wanted:
            print(f"FAULTSIM SELFTEST FAIL: {label} ended in {got}, expected {wanted}")
            misses += 1

    # A chain description that the netlist contradicts must stop the run
    swapped = pathlib.Path(options.output) / "swapped_chains"
    swapped.mkdir(parents=True, exist_ok=True)
    rows = [line.split() for line in (case / "chains" / "chain_00.txt").read_text().splitlines()]
    flops = [row for row in rows if row[2:3] == ["flop"]]
    flops[0][1], flops[1][1] = flops[1][1], flops[0][1]
    (swapped / "chain_00.txt").write_text("\n".join(" ".join(row) for row in rows) + "\n")
    args.chains = str(swapped)
    args.output = str(pathlib.Path(options.output) / "swapped")
    try:
        faultsim.run(args)
        print("FAULTSIM SELFTEST FAIL: a chain description with two flops swapped was accepted")
        misses += 1
    except ValueError as error:
        if "chains do not match" not in str(error):
            print(f"FAULTSIM SELFTEST FAIL: swapped chain stopped the run for another reason: {error}")
            misses += 1

    # The kept patterns, applied again, must detect exactly the faults of the grading
    output = pathlib.Path(options.output)
    sources, observed, kept = faultsim.read_engine_patterns(output / "engine_patterns.txt")
    columns = {node: "".join(column) for node, column in zip(sources, zip(*(pattern["in"] for pattern in kept)))}
    faultsim.write_stimulus(output / "applied.txt", "patterns", columns, len(kept))
    args.chains = str(case / "chains")
    again = output / "again"
    again.mkdir(exist_ok=True)
    _, regraded = faultsim.run_engine(args, model, again, [
        "--shift-frames", str(output / "frames.txt"), "--apply", str(output / "applied.txt"),
        "--write-patterns", str(again / "engine_patterns.txt")])
    detected = {key for key, (code, _) in classes.items() if faultsim.CLASSES[code][0] == "detected"}
    detected_again = {key for key, (code, _) in regraded.items() if faultsim.CLASSES[code][0] == "detected"}
    responses = [pattern["out"] for pattern in faultsim.read_engine_patterns(again / "engine_patterns.txt")[2]]
    if detected_again != detected or responses != [pattern["out"] for pattern in kept]:
        print(f"FAULTSIM SELFTEST FAIL: the {len(kept)} kept patterns applied again detect {len(detected_again)} "
              f"faults, the grading {len(detected)}, or their responses differ")
        misses += 1

    # A frame file that leaves out a free source must stop the engine
    lines = (output / "frames.txt").read_text().splitlines()
    (output / "frames_short.txt").write_text("\n".join([lines[0]] + lines[2:]) + "\n")
    try:
        faultsim.run_engine(args, model, again, ["--shift-frames", str(output / "frames_short.txt")])
        print("FAULTSIM SELFTEST FAIL: a frame file without one of the free sources was accepted")
        misses += 1
    except RuntimeError:
        pass

    # A bar above the figure must fail the run with exit code 1
    bar = subprocess.run([sys.executable, str(pathlib.Path(__file__).resolve().parent / "faultsim.py")] + arguments
                         + ["--output", str(output / "bar"), "--min-test-coverage", "100.5"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if bar.returncode != 1 or "STUCK-AT FAIL: test coverage" not in bar.stdout:
        print(f"FAULTSIM SELFTEST FAIL: a test coverage bar of 100.5% gave exit code {bar.returncode}")
        misses += 1

    # With no pseudo-random patterns and no backtrack allowed, PODEM gives up on
    # u_bt_or/Y sa0, and the pattern made for u_bt_buf0/A sa0 must still detect it
    bare = faultsim.parse(arguments + ["--output", str(output / "bare"), "--random", "0", "--backtracks", "0"])
    try:
        bare_model, bare_classes, _ = faultsim.run(bare)
        bare_found = {fault.label(): bare_classes[key][0] for key, members in bare_model.classes.items()
                      for fault in members}
        if bare_found.get("u_bt_or/Y sa0") != "DD":
            print(f"FAULTSIM SELFTEST FAIL: an aborted fault that a later pattern detects ended in "
                  f"{bare_found.get('u_bt_or/Y sa0')}, expected DD")
            misses += 1
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAULTSIM SELFTEST FAIL: the run without pseudo-random patterns stopped: {error}")
        misses += 1

    checks = len(expected) + 5
    transition_checks, transition_misses, transition_expected = transition(options, output)
    checks += transition_checks
    misses += transition_misses
    print(f"{checks - misses} passed, {misses} failed")
    if misses:
        sys.exit(1)
    print(f"FAULTSIM SELFTEST PASS: {len(expected)} faults in their expected classes, {len(found)} pin faults "
          "classified, a swapped chain and a short frame file refused, the kept patterns graded again alike, "
          "a bar above the figure failed, an aborted fault credited to a later pattern; "
          f"{transition_expected} transition faults in their expected classes, groups and procedures, "
          "the same faults by directed patterns alone and by the SAT solver alone, the pattern file read back alike, a wrong expected class "
          "caught, a toggle cap kept, "
          "a transition bar above the figure failed")


def read_transition_expected(path):
    """Expected transition faults: label, class (ours or industry), group and detecting procedure (or -)."""
    expected = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        groups = [group.replace(" ", "_") for group in faultsim.GROUPS]
        if len(fields) != 5 or fields[1] not in ("str", "stf") or fields[3] not in groups \
                or (fields[2] not in faultsim.TRANSITION_CLASSES and fields[2] not in faultsim.INDUSTRY):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        expected.append((f"{fields[0]} {fields[1]}", fields[2], fields[3].replace("_", " "), fields[4]))
    return expected


def compare_transition(model, classes, expected):
    """Lines for every expected fault whose class, group or detecting procedure differs."""
    found = {}
    for key, members in model.transition_classes.items():
        for fault in members:
            procedure = model.transition_first.get(key, ("-",))[0]
            found[fault.label()] = (classes[key], fault.group, procedure)
    problems = []
    for label, wanted, group, procedure in expected:
        if label not in found:
            problems.append(f"{label} is not in the fault list")
            continue
        code, got_group, got_procedure = found[label]
        industry = faultsim.TRANSITION_CLASSES[code][1]
        if wanted not in (code, industry) or group != got_group or procedure != got_procedure:
            problems.append(f"{label} ended in {code} ({industry}), {got_group}, {got_procedure}; "
                            f"expected {wanted}, {group}, {procedure}")
    return problems


def transition(options, output):
    """Known-answer transition case with two clocks; returns the checks, the misses and the expected count."""
    case = pathlib.Path(options.transition_case)
    arguments = [
        "--transition", "--procedures", options.procedures, "--toggle-cap", "20",
        "--netlist", str(case / "transition.v"), "--chains", str(case / "chains"),
        "--capture-sdc", str(case / "capture.sdc"), "--shift-sdc", str(case / "shift.sdc"),
        "--clocks-sdc", str(case / "clocks.sdc"), "--pulse", "clk_core", "--pulse", "clk_axi",
        "--liberty", options.liberty, "--engine", options.engine, "--threads", "2", "--random", "256",
    ]
    folder = output / "transition"
    misses = 0
    try:
        expected = read_transition_expected(case / "expected.txt")
        model, classes, _ = faultsim.run_transition(faultsim.parse(arguments + ["--output", str(folder)]))
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAULTSIM SELFTEST FAIL: the transition run stopped: {error}")
        return 1, 1, 0
    for problem in compare_transition(model, classes, expected):
        print(f"FAULTSIM SELFTEST FAIL: {problem}")
        misses += 1

    # The comparison must catch one expected class changed
    wrong = list(expected)
    label, wanted, group, procedure = wrong[0]
    wrong[0] = (label, "UR" if wanted != "UR" else "DR", group, procedure)
    if not compare_transition(model, classes, wrong):
        print(f"FAULTSIM SELFTEST FAIL: {label} expected in {wrong[0][1]} was not reported as a miss")
        misses += 1

    # The kept patterns, read back from the pattern file, must detect exactly the faults of the grading
    try:
        regrade = faultsim.parse(arguments + ["--output", str(folder / "regrade"), "--regrade", str(folder)])
        _, _, problems = faultsim.regrade_transition(regrade)
        for problem in problems:
            print(f"FAULTSIM SELFTEST FAIL: transition patterns read back: {problem}")
            misses += 1
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAULTSIM SELFTEST FAIL: the transition patterns read back stopped the run: {error}")
        misses += 1

    # A cap of three toggles leaves no kept pattern above it, and drops some
    capped = faultsim.parse(arguments + ["--output", str(folder / "capped")])
    capped.toggle_cap = 3
    try:
        faultsim.run_transition(capped)
        toggles = [int(line.split()[1]) for line in (folder / "capped" / "patterns.txt").read_text().splitlines()
                   if line.startswith("toggles ")]
        report = (folder / "capped" / "report.txt").read_text()
        if not toggles or any(value > 3 for value in toggles) or "over the cap 0" not in report:
            print(f"FAULTSIM SELFTEST FAIL: with a cap of 3 the {len(toggles)} kept patterns have up to "
                  f"{max(toggles, default=0)} toggles")
            misses += 1
        dropped = sum(faultsim.read_transition_results(folder / "capped" / name / "engine.txt",
                                                       len(model.transition_classes))[0]["random_dropped"]
                      for name in ("loc_core", "loc_axi"))
        if not dropped:
            print("FAULTSIM SELFTEST FAIL: a cap of 3 dropped no pseudo-random pattern")
            misses += 1
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAULTSIM SELFTEST FAIL: the capped transition run stopped: {error}")
        misses += 1

    # Without pseudo-random patterns, directed ones on the frames must find the same faults,
    # u_rbuf's among them, which launch only with u_ce loaded so that u_gate is open
    try:
        bare = faultsim.parse(arguments + ["--output", str(folder / "bare"), "--random", "0"])
        bare_model, bare_classes, _ = faultsim.run_transition(bare)
        directed = [(label, "DD" if wanted == "DT" else wanted, group, procedure)
                    for label, wanted, group, procedure in expected]
        for problem in compare_transition(bare_model, bare_classes, directed):
            print(f"FAULTSIM SELFTEST FAIL: without pseudo-random patterns {problem}")
            misses += 1
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAULTSIM SELFTEST FAIL: the transition run without pseudo-random patterns stopped: {error}")
        misses += 1

    # The SAT solver in place of PODEM must settle every target alike, the untestable ones included
    try:
        solver = faultsim.parse(arguments + ["--output", str(folder / "solver"), "--random", "0", "--sat-only",
                                             "--sat-conflicts", "1000"])
        solver_model, solver_classes, _ = faultsim.run_transition(solver)
        directed = [(label, "DD" if wanted == "DT" else wanted, group, procedure)
                    for label, wanted, group, procedure in expected]
        for problem in compare_transition(solver_model, solver_classes, directed):
            print(f"FAULTSIM SELFTEST FAIL: by the SAT solver alone {problem}")
            misses += 1
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAULTSIM SELFTEST FAIL: the transition run by the SAT solver alone stopped: {error}")
        misses += 1

    # A bar above the figure must fail the run with exit code 1
    bar = subprocess.run([sys.executable, str(pathlib.Path(__file__).resolve().parent / "faultsim.py")] + arguments
                         + ["--output", str(folder / "bar"), "--min-test-coverage", "100.5"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if bar.returncode != 1 or "TRANSITION FAIL: test coverage" not in bar.stdout:
        print(f"FAULTSIM SELFTEST FAIL: a transition bar of 100.5% gave exit code {bar.returncode}")
        misses += 1
    return 3 * len(expected) + 5, misses, len(expected)


if __name__ == "__main__":
    main()
