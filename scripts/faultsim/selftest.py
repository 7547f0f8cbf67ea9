#!/usr/bin/env python3
"""Fault simulator self-test on a small hand-written scan netlist."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import faultsim  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", default="tests/cases/faultsim")
    parser.add_argument("--engine", default="build/faultsim/engine")
    parser.add_argument("--liberty", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--output", default="build/faultsim/selftest")
    options = parser.parse_args()

    case = pathlib.Path(options.case)
    args = faultsim.parse([
        "--netlist", str(case / "selftest.v"), "--chains", str(case / "chains"),
        "--capture-sdc", str(case / "capture.sdc"), "--shift-sdc", str(case / "shift.sdc"),
        "--clocks-sdc", str(case / "clocks.sdc"), "--pulse", "clk", "--liberty", options.liberty,
        "--engine", options.engine, "--output", options.output, "--threads", "2", "--random", "256",
    ])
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

    checks = len(expected) + 1
    print(f"{checks - misses} passed, {misses} failed")
    if misses:
        sys.exit(1)
    print(f"FAULTSIM SELFTEST PASS: {len(expected)} faults in their expected classes, {len(found)} pin faults "
          "classified, a swapped chain refused")


if __name__ == "__main__":
    main()
