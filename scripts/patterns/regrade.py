#!/usr/bin/env python3
"""Grade the patterns of a STIL file again and hold them to the grading that wrote them."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "faultsim"))

import faultsim  # noqa: E402
import stil  # noqa: E402


def split_calls(statements, model, procedures=("stuck_at",)):
    """Chain test loads, capture patterns and the last unload, from the pattern's calls."""
    scan_ins = [chain["scan_in"] for chain in model.chains]
    scan_outs = [chain["scan_out"] for chain in model.chains]
    calls = [item for item in statements if item[1] == "Call"]
    loads = []
    patterns = []
    index = 0
    while index < len(calls):
        label, _, name, parameters = calls[index]
        if name != "load_unload":
            raise ValueError(f"STIL: call of {name} where a load_unload was expected")
        entry = {"label": label, "load": [parameters[port] for port in scan_ins],
                 "shifted_out": [parameters[port] for port in scan_outs]}
        if index + 1 < len(calls) and calls[index + 1][2] in procedures:
            entry["procedure"] = calls[index + 1][2]
            entry["capture"] = calls[index + 1][3]
            patterns.append(entry)
            index += 2
        else:
            if patterns:
                if index != len(calls) - 1:
                    raise ValueError(f"STIL: load {label} without a capture between patterns")
            loads.append(entry)
            index += 1
    if len(loads) != 3 or not patterns:
        raise ValueError(f"STIL: expected two chain test loads, capture patterns and a last unload, "
                         f"found {len(loads)} loads without capture")
    return loads[:2], patterns, loads[2]


def tester_bits(text):
    return text.translate(str.maketrans("LH", "01"))


def check_structure(data, model, polarity):
    ports = set(model.inputs) | set(model.outputs)
    if set(data.signals) != ports:
        raise ValueError("STIL: the signals are not the netlist's ports")
    if len(data.chains) != len(model.chains):
        raise ValueError(f"STIL: {len(data.chains)} scan chains, the netlist has {len(model.chains)}")
    for number, (described, chain) in enumerate(zip(data.chains, model.chains)):
        if described["cells"] != faultsim.flops_of(chain) or described["scan_in"] != chain["scan_in"] \
                or described["scan_out"] != chain["scan_out"]:
            raise ValueError(f"STIL: chain {number} differs from the netlist's")
        if described["inversions"] != polarity[number]["pin"] or described["inverted"] != polarity[number]["chain"]:
            raise ValueError(f"STIL: the inversions of chain {number} differ from the netlist's")


def main():
    parser = faultsim.arguments(__doc__.splitlines()[0])
    parser.add_argument("--stil", required=True)
    parser.add_argument("--graded", required=True, help="output folder of the stuck-at grading")
    parser.add_argument("--transition", help="output folder of the transition grading")
    parser.add_argument("--procedures", default="constraints/test_procedures.tsv")
    parser.add_argument("--toggle-cap", type=int, default=0, help="launch-toggle cap of the transition grading")
    args = parser.parse_args()
    try:
        mismatches = regrade(args)
    except (OSError, ValueError, RuntimeError, KeyError) as error:
        print(f"REGRADE FAIL: {error}")
        sys.exit(2)
    if mismatches:
        sys.exit(1)


def regrade(args):
    data = stil.Stil(args.stil)
    names = [name for name in data.patterns if name.endswith("_stuck_at")]
    others = [name for name in data.patterns if name not in names]
    if len(names) != 1:
        raise ValueError(f"STIL: {len(names)} stuck-at Pattern blocks")
    if others and not args.transition:
        raise ValueError(f"STIL: {', '.join(others)} not graded again, since no --transition grading is given")
    problems = regrade_stuck_at(args, data, names[0])
    for name in others:
        problems += regrade_transition(args, data, name)
    return problems


def regrade_transition(args, data, name):
    """The transition set against its grading, record by record, then graded again.

    The records as the STIL file gives them (procedure, load, inputs, unload)
    are written into a pattern file beside the grading's header, and the fault
    simulator grades that file again on the grading's own frames. Launch
    toggles are not in the STIL file, so each record keeps the grading's.
    """
    graded_folder = pathlib.Path(args.transition)
    graded_lines = (graded_folder / "patterns.txt").read_text().splitlines()
    graded = stil.read_pattern_file(graded_folder / "patterns.txt")
    scan_ins = [chain["scan_in"] for chain in data.chains]
    scan_outs = [chain["scan_out"] for chain in data.chains]
    procedures = {fields[0] for fields in graded["procedures"]}
    calls = [item for item in data.statements(name) if item[1] == "Call"]
    records = graded["records"]
    problems = []
    if len(calls) != 2 * len(records) + 1:
        raise ValueError(f"STIL: {name} has {len(calls)} calls for {len(records)} graded patterns")
    inputs = graded["pattern_inputs"]
    header = []
    for line in graded_lines:
        if line.startswith("record "):
            break
        header.append(line)
    written = [f"# Read back by scripts/patterns/regrade.py from {args.stil}, pattern {name}"]
    written += [line for line in header if not line.startswith("#")]
    for number, record in enumerate(records):
        (label, _, load_name, load), (_, _, procedure, capture) = calls[2 * number], calls[2 * number + 1]
        unload = calls[2 * number + 2][3]
        if load_name != "load_unload" or procedure not in procedures or label != record["name"]:
            raise ValueError(f"STIL: {label} is not a load and a capture procedure in the grading's order")
        loads = [load[port] for port in scan_ins]
        applied = "".join(capture[port] for port in inputs)
        unloads = [tester_bits(unload[port]) for port in scan_outs]
        if procedure != record["procedure"]:
            problems.append(f"{label}: procedure {procedure}, the grading {record['procedure']}")
        if loads != record["load"]:
            problems.append(f"{label}: the load differs from the grading's")
        if applied != record["inputs"]:
            problems.append(f"{label}: the inputs differ from the grading's")
        if unloads != record["unload"]:
            problems.append(f"{label}: the unload differs from the grading's")
        written += [f"record {label} {procedure}", f"toggles {record['toggles']}"]
        written += [f"load {chain} {text}" for chain, text in enumerate(loads)]
        written.append(f"inputs {applied}")
        written += [f"unload {chain} {text}" for chain, text in enumerate(unloads)]
    written.append("end")
    differing = {problem.split(":")[0] for problem in problems}
    print(f"REGRADE: {name}: {len(records):,} patterns, {len(records) - len(differing):,} equal to the grading's "
          f"loads, inputs, procedures and unloads")

    # The read-back file in a folder laid out as the grading's, for the fault simulator
    folder = pathlib.Path(args.output) / "transition_read_back"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "patterns.txt").write_text("\n".join(written) + "\n")
    for item in ["faults.txt"] + [f"{procedure}/engine_patterns.txt" for procedure in sorted(procedures)]:
        target = folder / item
        target.parent.mkdir(exist_ok=True)
        if target.is_symlink() or target.exists():
            target.unlink()
        target.symlink_to((graded_folder / item).resolve())
    again = argparse.Namespace(**vars(args))
    again.regrade = str(folder)
    again.output = str(pathlib.Path(args.output) / "transition")
    _, classes, found = faultsim.regrade_transition(again)
    problems += found
    detected = sum(1 for code in classes.values() if code == "DP")
    for problem in problems[:20]:
        print(f"REGRADE: {problem}")
    verdict = "PASS" if not problems else "FAIL"
    print(f"REGRADE {verdict}: {args.stil} pattern {name} detects {detected:,} transition faults, "
          f"{len(problems)} differences from the grading in {graded_folder}")
    return len(problems)


def regrade_stuck_at(args, data, name):
    model, polarity, _ = faultsim.prepare(args)
    check_structure(data, model, polarity)
    chain_test, patterns, last = split_calls(data.statements(name), model)
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    problems = []

    # Chain test: its second load's shift cycles are the graded frames
    first, second = [entry["load"] for entry in chain_test]
    frames = faultsim.shift_frames(model, polarity, first, second)
    faultsim.write_stimulus(output / "frames.txt", "frames", frames, len(first[0]))
    shifted = faultsim.chain_test_unload(model, polarity, first, second)
    for number, text in enumerate(shifted):
        if tester_bits(chain_test[1]["shifted_out"][number]) != text:
            problems.append(f"chain test: scan_out of chain {number} is not the first load")

    # Capture patterns, in the engine's order of free sources
    sources = [node for node, kind in enumerate(model.node_kind)
               if kind == "s" and model.node_value[node][0] == faultsim.fault_model.FREE]
    observed = sorted(node for node, (capture, _) in model.observed.items() if capture)
    view = faultsim.ScanView(model, polarity, sources, observed)
    inputs = faultsim.pattern_inputs(model)
    rows = [view.engine(entry["load"], "".join(entry["capture"][port] for port in inputs)) for entry in patterns]
    columns = {node: "".join(column) for node, column in zip(sources, zip(*rows))}
    faultsim.write_stimulus(output / "applied.txt", "patterns", columns, len(rows))
    args.apply_name = args.stil
    stats, classes = faultsim.run_engine(args, model, output, [
        "--shift-frames", str(output / "frames.txt"), "--apply", str(output / "applied.txt"),
        "--write-patterns", str(output / "engine_patterns.txt"), "--no-directed"])

    # Good responses against the expected values of the file
    engine_sources, engine_observed, responses = faultsim.read_engine_patterns(output / "engine_patterns.txt")
    if engine_sources != sources or engine_observed != observed or len(responses) != len(patterns):
        raise ValueError("the engine's sources, observed nodes or patterns are not those given")
    outputs = model.outputs
    compared = differ = 0
    for number, (entry, response) in enumerate(zip(patterns, responses)):
        tester = view.tester(response["in"], response["out"])
        following = patterns[number + 1] if number + 1 < len(patterns) else last
        written = [tester_bits(text) for text in following["shifted_out"]]
        given = tester_bits("".join(entry["capture"][port] for port in outputs))
        if tester["load"] != entry["load"]:
            problems.append(f"{entry['label']}: the load does not survive the way back")
        if written != tester["unload"]:
            problems.append(f"{entry['label']}: the unload differs from the good machine's")
        if given != tester["outputs"]:
            problems.append(f"{entry['label']}: the outputs differ from the good machine's")
        for ours, theirs in zip(written + [given], tester["unload"] + [tester["outputs"]]):
            compared += len(ours) - ours.count("X")
            differ += sum(1 for a, b in zip(ours, theirs) if a != b)

    # Detected faults against the grading's
    graded = {}
    for line in (pathlib.Path(args.graded) / "faults.txt").read_text().splitlines():
        if line and not line.startswith("#"):
            code, _, pin, stuck, _ = line.split()
            graded[f"{pin} {stuck}"] = code
    representative = {model.classes[key][0].label(): key for key in model.fault_keys()}
    unknown = [label for label in graded if label not in representative]
    if unknown:
        raise ValueError(f"{len(unknown)} faults of the grading are not in this model, such as {unknown[0]}")
    detected = {key for key, (code, _) in classes.items() if faultsim.CLASSES[code][0] == "detected"}
    graded_detected = {key for label, key in representative.items() if label not in graded}
    missed = graded_detected - detected
    extra = detected - graded_detected
    if missed:
        problems.append(f"{len(missed):,} faults that the grading detected are not detected, such as "
                        f"{model.classes[sorted(missed)[0]][0].label()}")
    if extra:
        problems.append(f"{len(extra):,} faults are detected that the grading did not detect, such as "
                        f"{model.classes[sorted(extra)[0]][0].label()}")

    # The file's figure: its detections with the grading's classes for the rest
    merged = {}
    for key, entry in classes.items():
        label = model.classes[key][0].label()
        merged[key] = entry if key in detected else (graded.get(label, "NT"), -1)
    lines, summary, test_coverage = faultsim.report(args, model, merged, stats)
    (output / "report.txt").write_text("\n".join(lines) + "\n")
    faultsim.write_faults(output / "faults.txt", model, classes)
    for problem in problems[:20]:
        print(f"REGRADE: {problem}")
    verdict = "PASS" if not problems else "FAIL"
    print(f"REGRADE {verdict}: {args.stil} detects {len(detected):,} faults, the grading {len(graded_detected):,} "
          f"({len(missed):,} missed, {len(extra):,} extra), test coverage {test_coverage:.2f}%, "
          f"{len(patterns):,} capture patterns, {compared:,} expected bits compared with the good machine's, "
          f"{differ:,} differ")
    return len(problems)


if __name__ == "__main__":
    main()
