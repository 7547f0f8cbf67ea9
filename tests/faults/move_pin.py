#!/usr/bin/env python3
# Deliberate test bug: one block pin of a DEF moved to the opposite edge of the die
import re
import sys

path, pin = sys.argv[1:3]
text = open(path).read()
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

pins = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
entry = re.search(r"^\s*- %s \+ NET .*?;" % re.escape(pin), pins.group(0), re.S | re.M) if pins else None
place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry.group(0)) if entry else None
if not place:
    sys.exit(f"move_pin: no placed pin {pin} in {path}")

x, y = int(place.group(2)), int(place.group(3))
west_or_east = min(x - die[0], die[2] - x) <= min(y - die[1], die[3] - y)
if west_or_east:
    x = die[0] + die[2] - x
else:
    y = die[1] + die[3] - y
moved = entry.group(0).replace(place.group(0), f"+ {place.group(1)} ( {x} {y} )")
start = pins.start() + entry.start()
text = text[:start] + moved + text[start + len(entry.group(0)):]

open(path, "w").write(text)
print(f"move_pin: {pin} moved to ( {x} {y} ) in {path}")
