#!/usr/bin/env python3
# Deliberate test bug: one input pin of a netlist instance cut from its net and tied to 0 or 1
import re
import sys

path, instance, pin, level = sys.argv[1:5]
if level not in ("0", "1"):
    sys.exit(f"tie_pin: tie to 0 or 1, not {level}")
value = f"1'b{level}"

text = open(path).read()
cell = re.search(r"\\%s(?:\$\S*)?\s+\((.*?)\);" % re.escape(instance), text, re.S)
connection = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), cell.group(1)) if cell else None
if not connection:
    sys.exit(f"tie_pin: no pin {pin} of {instance} in {path}")

start = cell.start(1) + connection.start(1)
text = text[:start] + value + text[cell.start(1) + connection.end(1):]

open(path, "w").write(text)
print(f"tie_pin: {pin} of {instance} tied to {value} in {path}, was {connection.group(1)}")
