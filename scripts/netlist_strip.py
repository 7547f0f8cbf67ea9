#!/usr/bin/env python3
"""Copy of a flat netlist with some output ports made internal, and physical-only cells left out."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], help="output port to turn into a wire")
    parser.add_argument("--drop-cell", action="append", default=[], help="cell master without pins to leave out")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Port list of the top
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.MULTILINE | re.DOTALL)
    if not header:
        sys.exit(f"netlist_strip: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in args.remove_port:
        if port not in ports:
            sys.exit(f"netlist_strip: {args.top} has no port {port}")
        ports.remove(port)
    text = text[: header.start(1)] + ",\n    ".join(ports) + text[header.end(1) :]

    # Declarations become wires
    for port in args.remove_port:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.MULTILINE)
        text, count = pattern.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit(f"netlist_strip: no output declaration of {port}")

    # Physical-only cells
    dropped = 0
    for master in args.drop_cell:
        pattern = re.compile(r"^\s*%s\s+\S+\s*\(\s*\)\s*;\n" % re.escape(master), re.MULTILINE)
        text, count = pattern.subn("", text)
        dropped += count

    open(args.output, "w").write(text)
    print(f"netlist_strip: {len(args.remove_port)} ports made internal, {dropped} cells left out, in {args.output}")


if __name__ == "__main__":
    main()
