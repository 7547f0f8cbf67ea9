#!/usr/bin/env python3
# Deliberate test bugs for check-views: a copy of a hand-off view with one arc scaled, one pin moved or one inner pin named
import argparse
import os
import re
import sys


def scale_arc(text, pin, scale):
    """Scales the delay tables of the pin's first late clock-to-output arc."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"plant_views_fault: no pin {pin}")
    stop = text.find("\n    }\n", start)
    for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", text[start:stop], re.S):
        body = timing.group(1)
        if "rising_edge" in body and "sdf_cond" not in body:
            break
    else:
        sys.exit(f"plant_views_fault: pin {pin} has no late clock-to-output arc")
    begin, end = start + timing.start(1), start + timing.end(1)

    def scaled(match):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) * scale:.2f}", match.group(2))
        return match.group(1) + values

    body = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?\))", scaled, text[begin:end], flags=re.S)
    return text[:begin] + body + text[end:]


def move_pin(text, pin, shift):
    """Moves every shape of the pin along x."""
    match = re.search(r"^(\s*PIN %s\s*$.*?^\s*END %s\s*$)" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
    if not match:
        sys.exit(f"plant_views_fault: no pin {pin}")

    def moved(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
        return f"RECT  {x1 + shift:.3f} {y1:.3f} {x2 + shift:.3f} {y2:.3f} ;"

    body = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", moved, match.group(1))
    return text[:match.start(1)] + body + text[match.end(1):]


def name_inner_pin(text, port):
    """Refers one input delay of the port to a register clock pin inside the block."""
    pattern = r"^(set_input_delay .*?)(\[get_ports \{%s\}\])$" % re.escape(port)
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"plant_views_fault: no input delay on {port}")
    inner = "-reference_pin [get_pins {u_tap.tdo$_DFF_NN0_/CLK}] "
    return text[:match.start(2)] + inner + text[match.start(2):]


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a hand-off view with one deliberate fault.")
    parser.add_argument("fault", choices=["liberty", "lef", "sdc"])
    parser.add_argument("view")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--scale", type=float, default=1.05)
    parser.add_argument("--shift", type=float, default=0.048)
    arguments = parser.parse_args()

    text = open(arguments.view).read()
    if arguments.fault == "liberty":
        text = scale_arc(text, arguments.pin, arguments.scale)
    elif arguments.fault == "lef":
        text = move_pin(text, arguments.pin, arguments.shift)
    else:
        text = name_inner_pin(text, arguments.pin)
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    open(arguments.output, "w").write(text)
    print(f"plant_views_fault: {arguments.fault} fault at {arguments.pin} in {arguments.output}")


if __name__ == "__main__":
    main()
