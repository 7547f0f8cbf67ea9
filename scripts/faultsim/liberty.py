"""Cell functions and pin directions read from Liberty files."""

import gzip
import pathlib
import re

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*("([^"]*)"|[^;]*?)\s*;')
KEPT = {
    "direction", "function", "clock", "state_function", "clock_gate_enable_pin",
    "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin",
    "clocked_on", "next_state", "clear", "preset", "clear_preset_var1",
    "clear_preset_var2", "data_in", "enable", "clock_gating_integrated_cell",
}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = set()
        self.ff = None
        self.latch = None
        self.statetable = False
        self.attributes = {}

    def inputs(self):
        if not hasattr(self, "_inputs"):
            self._inputs = [pin for pin, data in self.pins.items() if data.get("direction") == "input"]
        return self._inputs

    def outputs(self):
        if not hasattr(self, "_outputs"):
            self._outputs = [pin for pin, data in self.pins.items() if data.get("direction") == "output"]
        return self._outputs

    def is_black_box(self):
        if not hasattr(self, "_black_box"):
            self._black_box = not (self.ff or self.latch or self.statetable) and not any(
                "function" in self.pins[pin] for pin in self.outputs())
        return self._black_box

    def is_clock_gate(self):
        return "clock_gating_integrated_cell" in self.attributes


def _open(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read(paths, wanted=None):
    """Cells of the given files, only those named in wanted when it is given."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with _open(path) as handle:
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                group = GROUP.match(line) if opened else None
                if group:
                    kind = group.group(1)
                    argument = group.group(2).strip().strip('"')
                    target = None
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                        if wanted is None or argument in wanted:
                            cell = Cell(argument)
                            cells[argument] = cell
                            target = cell.attributes
                    elif cell is not None and len(stack) == 2:
                        if kind in ("pin", "bus"):
                            target = cell.pins.setdefault(argument, {})
                            if kind == "bus":
                                cell.buses.add(argument)
                        elif kind in ("ff", "latch"):
                            target = {"names": [name.strip().strip('"') for name in argument.split(",")]}
                            setattr(cell, kind, target)
                        elif kind == "statetable":
                            cell.statetable = True
                    stack.append(target)
                    opened -= 1
                for _ in range(opened):
                    stack.append(None)
                for _ in range(closed):
                    if stack:
                        stack.pop()
                if len(stack) < 2:
                    cell = None
                if opened or closed or group or not stack or stack[-1] is None:
                    continue
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) in KEPT:
                    value = attribute.group(3) if attribute.group(3) is not None else attribute.group(2)
                    stack[-1][attribute.group(1)] = value.strip()
    return cells


def library_files(folder, cells):
    """The kit's TT files that can hold the given cell names, and the macro files."""
    folder = pathlib.Path(folder)
    thresholds = set()
    macros = set()
    for name in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", name)
        if match:
            thresholds.add({"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)])
        else:
            macros.add(name)
    paths = []
    for threshold in sorted(thresholds):
        paths += sorted(folder.glob(f"asap7sc7p5t_*_{threshold}_TT_nldm_*.lib*"))
    for name in sorted(macros):
        paths += sorted(folder.glob(f"{name}.lib"))
    return [path for path in paths if "FAKE" not in path.name]


# Boolean expressions of the Liberty function syntax, compiled for the engine:
# operands 0 to 31 push an input, then the constants and operators below.
PUSH_0, PUSH_1, PUSH_X, NOT, AND, OR, XOR = 32, 33, 34, 35, 36, 37, 38
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                if text[position:].strip():
                    raise ValueError(f"cannot read function '{text}'")
                break
            token = match.group(1)
            # juxtaposed operands mean AND
            if self.tokens and self.tokens[-1] not in "!*&+|^(" and token not in "'*&+|^)":
                self.tokens.append("*")
            self.tokens.append(token)
            position = match.end()
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function '{text}'")

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _or(self):
        node = self._and()
        while self._peek() in ("+", "|"):
            self._take()
            node = ("or", node, self._and())
        return node

    def _and(self):
        node = self._xor()
        while self._peek() in ("*", "&"):
            self._take()
            node = ("and", node, self._xor())
        return node

    def _xor(self):
        node = self._unary()
        while self._peek() == "^":
            self._take()
            node = ("xor", node, self._unary())
        return node

    def _unary(self):
        token = self._peek()
        if token == "!":
            self._take()
            node = ("not", self._unary())
        elif token == "(":
            self._take()
            node = self._or()
            if self._take() != ")":
                raise ValueError(f"unbalanced function '{self.text}'")
        elif token is None:
            raise ValueError(f"function '{self.text}' ends early")
        else:
            self._take()
            node = ("const", int(token)) if token in ("0", "1") else ("name", token)
        while self._peek() == "'":
            self._take()
            node = ("not", node)
        return node

    def names(self):
        found = []

        def walk(node):
            if node[0] == "name":
                if node[1] not in found:
                    found.append(node[1])
            elif node[0] != "const":
                for child in node[1:]:
                    walk(child)

        walk(self.tree)
        return found


def compile_tree(tree, operands):
    """Bytecode for a tree; operands maps a name to an input slot or to 'X'."""
    program = []

    def emit(node):
        kind = node[0]
        if kind == "const":
            program.append(PUSH_1 if node[1] else PUSH_0)
        elif kind == "name":
            slot = operands[node[1]]
            if isinstance(slot, tuple):
                emit(slot)
            elif slot == "X":
                program.append(PUSH_X)
            else:
                program.append(slot)
        elif kind == "not":
            emit(node[1])
            program.append(NOT)
        else:
            emit(node[1])
            emit(node[2])
            program.append({"and": AND, "or": OR, "xor": XOR}[kind])

    emit(tree)
    return program
