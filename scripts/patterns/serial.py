#!/usr/bin/env python3
"""Vectors for the serial simulation of a STIL file's patterns on the netlist, and the check of a planted error."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import stil  # noqa: E402

MISMATCH = re.compile(r"PATTERN MISMATCH (\S+) (\S+) vector (\d+): expected ([01]), read ([01xz])")
RESULT = re.compile(r"PATTERN (PASS|FAIL): .* (\d+) mismatches")


def units(data, pattern, procedures):
    """A pattern's calls grouped: the setup macro, then loads, each with the capture that follows it."""
    statements = data.statements(pattern)
    if not statements or statements[0][1] != "Macro":
        raise ValueError(f"STIL: {pattern} does not start with a macro call")
    calls = statements[1:]
    result = []
    index = 0
    while index < len(calls):
        label, kind, name, parameters = calls[index]
        if kind != "Call" or name != "load_unload":
            raise ValueError(f"STIL: {kind} {name} where a load_unload call was expected")
        unit = {"label": label, "load": parameters, "capture": None, "procedure": None}
        if index + 1 < len(calls) and calls[index + 1][2] in procedures:
            unit["procedure"] = calls[index + 1][2]
            unit["capture"] = calls[index + 1][3]
            index += 1
        result.append(unit)
        index += 1
    return statements[0], result


def pick(file_units, leading, directed_bound, others, only=None):
    """Positions of every directed pattern of each procedure up to the bound, and the first others of each."""
    picked, counts = [], {}
    for position in range(leading, len(file_units) - 1):
        unit = file_units[position]
        count = counts.setdefault(unit["procedure"], {"directed": 0, "others": 0})
        if only is not None:
            if unit["label"] in only:
                picked.append(position)
                count["directed" if "directed_" in unit["label"] else "others"] += 1
        elif "directed_" in unit["label"]:
            if directed_bound is None or count["directed"] < directed_bound:
                picked.append(position)
                count["directed"] += 1
        elif count["others"] < others:
            picked.append(position)
            count["others"] += 1
    return picked, counts


def sample(data, pattern, procedures, others, directed_bound=None, chain_test=True, only=None):
    """Chosen patterns of one Pattern block, with the chain test and each unload paired again."""
    setup, file_units = units(data, pattern, procedures)
    scan_outs = data.scan_out
    leading = 0
    while leading < len(file_units) and file_units[leading]["capture"] is None:
        leading += 1
    if (chain_test and leading == 0) or leading == len(file_units) or file_units[-1]["capture"] is not None \
            or any(unit["capture"] is None for unit in file_units[leading:-1]):
        raise ValueError(f"STIL: expected {'the chain test, ' if chain_test else ''}the capture patterns and a "
                         f"last unload in {pattern}, in that order")
    chosen, counts = pick(file_units, leading, directed_bound, others, only)
    picked = (list(range(leading)) if only is None else []) + chosen

    sequence = []
    previous = None
    for position in picked + [len(file_units) - 1]:
        unit = file_units[position]
        # the unload of the previous pick travels with the load that follows it
        # in the file; before the first pick nothing was captured, unless it
        # is the first in the file, whose unload is not compared
        source = unit if previous is None else file_units[previous + 1]
        parameters = {signal: text for signal, text in unit["load"].items() if signal not in scan_outs}
        parameters.update({signal: text if previous is not None or position == 0 else "X" * len(text)
                           for signal, text in source["load"].items() if signal in scan_outs})
        sequence.append({"label": unit["label"], "kind": "Call", "name": "load_unload", "parameters": parameters})
        if unit["capture"] is not None:
            sequence.append({"label": unit["label"], "kind": "Call", "name": unit["procedure"],
                             "parameters": unit["capture"]})
        previous = position
    setup_call = {"label": "test_setup", "kind": setup[1], "name": setup[2], "parameters": setup[3]}
    return [setup_call] + sequence, counts


def corrupt(sequence, scan_outs, procedures):
    """Flip the first compared scan_out bit of the first directed pattern's unload.

    The pattern is a transition one when the sample holds any. Returns the
    call in which the bit is strobed, its signal, the vector within the call
    (the load_unload's first vector comes before the shift) and the value now
    expected.
    """
    at_speed = [name for name in procedures if name != "stuck_at"]
    wanted = at_speed if any(call["name"] in at_speed for call in sequence) else ["stuck_at"]
    for index, call in enumerate(sequence):
        if call["name"] in wanted and "directed_" in call["label"]:
            unload = next(item for item in sequence[index + 1:] if item["name"] == "load_unload")
            for signal in scan_outs:
                text = unload["parameters"][signal]
                for bit, character in enumerate(text):
                    if character in "LH":
                        flipped = "H" if character == "L" else "L"
                        unload["parameters"][signal] = text[:bit] + flipped + text[bit + 1:]
                        return unload["label"], signal, bit + 1, "01"["LH".index(flipped)]
    raise ValueError("no directed pattern with a compared scan_out bit to corrupt")


def table_timing(data, name, inputs, outputs, clocks):
    """Drive time, strobe time and clock edges of one table, in ps; anything else is refused."""
    table = data.tables[name]
    drive, strobe, edges = set(), set(), []
    for signal in inputs:
        for character, events in table["waves"].get(signal, {}).items():
            if signal in clocks:
                continue
            if len(events) != 1 or events[0][1] not in "DU" or character != "01"[events[0][1] == "U"]:
                raise ValueError(f"STIL: waveform {character} of {signal} in {name} is not a plain drive")
            drive.add(events[0][0])
    for signal in outputs:
        for character, events in table["waves"].get(signal, {}).items():
            if events[0] != (0.0, "X") or len(events) > 2:
                raise ValueError(f"STIL: waveform {character} of {signal} in {name} is not a strobe")
            if len(events) == 2 and events[1][1] != "X":
                strobe.add(events[1][0])
    for clock in clocks:
        waves = table["waves"].get(clock, {})
        pulse = [event for event in waves.get("P", []) if event != (0.0, "D")]
        if waves.get("0") != [(0.0, "D")] or len(pulse) != 2 or pulse[0][1] != "U" or pulse[1][1] != "D":
            raise ValueError(f"STIL: clock {clock} in {name} is not 0 or one positive pulse")
        edges.append((round(pulse[0][0] * 1000), round(pulse[1][0] * 1000)))
    if len(drive) != 1 or len(strobe) > 1:
        raise ValueError(f"STIL: table {name} drives or strobes at more than one time")
    return {"period": round(table["period"] * 1000), "drive": round(drive.pop() * 1000),
            "strobe": round(strobe.pop() * 1000) if strobe else -1, "edges": edges}


def write(args):
    data = stil.Stil(args.stil)
    timing = f"grade_{args.grade}"
    if timing not in data.timings:
        raise ValueError(f"STIL: no Timing block {timing} (there are {sorted(data.timings)})")
    data.tables = data.timings[timing]
    inputs = [name for name, direction in data.signals.items() if direction == "In"]
    outputs = [name for name, direction in data.signals.items() if direction == "Out"]
    clocks = [name for name in inputs if any(
        "P" in table["waves"].get(name, {}) for table in data.tables.values())]
    driven = [name for name in inputs if name not in clocks]
    scan_ins = [name for name in driven if name in data.scan_in]
    scan_outs = [name for name in outputs if name in data.scan_out]
    procedures = [name for name in data.procedures if name != "load_unload"]

    only = set(args.only.split(",")) if args.only else None
    calls, picked = [], []
    for pattern in data.patterns:
        stuck_at = pattern.endswith("_stuck_at")
        if (not stuck_at and args.transition_directed is None and only is None) or (stuck_at and only is not None):
            continue
        part, counts = sample(data, pattern, procedures, args.others if stuck_at else args.transition_others,
                              args.directed if stuck_at else args.transition_directed, chain_test=stuck_at and only is None,
                              only=only)
        if only is not None:
            found = {call["label"] for call in part if call["name"] in procedures}
            if found != only:
                raise ValueError(f"STIL: no pattern {sorted(only - found)[0]} in {pattern}")
        calls += part
        for procedure, count in sorted(counts.items()):
            picked.append((procedure, count["directed"], count["others"]))
    planted = corrupt(calls, scan_outs, procedures) if args.corrupt else None
    directed = sum(count for _, count, _ in picked)
    others = sum(count for _, _, count in picked)

    tables = sorted(data.tables)
    timing = [table_timing(data, name, driven, outputs, clocks) for name in tables]
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    # Vectors: a shift vector changes only scan_in and compares only scan_out
    state = {}
    runs, full_in, full_out, shift_in, shift_out = [], [], [], [], []
    previous = None
    scan = set(scan_ins) | set(scan_outs)
    other_outputs = [name for name in outputs if name not in scan]
    quiet = False
    duration = 0
    for call in calls:
        dump = int(only is not None and call["name"] in procedures and call["name"] != "stuck_at")
        for vector, (table, values) in enumerate(data.vectors(call["kind"], call["name"], call["parameters"])):
            changed = any(state.get(name) != value for name, value in values.items() if name not in scan)
            state.update(values)
            if any(name in values for name in other_outputs):
                quiet = all(state[name] == "X" for name in other_outputs)
            if previous == (table, call["label"]) and not changed and quiet:
                if any(state[name] not in "01" for name in scan_ins):
                    raise ValueError(f"STIL: scan_in not 0 or 1 in {call['label']}")
                shift_in.append("".join(state[name] for name in reversed(scan_ins)))
                shift_out.append("".join(state[name] for name in reversed(scan_outs)))
                kind, index = 1, len(shift_in) - 1
            else:
                unset = [name for name in inputs + outputs if name not in state]
                if unset:
                    raise ValueError(f"STIL: {unset[0]} has no value in {call['label']}")
                bad = [name for name in inputs if state[name] not in ("01P" if name in clocks else "01")]
                if bad:
                    raise ValueError(f"STIL: {bad[0]} is {state[bad[0]]} in {call['label']}, "
                                     "not a value the bench drives")
                full_in.append("".join("1" if state[name] in "1P" else "0" for name in reversed(inputs)))
                full_out.append("".join(state[name] for name in reversed(outputs)))
                kind, index = 0, len(full_in) - 1
            if runs and runs[-1][0] == kind and runs[-1][1] == tables.index(table) \
                    and runs[-1][2] + runs[-1][3] == index and runs[-1][4] == call["label"] and runs[-1][6] == dump:
                runs[-1][3] += 1
            else:
                runs.append([kind, tables.index(table), index, 1, call["label"], vector, dump])
            previous = (table, call["label"])
            duration += timing[tables.index(table)]["period"]

    def memory(name, rows):
        text = "\n".join(row.translate(str.maketrans("LHX", "01x")) for row in rows)
        (output / name).write_text(text + "\n")

    memory("full_in.mem", full_in)
    memory("full_out.mem", full_out)
    memory("shift_in.mem", shift_in or ["0" * len(scan_ins)])
    memory("shift_out.mem", shift_out or ["x" * len(scan_outs)])
    (output / "runs.mem").write_text("".join(f"{kind:x} {table:x} {index:x} {count:x} {vector:x} {dump:x}\n"
                                             for kind, table, index, count, _, vector, dump in runs))

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    def names(values):
        return "'{" + ", ".join(f'"{value}"' for value in values) + "}"

    lines = [f"// Generated by scripts/patterns/serial.py from {args.stil}; not for the repository"]
    lines += [
        f'localparam string DATA = "{output}";',
        f"localparam int INPUTS = {len(inputs)};",
        f"localparam int OUTPUTS = {len(outputs)};",
        f"localparam int SCAN_INS = {len(scan_ins)};",
        f"localparam int SCAN_OUTS = {len(scan_outs)};",
        f"localparam int CLOCKS = {len(clocks)};",
        f"localparam int TABLES = {len(tables)};",
        f"localparam int FULL = {len(full_in)};",
        f"localparam int SHIFTS = {max(1, len(shift_in))};",
        f"localparam int RUNS = {len(runs)};",
        f"localparam int PATTERNS = {directed + others};",
        f"localparam int DIRECTED = {directed};",
        f"localparam longint DURATION = {duration};",
        f"localparam int PERIOD [TABLES] = {array(item['period'] for item in timing)};",
        f"localparam int DRIVE [TABLES] = {array(item['drive'] for item in timing)};",
        f"localparam int STROBE [TABLES] = {array(item['strobe'] for item in timing)};",
        f"localparam int RISE [TABLES][CLOCKS] = '{{{', '.join(array(rise for rise, _ in item['edges']) for item in timing)}}};",
        f"localparam int FALL [TABLES][CLOCKS] = '{{{', '.join(array(fall for _, fall in item['edges']) for item in timing)}}};",
        f"localparam string TABLE_NAME [TABLES] = {names(tables)};",
        f"localparam string OUTPUT_NAME [OUTPUTS] = {names(outputs)};",
        f"localparam string SCAN_OUT_NAME [SCAN_OUTS] = {names(scan_outs)};",
        f"localparam string RUN_LABEL [RUNS] = {names(run[4] for run in runs)};",
        "",
        "// Input bit i is the i-th input of the Signals block, clocks included",
        "task automatic drive_inputs(input logic [INPUTS-1:0] value);",
    ]
    lines += [f"  {name} = value[{bit}];" for bit, name in enumerate(inputs) if name not in clocks]
    lines += ["endtask", "", "task automatic drive_scan(input logic [SCAN_INS-1:0] value);"]
    lines += [f"  {name} = value[{bit}];" for bit, name in enumerate(scan_ins)]
    lines += ["endtask", "", "function automatic logic [OUTPUTS-1:0] read_outputs();"]
    lines += [f"  read_outputs[{bit}] = {name};" for bit, name in enumerate(outputs)]
    lines += ["endfunction", "", "function automatic logic [SCAN_OUTS-1:0] read_scan();"]
    lines += [f"  read_scan[{bit}] = {name};" for bit, name in enumerate(scan_outs)]
    lines += ["endfunction", "",
              "// Clock c is pulsed in a full vector when its input bit is set; every clock edge of one time",
              "// is one statement group",
              "function automatic logic [CLOCKS-1:0] pulsed(input logic [INPUTS-1:0] value);"]
    lines += [f"  pulsed[{bit}] = value[{inputs.index(name)}];" for bit, name in enumerate(clocks)]
    lines += ["endfunction", "", "task automatic set_clocks(input logic [CLOCKS-1:0] mask, input logic level);"]
    lines += [f"  if (mask[{bit}]) {name} = level;" for bit, name in enumerate(clocks)]
    lines += ["endtask", ""]
    (output / "pattern_data.svh").write_text("\n".join(lines) + "\n")

    # Every capture of the sample, for the choice of the planted slow cell
    (output / "sampled.txt").write_text("".join(f"{call['label']} {call['name']}\n" for call in calls
                                                if call["name"] in procedures))
    if only is not None:
        (output / "dumped.txt").write_text("".join(f"{call['label']} {call['name']}\n" for call in calls
                                                   if call["name"] in procedures))
    if planted:
        (output / "planted.txt").write_text(" ".join(str(item) for item in planted) + "\n")
    print(f"serial: {args.stil} at grade {args.grade}: "
          + ", ".join(f"{procedure}: {count} directed and {more} others" for procedure, count, more in picked)
          + (", with the chain test, " if only is None else ", ")
          + f"{len(full_in) + len(shift_in):,} vectors ({len(shift_in):,} shift), data in {output}"
          + (f", expected {planted[1]} in vector {planted[2]} of {planted[0]} flipped to {planted[3]}"
             if planted else ""))


def check_planted(args):
    """The run with the flipped bit must fail on exactly that bit and nothing else."""
    planted = pathlib.Path(args.planted).read_text().split()
    log = pathlib.Path(args.log).read_text()
    mismatches = MISMATCH.findall(log)
    result = RESULT.search(log)
    expected = (planted[0], planted[1], planted[2], planted[3])
    if result and result.group(1) == "FAIL" and result.group(2) == "1" and len(mismatches) == 1 \
            and mismatches[0][:4] == expected:
        print(f"PATTERN PASS: the run with {planted[1]} flipped in vector {planted[2]} of {planted[0]} failed on "
              "that bit alone")
        return 0
    print(f"PATTERN FAIL: the run with {planted[1]} flipped in vector {planted[2]} of {planted[0]} ended with "
          f"'{result.group(0) if result else 'no result line'}' and listed {len(mismatches)} mismatches")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stil")
    parser.add_argument("--output")
    parser.add_argument("--grade", help="speed grade whose Timing block drives the run")
    parser.add_argument("--others", type=int, default=64, help="stuck-at patterns besides the directed ones, "
                        "first in the file")
    parser.add_argument("--directed", type=int, help="directed stuck-at patterns, first in the file; every one "
                        "without it")
    parser.add_argument("--transition-directed", type=int, help="directed transition patterns of each procedure, "
                        "first in the file; the transition set is left out without it")
    parser.add_argument("--transition-others", type=int, default=8, help="other transition patterns of each "
                        "procedure, first in the file")
    parser.add_argument("--only", help="LABEL,...: these transition patterns alone, their capture procedures "
                        "marked for the bench's VCD")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--planted", help="with --log: check a run with a flipped bit")
    parser.add_argument("--log")
    args = parser.parse_args()
    if args.planted:
        sys.exit(check_planted(args))
    try:
        write(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"PATTERN FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
