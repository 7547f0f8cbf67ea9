#!/usr/bin/env python3
# Deliberate test bug: a register of a netlist reloads its own output, so neither reset nor logic reaches it
import re
import sys

path, instance, output = sys.argv[1:4]
text = open(path).read()
cell = re.search(r"\\%s(?:\$\S*)?\s+\((.*?)\);" % re.escape(instance), text, re.S)
data = re.search(r"\.D\(([^()]*)\)", cell.group(1)) if cell else None
if not data:
    sys.exit(f"hold_register: no D input of {instance} in {path}")
if not re.search(r"^\s*output\s+%s\s*;" % re.escape(output), text, re.M):
    sys.exit(f"hold_register: no output port {output} in {path}")

start = cell.start(1) + data.start(1)
text = text[:start] + output + text[cell.start(1) + data.end(1):]

open(path, "w").write(text)
print(f"hold_register: {instance} loads {output} in {path}")
