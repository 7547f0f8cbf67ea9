#!/usr/bin/env python3
"""Transition faults that a serial sample of the STIL file detects, and the flop that the planted-delay run slows.

The sample's captures (sampled.txt of scripts/patterns/serial.py) are taken
from the transition grading's pattern file and graded alone by the fault
simulator on the grading's frames. Of the flops whose output is detected
slow to rise and slow to fall by the sample, both within clk_core, the
first LVT one by name is chosen: its delay to the output, raised past the
period, must fail the at-speed sample in a delay-annotated run.
"""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "faultsim"))

import faultsim  # noqa: E402

OTHER_WAY = re.compile(r"(\d+) faults undetected by the file that the grading detected, (\d+) the other way")


def sample_file(graded, sampled, output):
    """The grading's pattern file cut to the sampled records, in a folder laid out as the grading's."""
    wanted = {}
    for line in pathlib.Path(sampled).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{sampled}: cannot read '{line}'")
        wanted[fields[0]] = fields[1]
    if not wanted:
        raise ValueError(f"{sampled}: no captures")
    lines = (graded / "patterns.txt").read_text().splitlines()
    kept, found, keep = [], {}, True
    procedures = set()
    for line in lines:
        if line.startswith("procedure "):
            procedures.add(line.split()[1])
        if line.startswith("record "):
            _, name, procedure = line.split()
            keep = name in wanted
            if keep:
                if wanted[name] != procedure:
                    raise ValueError(f"{name}: procedure {procedure} in the grading, {wanted[name]} in the sample")
                found[name] = procedure
        elif line == "end":
            keep = True
        if keep:
            kept.append(line)
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise ValueError(f"{missing[0]} of the sample is not in {graded / 'patterns.txt'}")
    folder = output / "sample"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "patterns.txt").write_text("\n".join(kept) + "\n")
    for item in ["faults.txt"] + [f"{procedure}/engine_patterns.txt" for procedure in sorted(procedures)]:
        target = folder / item
        target.parent.mkdir(exist_ok=True)
        if target.is_symlink() or target.exists():
            target.unlink()
        target.symlink_to((graded / item).resolve())
    return folder, found


def main():
    parser = faultsim.arguments(__doc__.splitlines()[0])
    parser.add_argument("--procedures", default="constraints/test_procedures.tsv")
    parser.add_argument("--toggle-cap", type=int, default=0, help="launch-toggle cap of the transition grading")
    parser.add_argument("--transition", required=True, help="output folder of the transition grading")
    parser.add_argument("--sampled", required=True, help="sampled.txt of the serial sample")
    parser.add_argument("--description", required=True, help="chain description, for each cell's clock")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--vt", default="_ASAP7_75t_L", help="ending of the masters that may be chosen")
    parser.add_argument("--choice", required=True, help="file that gets the chosen instance")
    args = parser.parse_args()
    try:
        return choose(args)
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print(f"SAMPLE FAIL: {error}")
        return 1


def choose(args):
    output = pathlib.Path(args.output)
    graded = pathlib.Path(args.transition)
    folder, found = sample_file(graded, args.sampled, output)
    again = argparse.Namespace(**vars(args))
    again.regrade = str(folder)
    again.output = str(output / "graded")
    model, classes, problems = faultsim.regrade_transition(again)
    # The sample detects fewer faults than the whole set; it may not detect one that the set leaves
    counted = [OTHER_WAY.search(problem) for problem in problems]
    problems = [problem for problem, match in zip(problems, counted) if not match]
    problems += [f"{match.group(2)} faults detected by the sample that the whole set leaves undetected"
                 for match in counted if match and match.group(2) != "0"]
    if problems:
        for problem in problems[:10]:
            print(f"SAMPLE: {problem}")
        raise ValueError(f"the sample's patterns do not grade as in {graded}")

    detected = set()
    for key, code in classes.items():
        if code == "DP":
            detected.update(fault.label() for fault in model.transition_classes[key])
    clocks, masters = {}, {}
    for chain in json.loads(pathlib.Path(args.description).read_text())["chains"]:
        for cell in chain["cells"]:
            clocks[cell["instance"]] = cell["clock"]
    for key in model.transition_classes:
        for fault in model.transition_classes[key]:
            masters[fault.instance.name] = fault.instance.master
    candidates = sorted(name for name, clock in clocks.items()
                        if clock == args.clock and masters.get(name, "").endswith(args.vt)
                        and f"{name}/QN str" in detected and f"{name}/QN stf" in detected)
    print(f"sample: {len(found)} captures ({', '.join(sorted(set(found.values())))}) detect {len(detected):,} "
          f"transition faults; {len(candidates)} {args.clock} flops with masters ending {args.vt} are detected "
          "slow to rise and slow to fall at QN")
    if not candidates:
        raise ValueError("no flop to plant the slow cell on")
    pathlib.Path(args.choice).write_text(candidates[0] + "\n")
    print(f"SAMPLE PASS: {candidates[0]} ({masters[candidates[0]]}) chosen, written to {args.choice}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
