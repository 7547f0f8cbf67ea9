#!/usr/bin/env python3
"""Holds the hand-off views to the routed layout: Liberty against flat timing, LEF against the DEF, SDC against the ports."""
import argparse
import bisect
import fnmatch
import re
import sys

PIN_GROUPS = [
    ("samples in", ["in_data[*]", "in_valid", "in_ready"]),
    ("samples out", ["out_*"]),
    ("capture bus", ["cap_*"]),
    ("AXI", ["axi_*"]),
    ("TAP", ["tck", "tms", "tdi", "tdo", "trst_n"]),
    ("scan", ["scan_*"]),
    ("resets", ["rst_*"]),
]
TOLERANCE_PS = 1.0
TOLERANCE_SHARE = 0.01
EARLY_CONVENTION = "Early times stand in the groups with an sdf_cond"
SUPPLY_LAYERS = ("M8", "M9")


class ViewError(Exception):
    pass


def group_of(pin):
    for group, patterns in PIN_GROUPS:
        if any(fnmatch.fnmatchcase(pin, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns):
            return group
    return None


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        yield match.group(0), line


class LibertyGroup:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(value):
    return value[1:-1] if value.startswith('"') and value.endswith('"') else value


def parse_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    position = 0

    def peek():
        if position >= len(tokens):
            raise ViewError(f"{path}: ends inside a group")
        return tokens[position][0]

    def take(expected=None):
        nonlocal position
        peek()
        token, line = tokens[position]
        if expected is not None and token != expected:
            raise ViewError(f"{path}:{line}: '{expected}' expected, '{token}' found")
        position += 1
        return token, line

    def statement(parent):
        name, line = take()
        if name in "(){}:;,":
            raise ViewError(f"{path}:{line}: unparsed '{name}'")
        token, _ = take()
        if token == ":":
            value = []
            while peek() != ";":
                value.append(take()[0])
            take(";")
            parent.attributes[name] = unquote(" ".join(value))
            return
        if token != "(":
            raise ViewError(f"{path}:{line}: unparsed statement '{name} {token}'")
        arguments = []
        while peek() != ")":
            value, line = take()
            if value in "(){}:;":
                raise ViewError(f"{path}:{line}: unparsed '{value}' in the arguments of '{name}'")
            if value != ",":
                arguments.append(unquote(value))
        take(")")
        if position < len(tokens) and tokens[position][0] == "{":
            take("{")
            group = LibertyGroup(name, arguments, line)
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
            return
        if position < len(tokens) and tokens[position][0] == ";":
            take(";")
        parent.attributes.setdefault(name, []).append(arguments)

    top = LibertyGroup("file", [], 0)
    while position < len(tokens):
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        if template is None:
            raise ViewError(f"{path}:{group.line}: unknown table template {group.arguments}")
        self.variables = list(template["variables"])
        indices = dict(template["indices"])
        for key in ("index_1", "index_2"):
            if key in group.attributes:
                indices[key] = numbers(group.attributes[key][0][0])
        rows = group.attributes.get("values")
        if not rows:
            raise ViewError(f"{path}:{group.line}: table without values")
        self.values = [numbers(row) for row in rows[0]]
        self.index = [indices.get(key, []) for key in ("index_1", "index_2")][: len(self.variables)]
        shape = [len(index) for index in self.index]
        if not self.variables:
            good = len(self.values) == 1 and len(self.values[0]) == 1
        elif len(self.variables) == 1:
            good = len(self.values) == 1 and len(self.values[0]) == shape[0]
        else:
            good = len(self.values) == shape[0] and all(len(row) == shape[1] for row in self.values)
        if not good:
            raise ViewError(f"{path}:{group.line}: table shape does not match its indices")

    def lookup(self, point):
        """Value at the point, as a timer interpolates: linear within the table, the end segments extended beyond it."""
        if not self.variables:
            return self.values[0][0]
        try:
            coordinates = [point[variable] for variable in self.variables]
        except KeyError as missing:
            raise ViewError(f"no flat figure for the table variable {missing}")
        if len(self.variables) == 1:
            return interpolate(self.index[0], self.values[0], coordinates[0])
        column = [interpolate(self.index[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.index[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    segment = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (x - x0) / (x1 - x0)


CHECK_KINDS = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
EDGE_KINDS = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_KINDS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


def read_model(path, corner):
    """Pins of the model cell: {pin: {"direction", "clock", "arcs": {(kind, clock, edge, data): Table}}}."""
    library = parse_liberty(path)
    if not library.arguments or not library.arguments[0].endswith(f"_{corner}"):
        raise ViewError(f"{path}: library {library.arguments} is not named for the {corner} corner")
    if EARLY_CONVENTION not in open(path).read(2000):
        raise ViewError(f"{path}: no note of which timing groups hold early times")
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != [["1", "fF"]]:
        raise ViewError(f"{path}: units are not ps and fF")
    templates = {"scalar": {"variables": [], "indices": {}}}
    for group in library.children("lu_table_template"):
        variables = [group.attributes[key] for key in ("variable_1", "variable_2") if key in group.attributes]
        indices = {key: numbers(group.attributes[key][0][0]) for key in ("index_1", "index_2") if key in group.attributes}
        templates[group.arguments[0]] = {"variables": variables, "indices": indices}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, one expected")
    pin_groups = [(pin, None) for pin in cells[0].children("pin")]
    for bus in cells[0].children("bus"):
        if bus.children("timing"):
            raise ViewError(f"{path}:{bus.line}: bus {bus.arguments[0]} has timing of its own, which the check does not read")
        pin_groups += [(pin, bus) for pin in bus.children("pin")]
    pins = {}
    for group, bus in pin_groups:
        name = group.arguments[0]
        direction = group.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        pin = {"direction": direction, "clock": group.attributes.get("clock") == "true", "arcs": {}, "clock_arcs": 0,
               "capacitance": {data: float(group.attributes.get(f"{data}_capacitance", group.attributes.get("capacitance", 0)))
                               for data in ("rise", "fall")}}
        edge_groups = {}
        for timing in group.children("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind in CLOCK_KINDS:
                pin["clock_arcs"] += 1
                continue
            if kind in CHECK_KINDS:
                check, edge = CHECK_KINDS[kind]
                for table_kind, data in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    for table in timing.children(table_kind):
                        pin["arcs"][(check, related, edge, data)] = Table(table, templates, path)
                continue
            if kind in EDGE_KINDS:
                edge_groups.setdefault((related, EDGE_KINDS[kind]), []).append(timing)
                continue
            raise ViewError(f"{path}:{timing.line}: pin {name} has a timing type '{kind}' that the check does not compare")
        for (related, edge), timings in edge_groups.items():
            early = [timing for timing in timings if "sdf_cond" in timing.attributes]
            late = [timing for timing in timings if "sdf_cond" not in timing.attributes]
            if len(early) != 1 or len(late) != 1:
                raise ViewError(f"{path}: pin {name} has {len(early)} early and {len(late)} late arcs from {related} {edge}")
            for delay, timing in (("early", early[0]), ("late", late[0])):
                for table_kind, data in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for table in timing.children(table_kind):
                        pin["arcs"][(delay, related, edge, data)] = Table(table, templates, path)
        pins[name] = pin
    return pins


# Flat timing

ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+){1,3})([\^v]\s+)?(.+?)\s*$")


def read_flat(path):
    text = open(path).read()
    flat = {"clocks": {}, "ports": {}, "queries": [], "arrivals": {}}
    blocks = re.split(r"^(query .*|arrival .*)$", text, flags=re.M)
    for line in blocks[0].splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "corner":
            flat["corner"] = fields[1]
        elif fields[0] == "clock" and len(fields) == 8:
            flat["clocks"][fields[1]] = {"port": fields[2], "period": float(fields[3]),
                                         "slew": {("min", "rise"): float(fields[4]), ("max", "rise"): float(fields[5]),
                                                  ("min", "fall"): float(fields[6]), ("max", "fall"): float(fields[7])}}
        elif fields[0] == "port" and len(fields) == 3:
            flat["ports"][fields[1]] = fields[2]
        else:
            raise ViewError(f"{path}: unparsed line '{line}'")
    for head, body in zip(blocks[1::2], blocks[2::2]):
        fields = head.split()
        if fields[0] == "query":
            flat["queries"].append((fields[1:], [parse_path(path, part) for part in body.split("Startpoint: ")[1:]]))
        else:
            flat["arrivals"][fields[1]] = parse_arrival(path, fields[2], body)
    return flat


def parse_arrival(path, pin, body):
    arrival = {}
    for line in body.strip().splitlines():
        match = re.match(r"^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$", line.strip())
        if not match:
            raise ViewError(f"{path}: unparsed arrival line at {pin}: '{line}'")
        clock, source = match.group(1), "rise" if match.group(2) == "^" else "fall"
        for transition, early, late in (("rise", match.group(3), match.group(4)), ("fall", match.group(5), match.group(6))):
            if early != "---":
                arrival.setdefault((clock, source), []).append((transition, float(early), float(late)))
    return arrival


def clock_edge(name, edge):
    """A primed clock is the inverted one, so its rising edge is the clock's falling edge."""
    if name.endswith("'"):
        return name[:-1], "fall" if edge == "rise" else "rise"
    return name, edge


def parse_path(path, text):
    lines = text.splitlines()
    found = {"startpoint": lines[0].split()[0], "startpoint_text": lines[0], "sections": [[], []]}
    section = 0
    for line in lines[1:]:
        if line.startswith("Endpoint: "):
            found["endpoint"] = line.split()[1]
            found["endpoint_text"] = line
        elif line.startswith("Path Group: "):
            found["group"] = line[len("Path Group: "):]
        elif line.startswith("Path Type: "):
            found["type"] = line.split()[2]
        elif not line.strip() or line.lstrip().startswith(("Slew", "---", "No paths")):
            continue
        else:
            match = ROW.match(line)
            if not match:
                raise ViewError(f"{path}: unparsed report line '{line}'")
            values = [float(value) for value in match.group(1).split()]
            description = match.group(3)
            if description in ("slack (MET)", "slack (VIOLATED)"):
                break
            row = {"values": values, "edge": (match.group(2) or "").strip(), "description": description}
            found["sections"][section].append(row)
            if description == "data arrival time" and section == 0:
                section = 1
            elif description == "data required time" and section == 1:
                break
    if "type" not in found or not found["sections"][0]:
        raise ViewError(f"{path}: path report from {found['startpoint']} not understood")
    return found


def row_time(row):
    return row["values"][-1]


def row_delay(row):
    return row["values"][-2] if len(row["values"]) >= 2 else None


def input_figure(path, flat, port, query_clock, query_edge, report):
    """Setup or hold time at the port, from the clock edge at the clock port."""
    first, second = report["sections"]
    port_row = next((row for row in first if row["description"] == f"{port} (in)"), None)
    arrival_row = next((row for row in first if row["description"] == "data arrival time"), None)
    if port_row is None or arrival_row is None:
        raise ViewError(f"{path}: path from {port} has no port or arrival row")
    data_delay = row_time(arrival_row) - row_time(port_row)
    slew = port_row["values"][0] if len(port_row["values"]) == 3 else None
    margin = latency = None
    exception = False
    for row in second:
        description = row["description"]
        clock = re.match(r"^clock (\S+) \((rise|fall) edge\)$", description)
        if clock:
            if clock_edge(clock.group(1), clock.group(2)) != (query_clock, query_edge):
                raise ViewError(f"{path}: path from {port} is captured by {description}, not {query_clock} {query_edge}")
        elif description.startswith("clock network delay"):
            latency = row_delay(row)
        elif description in ("library setup time", "library recovery time", "clock gating setup time"):
            margin = -row_delay(row)
        elif description in ("library hold time", "library removal time", "clock gating hold time"):
            margin = row_delay(row)
        elif description in ("max_delay", "min_delay"):
            exception = True
        elif description in ("clock uncertainty", "clock reconvergence pessimism", "data required time"):
            continue
        elif row["edge"] and re.search(r"\(\S+\)$", description):
            continue
        else:
            raise ViewError(f"{path}: unparsed row '{description}' in a path from {port}")
    if margin is None:
        raise ViewError(f"{path}: path from {port} to {report.get('endpoint')} has no library check")
    late = report["type"] == "max"
    if exception:
        # The exception ignores the clock, so the latency comes from the
        # register's own clock pin, as the model counts it.
        instance = report["endpoint"]
        arrivals = flat["arrivals"].get(instance, {}).get((query_clock, query_edge), [])
        if len(arrivals) != 1:
            raise ViewError(f"{path}: no single clock arrival at {instance} for {query_clock} {query_edge}")
        clock = flat["clocks"][query_clock]
        edge_time = clock["period"] / 2 if query_edge == "fall" else 0.0
        latency = (arrivals[0][1] if late else arrivals[0][2]) - edge_time
    if latency is None:
        raise ViewError(f"{path}: path from {port} has no capture clock latency")
    figure = data_delay + margin - latency if late else latency + margin - data_delay
    return figure, slew


def output_figure(path, port, report):
    """Clock-to-output delay from the launching clock edge at the clock port."""
    first = report["sections"][0]
    if "input port" in report["startpoint_text"]:
        raise ViewError(f"{path}: {port} is reached from the input {report['startpoint']}, and the model has no such arc")
    launch = re.match(r"^clock (\S+) \((rise|fall) edge\)$", first[0]["description"]) if first else None
    arrival_row = next((row for row in first if row["description"] == "data arrival time"), None)
    if launch is None or arrival_row is None:
        raise ViewError(f"{path}: path to {port} has no launching clock or arrival")
    clock, edge = clock_edge(launch.group(1), launch.group(2))
    return clock, edge, row_time(arrival_row) - row_time(first[0])


def read_loads(sdc_path):
    loads = {}
    for match in re.finditer(r"^set_load -pin_load ([-\d.]+) \[get_ports \{(\S+)\}\]", open(sdc_path).read(), re.M):
        loads[match.group(2)] = float(match.group(1))
    return loads


def read_derates(sdc_path):
    """Design-wide derates on cell delays and on checks, by early and late."""
    derates = {("delay", "early"): 1.0, ("delay", "late"): 1.0, ("check", "early"): 1.0, ("check", "late"): 1.0}
    for line in open(sdc_path):
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[get_" in line:
            continue
        kinds = [word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")] or ["-cell_delay", "-net_delay"]
        if any(word in ("-clock", "-data", "-rise", "-fall") for word in words):
            raise ViewError(f"{sdc_path}: derate '{line.strip()}' is not read by the check")
        timing = "early" if "-early" in words else "late"
        if "-cell_delay" in kinds:
            derates[("delay", timing)] = float(words[-1])
        if "-cell_check" in kinds:
            derates[("check", timing)] = float(words[-1])
    return derates


def flat_figures(path, flat, loads):
    """{pin: {key: (figure, table point)}}, the worst figure of each key."""
    figures = {}
    for query, reports in flat["queries"]:
        port, data, delay = query[:3]
        direction = flat["ports"].get(port)
        if direction is None:
            raise ViewError(f"{path}: query of an unlisted port {port}")
        pin = figures.setdefault(port, {})
        for report in reports:
            if direction == "input":
                if len(query) != 5:
                    raise ViewError(f"{path}: input query without a clock: {' '.join(query)}")
                clock, edge = query[3:]
                figure, slew = input_figure(path, flat, port, clock, edge, report)
                check = "setup" if delay == "max" else "hold"
                key = (check, flat["clocks"][clock]["port"], edge, data)
                point = {"related_pin_transition": flat["clocks"][clock]["slew"][(delay, edge)],
                         "constrained_pin_transition": slew}
                better = figure > pin[key][0] if key in pin else True
            else:
                clock, edge, figure = output_figure(path, port, report)
                kind = "late" if delay == "max" else "early"
                key = (kind, flat["clocks"][clock]["port"], edge, data)
                point = {"input_net_transition": flat["clocks"][clock]["slew"][(delay, edge)],
                         "total_output_net_capacitance": loads.get(port, 0.0)}
                better = key not in pin or (figure > pin[key][0] if kind == "late" else figure < pin[key][0])
            if better:
                pin[key] = (figure, point)
    return figures


def check_liberty(arguments):
    failures = []
    summary = []
    for corner, lib_path, flat_path in arguments.corner:
        try:
            model = read_model(lib_path, corner)
            flat = read_flat(flat_path)
            if flat.get("corner") != corner:
                raise ViewError(f"{flat_path}: timed at corner {flat.get('corner')}, not {corner}")
            figures = flat_figures(flat_path, flat, read_loads(flat_path + ".sdc"))
            derates = read_derates(flat_path + ".sdc")
        except (ViewError, OSError, ValueError, IndexError, KeyError) as error:
            failures.append(f"{corner}: {error}")
            continue

        clock_ports = {clock["port"] for clock in flat["clocks"].values()}
        model_clocks = {name for name, pin in model.items() if pin["clock"]}
        if model_clocks != clock_ports:
            failures.append(f"{corner}: clock pins {sorted(model_clocks)} in the model, {sorted(clock_ports)} in the layout")
        for name in sorted(set(model) ^ set(flat["ports"])):
            side = "model" if name in model else "layout"
            failures.append(f"{corner}: pin {name} only in the {side}")
        for name in sorted(set(model) & set(flat["ports"])):
            direction = model[name]["direction"]
            if direction != flat["ports"][name]:
                failures.append(f"{corner}: pin {name} is an {direction} in the model, an {flat['ports'][name]} in the layout")
            if model[name]["clock_arcs"] and name not in clock_ports:
                failures.append(f"{corner}: pin {name} has clock arcs but is no clock")

        groups = {group: {"pins": 0, "figures": 0, "worst": None} for group, _ in PIN_GROUPS}
        kinds = {}
        for name in sorted(set(model) | set(flat["ports"])):
            group = group_of(name)
            if group is None:
                if name not in clock_ports:
                    failures.append(f"{corner}: pin {name} belongs to no port group")
                continue
            groups[group]["pins"] += 1
            arcs = model.get(name, {}).get("arcs", {})
            found = figures.get(name, {})
            for key in sorted(set(arcs) | set(found)):
                label = f"{name} {' '.join(key)}"
                if key not in found:
                    failures.append(f"{corner} {group}: {label} is in the model, and the layout has no such path")
                    continue
                if key not in arcs:
                    failures.append(f"{corner} {group}: {label} is timed in the layout, and the model has no arc")
                    continue
                figure, point = found[key]
                if "total_output_net_capacitance" in point:
                    # A timer adds the model pin's own capacitance to the load
                    # outside, so the table is read at the sum.
                    point = dict(point, total_output_net_capacitance=point["total_output_net_capacitance"]
                                 + model[name]["capacitance"][key[3]])
                try:
                    value = arcs[key].lookup(point)
                except ViewError as error:
                    failures.append(f"{corner} {group}: {label}: {error}")
                    continue
                # The model's clock-to-output arcs carry no derate, and a timer
                # derates them like any cell's, while its checks hold the
                # block's derates already.
                kind = "check" if key[0] in ("setup", "hold") else "delay"
                value *= derates[(kind, "late" if key[0] in ("setup", "late") else "early")]
                difference = value - figure
                groups[group]["figures"] += 1
                worst = groups[group]["worst"]
                if worst is None or abs(difference) > abs(worst[0]):
                    groups[group]["worst"] = (difference, label, value, figure)
                if key[0] not in kinds or abs(difference) > abs(kinds[key[0]][0]):
                    kinds[key[0]] = (difference, label)
                if abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(figure)):
                    failures.append(f"{corner} {group}: {label}: model {value:.2f} ps, layout {figure:.2f} ps")
        for group, result in groups.items():
            if not result["figures"]:
                failures.append(f"{corner}: no figure compared in group {group}")
                continue
            difference, label, value, figure = result["worst"]
            summary.append(f"{corner:5} {group:12} {result['pins']:4} pins {result['figures']:5} figures  "
                           f"worst {difference:+.3f} ps ({label}: model {value:.2f}, layout {figure:.2f})")
        for kind, (difference, label) in sorted(kinds.items()):
            summary.append(f"{corner:5} {kind:12} worst {difference:+.3f} ps ({label})")
    for line in summary:
        print(f"views: {line}")
    return finish("Liberty models", failures, [corner for corner, _, _ in arguments.corner])


def finish(what, failures, corners):
    for failure in failures:
        print(f"VIEWS FAIL: {failure}")
    if failures:
        print(f"VIEWS FAIL: {what}, {len(failures)} faults")
        return 1
    print(f"VIEWS PASS: {what}" + (f" ({', '.join(corners)})" if corners else ""))
    return 0


# LEF and DEF

def read_grid(tech_path):
    match = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", open(tech_path).read(), re.M)
    if not match:
        raise ViewError(f"{tech_path}: no MANUFACTURINGGRID")
    return float(match.group(1))


def read_abstract(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, one expected")
    name, body = macros[0]
    abstract = {"name": name, "pins": {}, "obstructions": {}}
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: no SIZE")
    abstract["size"] = (float(size.group(1)), float(size.group(2)))
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    abstract["origin"] = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    for pin_name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        for statement in pin_body.split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                continue
            else:
                raise ViewError(f"{path}: pin {pin_name}: unparsed '{' '.join(words)}'")
        abstract["pins"][pin_name] = pin
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obstruction:
        layer = None
        for statement in obstruction.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                abstract["obstructions"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            else:
                raise ViewError(f"{path}: obstruction: unparsed '{' '.join(words)}'")
    return abstract


ORIENTATIONS = {"N": (1, 1), "FN": (-1, 1), "S": (-1, -1), "FS": (1, -1)}


def read_layout(path):
    """Die, pins and the extent of the wiring on each layer, from a DEF."""
    layout = {"pins": {}, "wiring": {}}
    section = None
    entry = []
    units = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [float(value) / units for value in (words[2], words[3], words[6], words[7])]
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                entry.extend(words)
                if words[-1] == ";":
                    read_pin(path, entry, units, layout)
                    entry = []
            else:
                read_wiring(words, units, layout["wiring"])
    if units is None or "die" not in layout:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    return layout


def read_pin(path, words, units, layout):
    name = words[1]
    pin = layout["pins"].setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT":
            shapes = []
        elif word == "LAYER":
            values = [float(words[index + offset]) for offset in (3, 4, 7, 8)]
            shapes.append((words[index + 1], values))
            index += 9
            continue
        elif word in ("PLACED", "FIXED"):
            x, y, orientation = float(words[index + 2]), float(words[index + 3]), words[index + 5]
            if orientation not in ORIENTATIONS:
                raise ViewError(f"{path}: pin {name} has orientation {orientation}, which the check does not read")
            sign_x, sign_y = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in shapes:
                xs = sorted((x + sign_x * x1, x + sign_x * x2))
                ys = sorted((y + sign_y * y1, y + sign_y * y2))
                pin["shapes"].append((layer, tuple(value / units for value in (xs[0], ys[0], xs[1], ys[1]))))
            index += 6
            continue
        elif word in ("POLYGON", "VIA", "MASK", "SPACING", "DESIGNRULEWIDTH", "COVER"):
            raise ViewError(f"{path}: pin {name} uses {word}, which the check does not read")
        index += 1


def read_wiring(words, units, wiring):
    """Bounding box of the points of each routing statement's layer."""
    for start, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            break
    else:
        return
    layer = words[start + 1]
    last = [None, None]
    box = wiring.get(layer)
    index = start + 2
    while index < len(words):
        if words[index] == "RECT":
            index = words.index(")", index) + 1
            continue
        if words[index] == "(":
            point = words[index + 1:index + 3]
            for axis in (0, 1):
                if point[axis] != "*":
                    last[axis] = float(point[axis]) / units
            if None not in last:
                box = [min(box[0], last[0]), min(box[1], last[1]), max(box[2], last[0]), max(box[3], last[1])] if box else last * 2
            index += 3
            continue
        index += 1
    if box:
        wiring[layer] = box


def covered(box, rectangles, grid):
    """True when the rectangles together cover the box."""
    xs = sorted({box[0], box[2]} | {value for rect in rectangles for value in (rect[0], rect[2]) if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for rect in rectangles for value in (rect[1], rect[3]) if box[1] < value < box[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] - grid <= x <= rect[2] + grid and rect[1] - grid <= y <= rect[3] + grid for rect in rectangles):
                return False
    return True


def check_abstract(arguments):
    failures = []
    try:
        grid = read_grid(arguments.tech)
        abstract = read_abstract(arguments.lef)
        layout = read_layout(arguments.defn)
    except (ViewError, OSError, ValueError, IndexError) as error:
        return finish("LEF abstract", [str(error)], [])

    def near(first, second):
        return all(abs(a - b) <= grid + 1e-9 for a, b in zip(first, second))

    die = layout["die"]
    if not near(abstract["size"], (die[2] - die[0], die[3] - die[1])):
        failures.append(f"size {abstract['size']} against a die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    if not near(abstract["origin"], (-die[0], -die[1])):
        failures.append(f"origin {abstract['origin']} against a die corner at ({die[0]}, {die[1]})")

    for name in sorted(set(abstract["pins"]) ^ set(layout["pins"])):
        failures.append(f"pin {name} only in the {'LEF' if name in abstract['pins'] else 'DEF'}")
    shapes = 0
    for name in sorted(set(abstract["pins"]) & set(layout["pins"])):
        lef, defn = abstract["pins"][name], layout["pins"][name]
        if (lef["direction"], lef["use"]) != (defn["direction"], defn["use"]):
            failures.append(f"pin {name}: {lef['direction']} {lef['use']} in the LEF, {defn['direction']} {defn['use']} in the DEF")
        unmatched = list(defn["shapes"])
        for layer, rect in lef["shapes"]:
            match = next((shape for shape in unmatched if shape[0] == layer and near(shape[1], rect)), None)
            if match is None:
                failures.append(f"pin {name}: {layer} {rect} in the LEF has no shape in the DEF")
            else:
                unmatched.remove(match)
                shapes += 1
        for layer, rect in unmatched:
            failures.append(f"pin {name}: {layer} {tuple(round(value, 3) for value in rect)} in the DEF has no shape in the LEF")
        if not lef["shapes"]:
            failures.append(f"pin {name} has no shape in the LEF")

    supplies = {name: pin for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if sorted((name, pin["use"]) for name, pin in supplies.items()) != [("VDD", "POWER"), ("VSS", "GROUND")]:
        failures.append(f"supply pins {sorted(supplies)}, VDD (power) and VSS (ground) expected")
    for name, pin in supplies.items():
        layers = {layer for layer, _ in pin["shapes"]}
        if not layers or not layers <= set(SUPPLY_LAYERS):
            failures.append(f"supply pin {name} on {sorted(layers)}, {' or '.join(SUPPLY_LAYERS)} expected")

    if not layout["wiring"]:
        failures.append("no routed wires in the DEF")
    for layer, box in sorted(layout["wiring"].items()):
        rectangles = abstract["obstructions"].get(layer, [])
        if not rectangles:
            failures.append(f"layer {layer} is routed in the DEF and has no obstruction in the LEF")
        elif not covered(box, rectangles, grid):
            failures.append(f"the obstructions on {layer} leave part of its wiring ({box}) uncovered")

    if not failures:
        print(f"views: {len(abstract['pins'])} pins, {shapes} shapes within {grid} um, "
              f"obstructions over {', '.join(sorted(layout['wiring']))}, size {abstract['size'][0]} x {abstract['size'][1]} um")
    return finish("LEF abstract", failures, [])


# SDC

def check_constraints(arguments):
    failures = []
    try:
        text = open(arguments.sdc).read()
        abstract = read_abstract(arguments.lef)
    except (ViewError, OSError) as error:
        return finish("integration SDC", [str(error)], [])
    statements = re.sub(r"\\\n\s*", " ", text).splitlines()
    for number, line in enumerate(statements, 1):
        if line.lstrip().startswith("#"):
            continue
        for word in ("get_pins", "get_cells", "get_nets", "-reference_pin", "source "):
            if word in line:
                failures.append(f"line {number} names {word.strip()}: {line.strip()[:100]}")
    ports = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{(\S+)\}\]", text, re.M))
    delays = {}
    for command, name in re.findall(r"^(set_input_delay|set_output_delay|set_case_analysis) .*\[get_ports \{(\S+)\}\]", text, re.M):
        delays.setdefault(name, set()).add(command)
    if not clocks:
        failures.append("no clock created on a port")
    for name in sorted(set(delays) | clocks):
        if name not in ports:
            failures.append(f"port {name} is not a pin of the abstract")
    for name, pin in sorted(ports.items()):
        wanted = "set_input_delay" if pin["direction"] == "INPUT" else "set_output_delay"
        if name not in clocks and not delays.get(name, set()) & {wanted, "set_case_analysis"}:
            failures.append(f"port {name} has neither {wanted} nor case analysis")
    if not failures:
        print(f"views: {len(clocks)} clocks, {len(ports)} ports constrained, no inner pin named")
    return finish("integration SDC", failures, [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty", help="Liberty models against flat timing")
    liberty.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "LIB", "FLAT"))
    abstract = commands.add_parser("lef", help="LEF abstract against the routed DEF")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="defn", required=True)
    abstract.add_argument("--tech", required=True)
    constraints = commands.add_parser("sdc", help="integration SDC against the abstract's pins")
    constraints.add_argument("--sdc", required=True)
    constraints.add_argument("--lef", required=True)
    arguments = parser.parse_args()
    check = {"liberty": check_liberty, "lef": check_abstract, "sdc": check_constraints}[arguments.command]
    sys.exit(check(arguments))


if __name__ == "__main__":
    main()
