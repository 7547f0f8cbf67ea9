#!/usr/bin/env python3
# Deliberate test bug: the first gate after an input port's buffers replaced by its dual
import re
import sys

DUALS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2xp5": "NOR2xp33", "NOR2xp33": "NAND2xp5",
         "AND3x1": "OR3x1", "OR3x1": "AND3x1", "AO21x1": "OA21x2", "OA21x2": "AO21x1"}

path, port = sys.argv[1:3]
text = open(path).read()
cells = list(re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S))

net = port
gate = None
for _ in range(8):
    loads = [cell for cell in cells if re.search(r"\.[A-Z]\w*\(%s\)" % re.escape(net), cell.group(3))
             and not re.search(r"\.(Y|QN?)\(%s\)" % re.escape(net), cell.group(3))]
    if len(loads) != 1:
        break
    if not loads[0].group(1).startswith("BUF"):
        gate = loads[0]
        break
    net = re.search(r"\.Y\(([^()]*)\)", loads[0].group(3)).group(1)

master = re.match(r"(\w+?)_ASAP7_75t_(\w+)$", gate.group(1)) if gate else None
if not master or master.group(1) not in DUALS:
    sys.exit(f"swap_gate: no single gate with a dual behind {port} in {path}")

dual = f"{DUALS[master.group(1)]}_ASAP7_75t_{master.group(2)}"
text = text[:gate.start(1)] + dual + text[gate.end(1):]

open(path, "w").write(text)
print(f"swap_gate: {gate.group(2)} behind {port} is now {dual} in {path}")
