#!/usr/bin/env python3
"""Heads a hand-off view with what wrote it and the commit of its sources."""
import argparse
import os
import re

COMMENT = {".lib": ("/* ", " */"), ".lef": ("# ", ""), ".sdc": ("# ", "")}
# The layout tool stamps its own name and build on the first line; the header
# takes its place, so a new tool build alone does not change the view.
TOOL_STAMP = re.compile(r"^(/\*|#) generated-by: ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="view as the layout tool wrote it")
    parser.add_argument("output")
    parser.add_argument("--title", required=True)
    parser.add_argument("--generator", required=True, help="make target and script")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--note", action="append", default=[])
    arguments = parser.parse_args()

    suffix = os.path.splitext(arguments.output)[1]
    if suffix not in COMMENT:
        parser.error(f"no comment syntax known for {suffix} files")
    if not arguments.commit.strip():
        parser.error("no commit given")
    opening, closing = COMMENT[suffix]

    lines = open(arguments.raw).read().splitlines(keepends=True)
    if lines and TOOL_STAMP.match(lines[0]):
        lines = lines[1:]
    header = [arguments.title, f"Written by {arguments.generator}", f"from commit {arguments.commit.strip()}"]
    header += arguments.note
    with open(arguments.output, "w") as output:
        output.writelines(f"{opening}{line}{closing}\n" for line in header)
        output.writelines(lines)


if __name__ == "__main__":
    main()
