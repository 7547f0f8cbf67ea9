"""Flat structural Verilog and scan chain descriptions."""

import json
import pathlib
import re

TOKEN = re.compile(r"\s*(?://[^\n]*\n|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))", re.DOTALL)


class Instance:
    __slots__ = ("name", "master", "pins", "order")

    def __init__(self, name, master, order):
        self.name = name
        self.master = master
        self.pins = {}
        self.order = order


class Netlist:
    def __init__(self):
        self.name = None
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.instances = []
        self.assigns = []


def _tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        escaped, name, constant, number, symbol = match.groups()
        if escaped:
            yield escaped[1:]
        elif name:
            yield name
        elif constant:
            yield constant
        elif number:
            yield number
        elif symbol:
            yield symbol


def _constant(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if any(digit in "xXzZ" for digit in digits):
        raise ValueError(f"unknown constant {text}")
    number = int(digits, base)
    return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


def read_verilog(path, top=None):
    """The first module (or top) of a flat netlist, with every bus split into bits."""
    tokens = list(_tokens(pathlib.Path(path).read_text()))
    netlist = Netlist()
    index = 0

    def expect(symbol):
        nonlocal index
        if tokens[index] != symbol:
            raise ValueError(f"{path}: expected '{symbol}' near token {index} ({' '.join(tokens[max(0, index - 5):index + 5])})")
        index += 1

    def bits(name):
        if name in netlist.buses:
            high, low = netlist.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            result = []
            while True:
                result += expression()
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return result
        if "'" in token:
            index += 1
            return _constant(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            index += 1
            high = int(tokens[index])
            index += 1
            if tokens[index] == ":":
                low = int(tokens[index + 1])
                index += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{token}[{high}]"]
        return bits(token)

    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        index += 1
        name = tokens[index]
        if top is not None and name != top:
            continue
        netlist.name = name
        while tokens[index] != ";":
            index += 1
        index += 1
        order = 0
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                span = None
                if tokens[index] == "[":
                    span = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                names = []
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        names.append(tokens[index])
                    index += 1
                index += 1
                for port in names:
                    if span:
                        netlist.buses[port] = span
                    if keyword == "input":
                        netlist.inputs += bits(port)
                    elif keyword == "output":
                        netlist.outputs += bits(port)
                    elif keyword == "inout":
                        raise ValueError(f"{path}: inout port {port} is not supported")
                continue
            if keyword == "assign":
                index += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of {len(right)} bits to {len(left)}")
                netlist.assigns += list(zip(left, right))
                continue
            instance = Instance(tokens[index + 1], keyword, order)
            order += 1
            index += 2
            if tokens[index] == "#":
                raise ValueError(f"{path}: parameters on {instance.name} are not supported")
            expect("(")
            while tokens[index] != ")":
                expect(".")
                pin = tokens[index]
                index += 1
                expect("(")
                instance.pins[pin] = [] if tokens[index] == ")" else expression()
                expect(")")
                if tokens[index] == ",":
                    index += 1
            expect(")")
            expect(";")
            netlist.instances.append(instance)
        return netlist
    raise ValueError(f"{path}: no module {top or ''}")


def read_chains(path):
    """Scan chains in shift order, from a folder of chain_NN.txt or the JSON chain description.

    Each chain is a dict with scan_in, scan_out and stages, and each stage a
    dict with instance, kind (flop or lockup), clock and inverting.
    """
    path = pathlib.Path(path)
    if path.suffix == ".json":
        data = json.loads(path.read_text())
        result = []
        for chain in data["chains"]:
            # a lockup latch sits in front of the cell at its position
            lockups = {item["position"]: item for item in chain.get("lockups", [])}
            stages = []
            for cell in sorted(chain["cells"], key=lambda item: item["position"]):
                if cell["position"] in lockups:
                    latch = lockups.pop(cell["position"])
                    stages.append({"instance": latch["instance"], "kind": "lockup", "clock": latch["clock"],
                                   "inverting": False})
                stages.append({"instance": cell["instance"], "kind": "flop", "clock": cell["clock"],
                               "inverting": True})
            if lockups or chain.get("length", len(chain["cells"])) != len(chain["cells"]):
                raise ValueError(f"{path}: chain {chain.get('index')} has lockups or a length that its cells do not match")
            result.append({"scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "stages": stages})
        if not result:
            raise ValueError(f"{path}: no chains")
        return result

    files = sorted(path.glob("chain_*.txt"))
    if not files:
        raise ValueError(f"{path}: no chain_NN.txt")
    result = []
    for number, file in enumerate(files):
        stages = []
        scan_out = None
        for line_number, line in enumerate(file.read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{file}:{line_number}: expected five fields")
            position, name, kind, clock, inverting = fields
            if kind == "port":
                scan_out = name
                continue
            if kind not in ("flop", "lockup"):
                raise ValueError(f"{file}:{line_number}: unknown kind {kind}")
            stages.append({"instance": name.replace("\\", ""), "kind": kind, "clock": clock,
                           "inverting": inverting == "1"})
        if scan_out is None:
            raise ValueError(f"{file}: no scan_out port")
        result.append({"scan_in": f"scan_in[{number}]", "scan_out": scan_out, "stages": stages})
    return result
