#!/usr/bin/env python3
# Deliberate test bug: one macro of a placed DEF turned by 90 degrees
import re
import sys

TURNED = {"N": "W", "S": "E", "FN": "FW", "FS": "FE"}

path, instance = sys.argv[1:3]
pattern = re.compile(r"^(\s*-\s+%s\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)(\s*;)" % re.escape(instance))

lines = open(path).readlines()
turned = 0
for number, line in enumerate(lines):
    match = pattern.match(line)
    if match and match.group(2) in TURNED:
        lines[number] = match.group(1) + TURNED[match.group(2)] + match.group(3) + line[match.end():]
        turned += 1
if turned != 1:
    sys.exit(f"turn_macro: {instance} is not placed upright exactly once in {path}")

open(path, "w").writelines(lines)
print(f"turn_macro: {instance} turned by 90 degrees in {path}")
