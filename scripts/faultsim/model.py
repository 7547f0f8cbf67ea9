"""Gate-level model of a scan netlist for the engine, with its collapsed stuck-at faults."""

import collections
import pathlib
import re

import liberty

FREE, LOW, HIGH, UNKNOWN = "F", "0", "1", "X"

# Structural end points of a node, passed to the engine
END_OBSERVED, END_MACRO, END_NONSCAN = 1, 2, 4
# Origins of an unknown source
X_MACRO, X_NONSCAN, X_FLOATING = 1, 2, 4
# Fault flag: the fault changes no output of its cell
NO_EFFECT = 16
# End point of the time-frame expansion: an output port, which transition patterns do not strobe
END_PORT = 8

ANCHOR = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")


class Fault:
    __slots__ = ("instance", "pin", "stuck", "output", "key")

    def __init__(self, instance, pin, stuck, output, key):
        self.instance = instance
        self.pin = pin
        self.stuck = stuck
        self.output = output
        self.key = key

    def label(self):
        return f"{self.instance.name}/{self.pin} sa{self.stuck}"


class Model:
    def __init__(self):
        self.node_kind = []
        self.node_type = []
        self.node_fanin = []
        self.node_value = []
        self.node_end = []
        self.node_xkind = []
        self.node_label = []
        self.types = []
        self.type_index = {}
        self.observed = {}
        self.clock_nodes = set()
        self.faults = []
        self.classes = {}
        self.unit = {}
        self.scan_flops = set()
        self.lockups = set()
        self.nonscan = set()
        self.macros = []
        self.notes = []
        self.chains = []
        self.no_effect = set()
        self.state_node = {}
        self.capture_node = {}

    # Nodes
    def source(self, capture, shift, label, xkind=0):
        self.node_kind.append("s")
        self.node_type.append(-1)
        self.node_fanin.append([])
        self.node_value.append((capture, shift))
        self.node_end.append(0)
        self.node_xkind.append(xkind)
        self.node_label.append(label)
        return len(self.node_kind) - 1

    def gate(self, program, fanin, label):
        self.node_kind.append("g")
        self.node_type.append(self.type_of(program, len(fanin)))
        self.node_fanin.append(list(fanin))
        self.node_value.append(None)
        self.node_end.append(0)
        self.node_xkind.append(0)
        self.node_label.append(label)
        return len(self.node_kind) - 1

    def placeholder(self, label):
        self.node_kind.append(None)
        self.node_type.append(-1)
        self.node_fanin.append([])
        self.node_value.append(None)
        self.node_end.append(0)
        self.node_xkind.append(0)
        self.node_label.append(label)
        return len(self.node_kind) - 1

    def make_gate(self, node, program, fanin):
        self.node_kind[node] = "g"
        self.node_type[node] = self.type_of(program, len(fanin))
        self.node_fanin[node] = list(fanin)

    def make_source(self, node, capture, shift, xkind=0):
        self.node_kind[node] = "s"
        self.node_value[node] = (capture, shift)
        self.node_xkind[node] = xkind

    def type_of(self, program, inputs):
        key = (tuple(program), inputs)
        if key not in self.type_index:
            self.type_index[key] = len(self.types)
            self.types.append(key)
        return self.type_index[key]

    def write(self, path):
        with open(path, "w") as out:
            out.write("faultsim 1\n")
            out.write(f"types {len(self.types)}\n")
            for program, inputs in self.types:
                out.write(f"{inputs} {len(program)} {' '.join(map(str, program))}\n")
            out.write(f"nodes {len(self.node_kind)}\n")
            for node, kind in enumerate(self.node_kind):
                if kind == "s":
                    capture, shift = self.node_value[node]
                    out.write(f"s {capture} {shift} {self.node_end[node]} {self.node_xkind[node]}\n")
                else:
                    fanin = self.node_fanin[node]
                    out.write(f"g {self.node_type[node]} {self.node_end[node]} {len(fanin)} {' '.join(map(str, fanin))}\n")
            out.write(f"observe {len(self.observed)}\n")
            for node in sorted(self.observed):
                capture, shift = self.observed[node]
                out.write(f"{node} {int(capture)} {int(shift)}\n")
            keys = self.fault_keys()
            out.write(f"faults {len(keys)}\n")
            for key in keys:
                aliases = sorted({fault.key for fault in self.classes[key]} - {key})
                out.write(f"{key[0]} {key[1]} {NO_EFFECT if key in self.no_effect else 0} {len(aliases)}")
                for node, forced in aliases:
                    out.write(f" {node} {forced}")
                out.write("\n")
            out.write("end\n")

    def fault_keys(self):
        return list(self.classes)


def _program(function, slots, cache={}):
    key = (function, tuple(sorted((name, str(slot)) for name, slot in slots.items())))
    if key not in cache:
        cache[key] = liberty.compile_tree(liberty.Expression(function).tree, slots)
    return cache[key]


IDENTITY = [0]


def _equivalences(program, inputs, cache={}):
    """For each input slot and stuck value, the constant that the output then takes, or None."""
    key = (tuple(program), inputs)
    if key in cache:
        return cache[key]
    result = []
    rows = 1 << inputs

    table = [evaluate(program, [(row >> slot) & 1 for slot in range(inputs)]) for row in range(rows)]
    for slot in range(inputs):
        entry = []
        for value in (0, 1):
            outputs = {table[row] for row in range(rows) if (row >> slot) & 1 == value}
            entry.append(outputs.pop() if len(outputs) == 1 else None)
        result.append(entry)
    cache[key] = result
    return result


def evaluate(program, values):
    stack = []
    for op in program:
        if op < 32:
            stack.append(values[op])
        elif op == liberty.PUSH_0:
            stack.append(0)
        elif op == liberty.PUSH_1:
            stack.append(1)
        elif op == liberty.NOT:
            stack.append(1 - stack.pop())
        else:
            right, left = stack.pop(), stack.pop()
            stack.append(left & right if op == liberty.AND else left | right if op == liberty.OR else left ^ right)
    return stack[0]


def _no_effect(cell, inputs, sharing, slot, value):
    """Whether forcing one input leaves every output unchanged, with inputs tied as sharing says."""
    groups = sorted(set(sharing))
    for output in cell.outputs():
        program = _program(cell.pins[output]["function"], {pin: index for index, pin in enumerate(inputs)})
        for row in range(1 << len(groups)):
            good = [(row >> groups.index(group)) & 1 for group in sharing]
            bad = list(good)
            bad[slot] = value
            if evaluate(program, good) != evaluate(program, bad):
                return False
    return True


def build(netlist, cells, chains, protocol):
    model = Model()
    model.chains = chains
    model.protocol = protocol
    instances = {instance.name: instance for instance in netlist.instances}

    # Masters
    for instance in netlist.instances:
        if instance.master not in cells:
            raise ValueError(f"no Liberty cell {instance.master} for {instance.name}")
    model.macros = [instance for instance in netlist.instances if cells[instance.master].is_black_box()]

    # Chains
    for number, chain in enumerate(chains):
        for stage in chain["stages"]:
            instance = instances.get(stage["instance"])
            if instance is None:
                raise ValueError(f"chain {number}: {stage['instance']} is not in the netlist")
            cell = cells[instance.master]
            if stage["kind"] == "flop":
                if not cell.ff:
                    raise ValueError(f"chain {number}: {instance.name} ({instance.master}) is not a flop")
                model.scan_flops.add(instance.name)
            else:
                if not cell.latch:
                    raise ValueError(f"chain {number}: {instance.name} ({instance.master}) is not a latch")
                model.lockups.add(instance.name)
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in netlist.inputs and port not in netlist.outputs:
                raise ValueError(f"chain {number}: no port {port}")
    for instance in netlist.instances:
        if cells[instance.master].ff and instance.name not in model.scan_flops:
            model.nonscan.add(instance.name)

    # Connectivity
    if netlist.assigns:
        raise ValueError("the netlist holds assign statements, which are not supported")
    driver = {}
    sinks = collections.defaultdict(list)
    for port in netlist.inputs:
        driver[port] = ("port", port)
    for port in netlist.outputs:
        sinks[port].append(("port", port))
    for instance in netlist.instances:
        cell = cells[instance.master]
        for pin, nets in instance.pins.items():
            if pin not in cell.pins:
                raise ValueError(f"{instance.name}: {instance.master} has no pin {pin}")
            direction = cell.pins[pin].get("direction")
            for bit, net in enumerate(nets):
                if direction == "output":
                    if net in driver:
                        raise ValueError(f"net {net} has two drivers, {driver[net]} and {instance.name}/{pin}")
                    driver[net] = (instance, pin)
                elif direction == "input":
                    sinks[net].append((instance, pin))
                else:
                    raise ValueError(f"{instance.name}/{pin}: direction {direction}")

    # Clock network: from the clock ports through buffers and clock gates
    clock_nets = set()
    queue = collections.deque(protocol["clocks"])
    clock_nets.update(protocol["clocks"])
    while queue:
        net = queue.popleft()
        for instance, pin in sinks.get(net, ()):
            if instance == "port":
                raise ValueError(f"clock net {net} drives output port {pin}")
            cell = cells[instance.master]
            data = cell.pins[pin]
            if cell.is_black_box() or data.get("clock") == "true" and not cell.is_clock_gate():
                continue
            if cell.is_clock_gate() and data.get("clock_gate_clock_pin") == "true":
                outputs = cell.outputs()
            elif len(cell.inputs()) == 1 and len(cell.outputs()) == 1 and not (cell.ff or cell.latch):
                outputs = cell.outputs()
            else:
                raise ValueError(f"clock net {net} reaches data pin {instance.name}/{pin}")
            for output in outputs:
                for out_net in instance.pins.get(output, []):
                    if out_net not in clock_nets:
                        clock_nets.add(out_net)
                        queue.append(out_net)
    model.clock_nets = clock_nets

    # Net nodes
    net_node = {}
    floating = 0
    for net in list(driver) + [net for net in sinks if net not in driver]:
        net_node[net] = model.placeholder(net)
    for net, source in driver.items():
        node = net_node[net]
        if source[0] == "port":
            port = source[1]
            if port in protocol["clocks"]:
                value = HIGH if port in protocol["pulsed"] else LOW
                model.make_source(node, value, value)
            else:
                model.make_source(node, protocol["capture"].get(port, FREE), protocol["shift"].get(port, FREE))
        elif cells[source[0].master].is_black_box():
            model.make_source(node, UNKNOWN, UNKNOWN, X_MACRO)
    for net in sinks:
        if net not in driver:
            if net.startswith("1'b"):
                value = net[-1]
                model.make_source(net_node[net], value, value)
            else:
                model.make_source(net_node[net], UNKNOWN, UNKNOWN, X_FLOATING)
                floating += 1
    if floating:
        model.notes.append(f"{floating} undriven nets taken as unknown")

    # Clock nets that reach only a lockup latch keep both stuck values: one
    # holds the latch shut and breaks the chain, the other leaves it open.
    def inversion(cell):
        program = _program(cell.pins[cell.outputs()[0]]["function"], {cell.inputs()[0]: 0})
        return evaluate(program, [0])

    def latch_path(instance, pin):
        if instance == "port":
            return None
        if instance.name in model.lockups:
            return (instance, pin, 0)
        cell = cells[instance.master]
        if len(cell.inputs()) != 1 or len(cell.outputs()) != 1 or cell.ff or cell.latch or cell.is_clock_gate():
            return None
        loads = sinks.get(instance.pins[cell.outputs()[0]][0], [])
        below = latch_path(*loads[0]) if len(loads) == 1 else None
        return (below[0], below[1], below[2] ^ inversion(cell)) if below else None

    model.lockup_nodes = {}
    lockup_nets = set()
    for net in clock_nets:
        loads = sinks.get(net, [])
        path = latch_path(*loads[0]) if len(loads) == 1 and net not in protocol["clocks"] else None
        if path:
            lockup_nets.add(net)
            model.lockup_nodes[net_node[net]] = path
    for net in clock_nets:
        if net in net_node and net not in lockup_nets:
            model.clock_nodes.add(net_node[net])

    # Pin nodes: the net itself for a single load, else a branch of its own
    pin_node = {}
    for net, loads in sinks.items():
        node = net_node[net]
        ports = [pin for instance, pin in loads if instance == "port"]
        for port in ports:
            scan_out = any(port == chain["scan_out"] for chain in chains)
            model.observed[node] = (True, scan_out)
            model.node_end[node] |= END_OBSERVED
        cell_loads = [(instance, pin) for instance, pin in loads if instance != "port"]
        for instance, pin in cell_loads:
            if cells[instance.master].is_black_box():
                model.node_end[node] |= END_MACRO
        standard = [(instance, pin) for instance, pin in cell_loads if not cells[instance.master].is_black_box()]
        if len(loads) == 1 and standard:
            instance, pin = standard[0]
            pin_node[(instance.name, pin)] = node
            continue
        for instance, pin in standard:
            branch = model.gate(IDENTITY, [node], f"{instance.name}/{pin}")
            pin_node[(instance.name, pin)] = branch
            if node in model.clock_nodes:
                path = latch_path(instance, pin)
                if path:
                    model.lockup_nodes[branch] = path
                else:
                    model.clock_nodes.add(branch)

    def input_node(instance, pin):
        key = (instance.name, pin)
        if key not in pin_node:
            if instance.pins.get(pin):
                raise ValueError(f"{instance.name}/{pin} has no node")
            pin_node[key] = model.source(UNKNOWN, UNKNOWN, f"{instance.name}/{pin} (open)", X_FLOATING)
            model.notes.append(f"open input {instance.name}/{pin} taken as unknown")
        return pin_node[key]

    # Cells
    output_node = {}
    for instance in netlist.instances:
        cell = cells[instance.master]
        if cell.is_black_box():
            continue
        inputs = cell.inputs()
        slots = {pin: index for index, pin in enumerate(inputs)}
        fanin = [input_node(instance, pin) for pin in inputs]
        for output in cell.outputs():
            nets = instance.pins.get(output, [])
            node = net_node[nets[0]] if nets else model.placeholder(f"{instance.name}/{output} (open)")
            output_node[(instance.name, output)] = node

        if cell.is_clock_gate():
            clock = [pin for pin in inputs if cell.pins[pin].get("clock_gate_clock_pin") == "true"]
            enables = [pin for pin in inputs if cell.pins[pin].get("clock_gate_enable_pin") == "true"
                       or cell.pins[pin].get("clock_gate_test_pin") == "true"]
            if len(clock) != 1 or not enables or len(cell.outputs()) != 1:
                raise ValueError(f"clock gate {instance.master} has unexpected pins")
            program = [slots[clock[0]]] + [slots[enables[0]]]
            for pin in enables[1:]:
                program += [slots[pin], liberty.OR]
            program.append(liberty.AND)
            model.make_gate(output_node[(instance.name, cell.outputs()[0])], program, fanin)
            continue

        if cell.ff:
            names = cell.ff["names"]
            if instance.name in model.scan_flops:
                state = model.source(FREE, FREE, f"{instance.name} state")
            elif "clear" in cell.ff or "preset" in cell.ff:
                clear = liberty.Expression(cell.ff["clear"]).tree if "clear" in cell.ff else ("const", 0)
                preset = liberty.Expression(cell.ff["preset"]).tree if "preset" in cell.ff else ("const", 0)
                both = cell.ff.get("clear_preset_var1", "L")
                both_tree = {"L": ("const", 0), "H": ("const", 1)}.get(both, ("name", "_X"))
                tree = ("or", ("or", ("and", ("and", clear, preset), both_tree),
                               ("and", ("not", clear), preset)),
                        ("and", ("and", ("not", clear), ("not", preset)), ("name", "_X")))
                names_used = liberty.Expression(cell.ff.get("clear", "0") + " + " + cell.ff.get("preset", "0")).names()
                used = [pin for pin in inputs if pin in names_used]
                program = liberty.compile_tree(tree, {**{pin: index for index, pin in enumerate(used)}, "_X": "X"})
                state = model.gate(program, [fanin[slots[pin]] for pin in used], f"{instance.name} state")
            else:
                state = model.source(UNKNOWN, UNKNOWN, f"{instance.name} state", X_NONSCAN)
            operands = {names[0]: 0}
            if len(names) > 1:
                operands[names[1]] = ("not", ("name", names[0]))
            for output in cell.outputs():
                program = _program(cell.pins[output]["function"], operands)
                model.make_gate(output_node[(instance.name, output)], program, [state])
            if instance.name in model.scan_flops:
                following = model.gate(_program(cell.ff["next_state"], slots), fanin, f"{instance.name} next")
                clock_pin = cell.ff["clocked_on"].strip().lstrip("!").strip()
                active = fanin[slots[clock_pin]]
                capture = model.gate([0, 1, liberty.AND, 0, liberty.NOT, 2, liberty.AND, liberty.OR],
                                     [active, following, state], f"{instance.name} capture")
                model.observed[capture] = (True, True)
                model.state_node[instance.name] = state
                model.capture_node[instance.name] = capture
            else:
                for node in fanin:
                    model.node_end[node] |= END_NONSCAN
            continue

        if cell.latch:
            # The only latches are lockup latches, taken as transparent
            names = cell.latch["names"]
            data_pins = [pin for pin in inputs if pin in liberty.Expression(cell.latch["data_in"]).names()]
            program = _program(cell.latch["data_in"], {pin: index for index, pin in enumerate(data_pins)})
            data = model.gate(program, [fanin[slots[pin]] for pin in data_pins], f"{instance.name} state")
            operands = {names[0]: 0}
            if len(names) > 1:
                operands[names[1]] = ("not", ("name", names[0]))
            for output in cell.outputs():
                program = _program(cell.pins[output]["function"], operands)
                model.make_gate(output_node[(instance.name, output)], program, [data])
            if instance.name not in model.lockups:
                model.notes.append(f"latch {instance.name} is not on a chain and is taken as transparent")
            continue

        if cell.statetable:
            raise ValueError(f"{instance.master} has a state table and is not a clock gate")
        for output in cell.outputs():
            node = output_node[(instance.name, output)]
            if node in model.clock_nodes and len(inputs) == 1:
                program = IDENTITY
            else:
                program = _program(cell.pins[output]["function"], slots)
            model.make_gate(node, program, fanin)

    for node, kind in enumerate(model.node_kind):
        if kind is None:
            raise ValueError(f"node {model.node_label[node]} has no driver")

    # Faults on every pin of the standard cells
    def forced(node, value):
        return 0 if node in model.clock_nodes else value

    faults = []
    for instance in netlist.instances:
        cell = cells[instance.master]
        if cell.is_black_box():
            continue
        for pin in cell.outputs():
            node = output_node[(instance.name, pin)]
            for value in (0, 1):
                faults.append(Fault(instance, pin, value, True, (node, forced(node, value))))
        for pin in cell.inputs():
            node = input_node(instance, pin)
            for value in (0, 1):
                faults.append(Fault(instance, pin, value, False, (node, forced(node, value))))
    model.faults = faults

    # Equivalence: same node and value, or an input value that fixes a one-output gate
    parent = {}

    def find(key):
        parent.setdefault(key, key)
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[max(first, second)] = min(first, second)

    for fault in faults:
        find(fault.key)
    for instance in netlist.instances:
        cell = cells[instance.master]
        if cell.is_black_box() or cell.ff or cell.latch or cell.is_clock_gate() or len(cell.outputs()) != 1:
            continue
        output = output_node[(instance.name, cell.outputs()[0])]
        program, inputs = model.types[model.node_type[output]]
        table = _equivalences(list(program), inputs)
        for slot, pin in enumerate(cell.inputs()):
            node = input_node(instance, pin)
            for value in (0, 1):
                constant = table[slot][forced(node, value)]
                if constant is not None:
                    union((node, forced(node, value)), (output, forced(output, constant)))

    # A pin that shares its net with another input of the same cell can leave every output unchanged
    unchanged_cache = {}
    for fault in faults:
        instance = fault.instance
        cell = cells[instance.master]
        if fault.output or cell.ff or cell.latch or cell.is_clock_gate():
            continue
        inputs = cell.inputs()
        nets = [instance.pins[pin][0] if instance.pins.get(pin) else None for pin in inputs]
        net = nets[inputs.index(fault.pin)]
        if net is None or nets.count(net) < 2:
            continue
        sharing = tuple(nets.index(item) for item in nets)
        cache_key = (instance.master, fault.pin, fault.key[1], sharing)
        if cache_key not in unchanged_cache:
            unchanged_cache[cache_key] = _no_effect(cell, inputs, sharing, inputs.index(fault.pin), fault.key[1])
        if unchanged_cache[cache_key]:
            model.no_effect.add(fault.key)

    members = collections.defaultdict(list)
    for fault in faults:
        members[find(fault.key)].append(fault)
    model.classes = {}
    redundant = set()
    for root, group in members.items():
        group.sort(key=lambda fault: (not fault.output, fault.instance.order, fault.pin, fault.stuck))
        model.classes[group[0].key] = group
        if any(fault.key in model.no_effect for fault in group):
            redundant.add(group[0].key)
    model.no_effect = redundant

    # Units: registers, clock gates and macros by their path, other cells by the registers they feed
    unit = {}
    for instance in netlist.instances:
        if ANCHOR.match(instance.master):
            unit[instance.name] = instance.name.split(".")[0] if "." in instance.name else "(top)"
    readers = collections.defaultdict(list)
    for net, loads in sinks.items():
        source = driver.get(net)
        if source and source[0] != "port":
            for instance, pin in loads:
                if instance != "port":
                    readers[instance.name].append(source[0].name)
    queue = collections.deque(instance.name for instance in netlist.instances if instance.name in unit)
    while queue:
        name = queue.popleft()
        for source in readers.get(name, ()):
            if source not in unit:
                unit[source] = unit[name]
                queue.append(source)
    for instance in netlist.instances:
        unit.setdefault(instance.name, "(top)")
    model.unit = unit
    model.instances = instances
    model.cells = cells
    model.driver = driver
    model.sinks = sinks
    model.net_node = net_node
    return model


def trace_chains(model):
    """Every place where a chain, followed from scan_in to scan_out, leaves its description."""
    cells = model.cells
    problems = []
    for number, chain in enumerate(model.chains):
        expected = [model.instances[stage["instance"]] for stage in chain["stages"]]
        net = chain["scan_in"]
        for stage in expected:
            cell = cells[stage.master]
            pin = "SI" if cell.ff else liberty.Expression(cell.latch["data_in"]).names()[0]
            nets = stage.pins.get(pin, [])
            target = nets[0] if nets else None
            if target is None or not _reaches(model, net, target):
                problems.append(f"chain {number}: {stage.name}/{pin} is not fed from {net}")
                break
            out = cell.outputs()[0]
            net = stage.pins[out][0]
        else:
            if not _reaches(model, net, chain["scan_out"]):
                problems.append(f"chain {number}: {chain['scan_out']} is not fed from {net}")
    return problems


def _reaches(model, start, target):
    """Whether net start reaches net target through cells whose other inputs the shift holds constant."""
    net = target
    for _ in range(64):
        if net == start:
            return True
        source = model.driver.get(net)
        if source is None or source[0] == "port":
            return False
        instance, pin = source
        inputs = model.cells[instance.master].inputs()
        candidates = [instance.pins[pin][0] for pin in inputs if not _held(model, instance.pins[pin][0])]
        if len(candidates) != 1:
            return False
        net = candidates[0]
    return False


def _held(model, net):
    for _ in range(64):
        source = model.driver.get(net)
        if source is None:
            return False
        if source[0] == "port":
            return model.protocol["shift"].get(source[1]) is not None
        inputs = model.cells[source[0].master].inputs()
        if len(inputs) != 1:
            return False
        net = source[0].pins[inputs[0]][0]
    return False


def _shift_constant(model, net, depth=0):
    """Value that the shift holds on a net, or None: a held port or a tie, through single-input cells."""
    if net.startswith("1'b"):
        return int(net[-1])
    source = model.driver.get(net)
    if source is None or depth > 64:
        return None
    if source[0] == "port":
        value = model.protocol["shift"].get(source[1])
        return int(value) if value in ("0", "1") else None
    instance, pin = source
    cell = model.cells[instance.master]
    if cell.ff or cell.latch or cell.is_clock_gate() or cell.is_black_box() or len(cell.inputs()) > 1:
        return None
    values = []
    for input_pin in cell.inputs():
        value = _shift_constant(model, instance.pins[input_pin][0], depth + 1)
        if value is None:
            return None
        values.append(value)
    program = _program(cell.pins[pin]["function"], {name: slot for slot, name in enumerate(cell.inputs())})
    return evaluate(program, values)


def _inversion(model, function, inputs, values, free):
    """Inversion of a function from one free input, the others at their values: 0 or 1, None if it does not follow."""
    program = _program(function, {name: slot for slot, name in enumerate(inputs)})
    unknown = [slot for slot, value in enumerate(values) if value is None and slot != free]
    results = set()
    for row in range(1 << len(unknown)):
        for bit in (0, 1):
            trial = [0 if value is None else value for value in values]
            for index, slot in enumerate(unknown):
                trial[slot] = (row >> index) & 1
            trial[free] = bit
            results.add((bit, evaluate(program, trial)))
    low = {out for bit, out in results if bit == 0}
    high = {out for bit, out in results if bit == 1}
    if len(low) != 1 or len(high) != 1 or low == high:
        return None
    return low.pop()


def _path_inversion(model, start, target):
    """Inversion from net start to net target along the shift path, or None."""
    inversion = 0
    net = target
    for _ in range(64):
        if net == start:
            return inversion
        source = model.driver.get(net)
        if source is None or source[0] == "port":
            return None
        instance, pin = source
        cell = model.cells[instance.master]
        inputs = cell.inputs()
        nets = [instance.pins[name][0] for name in inputs]
        values = [_shift_constant(model, item) for item in nets]
        open_slots = [slot for slot, value in enumerate(values) if value is None]
        if len(open_slots) != 1 or cell.ff or cell.latch:
            return None
        step = _inversion(model, cell.pins[pin]["function"], inputs, values, open_slots[0])
        if step is None:
            return None
        inversion ^= step
        net = nets[open_slots[0]]
    return None


def chain_polarity(model):
    """For each chain, the inversion from scan_in to each flop's state and output pin, and to scan_out.

    A bit b driven on scan_in sits in flop p as state b ^ load[p], shows on
    its output pin as b ^ pin[p], and leaves scan_out as b ^ chain. A state v
    of flop p therefore leaves scan_out as v ^ load[p] ^ chain.
    """
    result = []
    for number, chain in enumerate(model.chains):
        inversion = 0
        net = chain["scan_in"]
        load, pin = [], []
        for stage in chain["stages"]:
            instance = model.instances[stage["instance"]]
            cell = model.cells[instance.master]
            inputs = cell.inputs()
            values = [_shift_constant(model, instance.pins[name][0]) if instance.pins.get(name) else None
                      for name in inputs]
            if cell.ff:
                data, function, state = "SI", cell.ff["next_state"], cell.ff["names"]
            else:
                data = liberty.Expression(cell.latch["data_in"]).names()[0]
                function, state = cell.latch["data_in"], cell.latch["names"]
            step = _path_inversion(model, net, instance.pins[data][0])
            inner = _inversion(model, function, inputs, values, inputs.index(data))
            output = cell.outputs()[0]
            operands = {state[0]: 0}
            if len(state) > 1:
                operands[state[1]] = ("not", ("name", state[0]))
            out_program = _program(cell.pins[output]["function"], operands)
            if step is None or inner is None:
                raise ValueError(f"chain {number}: no fixed polarity into {instance.name}/{data}")
            inversion ^= step ^ inner
            if cell.ff:
                load.append(inversion)
            inversion ^= evaluate(out_program, [0])
            if cell.ff:
                pin.append(inversion)
            net = instance.pins[output][0]
        step = _path_inversion(model, net, chain["scan_out"])
        if step is None:
            raise ValueError(f"chain {number}: no fixed polarity into {chain['scan_out']}")
        result.append({"load": load, "pin": pin, "chain": inversion ^ step})
    return result


# Transition faults

SLOW_TO_FALL, SLOW_TO_RISE = 0, 1
SCAN_PATH, CLOCK_PIN, FUNCTIONAL = "scan path", "clock pin", "functional"


class TransitionFault:
    __slots__ = ("instance", "pin", "rise", "key", "group")

    def __init__(self, instance, pin, rise, key, group):
        self.instance = instance
        self.pin = pin
        self.rise = rise
        self.key = key
        self.group = group

    def label(self):
        return f"{self.instance.name}/{self.pin} {'str' if self.rise else 'stf'}"


def _scan_nets(model, ports):
    """Nets of the given ports, followed through buffers and inverters."""
    nets = set(port for port in ports if port in model.sinks or port in model.driver)
    queue = collections.deque(nets)
    while queue:
        net = queue.popleft()
        for instance, pin in model.sinks.get(net, ()):
            if instance == "port":
                continue
            cell = model.cells[instance.master]
            if len(cell.inputs()) == 1 and len(cell.outputs()) == 1 and not (cell.ff or cell.latch):
                for out_net in instance.pins.get(cell.outputs()[0], []):
                    if out_net not in nets:
                        nets.add(out_net)
                        queue.append(out_net)
    return nets


def transition_faults(model, shift_enable="scan_en", scan_mode="scan_mode"):
    """Slow-to-rise and slow-to-fall faults on every pin of the stuck-at list, collapsed through buffers and inverters."""
    held_nets = _scan_nets(model, [shift_enable, scan_mode])
    scan_ports = {chain["scan_in"] for chain in model.chains} | {chain["scan_out"] for chain in model.chains}
    scan_out_gates = set()
    for chain in model.chains:
        source = model.driver.get(chain["scan_out"])
        if source and source[0] != "port":
            scan_out_gates.add(source[0].name)

    def group_of(instance, pin):
        nets = instance.pins.get(pin, [])
        net = nets[0] if nets else None
        if instance.name in model.lockups or instance.name in scan_out_gates:
            return SCAN_PATH
        if instance.name in model.scan_flops and pin in ("SI", "SE"):
            return SCAN_PATH
        if net in held_nets or net in scan_ports:
            return SCAN_PATH
        if net in model.clock_nets:
            return CLOCK_PIN
        return FUNCTIONAL

    pins = []
    seen = set()
    for fault in model.faults:
        if (fault.instance.name, fault.pin) in seen:
            continue
        seen.add((fault.instance.name, fault.pin))
        pins.append((fault.instance, fault.pin, fault.key[0]))

    faults = []
    for instance, pin, node in pins:
        group = group_of(instance, pin)
        for rise in (SLOW_TO_FALL, SLOW_TO_RISE):
            faults.append(TransitionFault(instance, pin, rise, (node, rise), group))

    # Buffers and inverters pass a transition on, inverted or not
    parent = {}

    def find(key):
        parent.setdefault(key, key)
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[max(first, second)] = min(first, second)

    pin_nodes = {(instance.name, pin): node for instance, pin, node in pins}
    for instance in model.instances.values():
        cell = model.cells[instance.master]
        if cell.is_black_box() or cell.ff or cell.latch or cell.is_clock_gate():
            continue
        if len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
            continue
        source = pin_nodes.get((instance.name, cell.inputs()[0]))
        target = pin_nodes.get((instance.name, cell.outputs()[0]))
        if source is None or target is None or model.node_kind[target] != "g":
            continue
        program = list(model.types[model.node_type[target]][0])
        if program not in ([0], [0, liberty.NOT]):
            continue
        inverted = int(program == [0, liberty.NOT])
        for rise in (SLOW_TO_FALL, SLOW_TO_RISE):
            union((source, rise), (target, rise ^ inverted))

    members = collections.defaultdict(list)
    for fault in faults:
        members[find(fault.key)].append(fault)
    classes = {}
    for group in members.values():
        group.sort(key=lambda fault: (fault.pin not in model.cells[fault.instance.master].outputs(),
                                      fault.instance.order, fault.pin, fault.rise))
        classes[group[0].key] = group
    return faults, classes


def read_procedures(path):
    """Procedures of the capture table: name to a list of pulses, each a set of clocks and its roles."""
    procedures = collections.OrderedDict()
    settings = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) == 5:
            name, pulse, time, clocks, roles = fields
            pulses = procedures.setdefault(name, [])
            if int(pulse) != len(pulses) + 1:
                raise ValueError(f"{path}:{number}: pulse {pulse} of {name} out of order")
            pulses.append({"time": float(time), "clocks": clocks.split(","), "roles": roles.split(",")})
        elif len(fields) == 2:
            settings[fields[0]] = fields[1]
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if not procedures:
        raise ValueError(f"{path}: no procedures")
    return procedures, settings


def unroll(model, pulses, path):
    """Write the time-frame expansion of the capture: one copy of the logic per pulse.

    Frame k holds the values before pulse k + 1, from the state that the
    earlier pulses left. Scan states of frame 0 are the load, those of later
    frames the captures of the frame before. Inputs, ties and unknown sources
    are shared by all frames, and each clock port takes its pulse. Only the
    captures of the last frame are observed. Returns the node of every
    one-frame node in every frame, the frames' first nodes and the loads.
    """
    clock_ports = {model.net_node[port]: port for port in model.protocol["clocks"] if port in model.net_node}
    state_sources = {node: name for name, node in model.state_node.items()}
    count = len(model.node_kind)
    shared = [node for node in range(count) if model.node_kind[node] == "s"
              and node not in clock_ports and node not in state_sources]
    per_frame = [node for node in range(count) if node not in set(shared)]
    frames = len(pulses)
    mapping = [dict() for _ in range(frames)]
    total = 0
    starts = []
    for node in shared:
        mapping[0][node] = total
        total += 1
    for frame in range(frames):
        starts.append(total if frame else 0)
        if frame:
            mapping[frame].update((node, mapping[0][node]) for node in shared)
        for node in per_frame:
            mapping[frame][node] = total
            total += 1

    lines = [None] * total
    def end(node):
        flags = model.node_end[node]
        return flags & ~END_OBSERVED | END_PORT if flags & END_OBSERVED else flags

    for node in shared:
        capture, shift = model.node_value[node]
        lines[mapping[0][node]] = f"s {capture} {capture} {end(node)} {model.node_xkind[node]}"
    for frame, pulse in enumerate(pulses):
        table = mapping[frame]
        for node in per_frame:
            if node in clock_ports:
                value = HIGH if clock_ports[node] in pulse["clocks"] else LOW
                line = f"s {value} {value} {end(node)} 0"
            elif node in state_sources:
                if frame == 0:
                    line = f"s {FREE} {FREE} 0 0"
                else:
                    before = mapping[frame - 1][model.capture_node[state_sources[node]]]
                    line = f"g {model.type_of(IDENTITY, 1)} 0 1 {before}"
            else:
                fanin = [table[item] for item in model.node_fanin[node]]
                line = f"g {model.node_type[node]} {end(node)} {len(fanin)} {' '.join(map(str, fanin))}"
            lines[table[node]] = line

    # The shift mode's observed nodes carry the output ports of every frame, so
    # that the engine can tell faults that only a port would see
    last = mapping[frames - 1]
    observed = {last[model.capture_node[name]]: "1 0" for name in model.capture_node}
    for node in range(count):
        if model.node_end[node] & END_OBSERVED:
            for frame in range(frames):
                observed.setdefault(mapping[frame][node], "0 1")
    with open(path, "w") as out:
        out.write("faultsim 1\n")
        out.write(f"types {len(model.types)}\n")
        for program, inputs in model.types:
            out.write(f"{inputs} {len(program)} {' '.join(map(str, program))}\n")
        out.write(f"nodes {total}\n")
        out.write("\n".join(lines) + "\n")
        out.write(f"observe {len(observed)}\n")
        for node in sorted(observed):
            out.write(f"{node} {observed[node]}\n")
        out.write("faults 0\nend\n")
    return mapping, starts
