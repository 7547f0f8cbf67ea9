#!/usr/bin/env python3
"""Table of a clock-tree trial: one row a setting, from each session's log."""

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"cts_trial_table: {message}")


def trials(path):
    rows = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 4 or not fields[1].isdigit():
            fail(f"{path}: '{line.strip()}' is not 'label | direct gates up to | settings | reason'")
        rows.append(fields)
    if not rows:
        fail(f"{path}: no trials")
    return rows


def figures(log):
    if not os.path.isfile(log):
        fail(f"missing log {log}")
    text = open(log).read()
    found = {}
    match = re.search(r"^cts: (\d+) clock gates drive their registers straight", text, re.M)
    found["direct"] = int(match.group(1)) if match else None
    match = re.search(r"^cts-trial: buffers (.*), (\d+) drive registers$", text, re.M)
    if match:
        counts = [int(count) for count in re.findall(r"\S+ (\d+)", match.group(1))]
        found["buffers"] = sum(counts)
        found["leaves"] = int(match.group(2))
    match = re.search(r"^cts: balanced, slow corner, clk_core mean arrival ([\d.]+) ps", text, re.M)
    if match:
        found["insertion"] = float(match.group(1))
    match = re.search(r"CTS-0901\]\s+Latency ([\d.]+) - ([\d.]+) ps, skew ([\d.]+) ps, largest slew at a register ([\d.]+) ps", text)
    if match:
        found["latency"] = f"{float(match.group(1)):.0f} to {float(match.group(2)):.0f}"
        found["skew_builder"] = float(match.group(3))
        found["slew"] = float(match.group(4))
    match = re.search(r"CTS-0928\] By the timer the registers of clk_core lie ([\d.]+) ps apart", text)
    if match:
        found["spread"] = float(match.group(1))
    match = re.search(r"^Clock\s+\S+\s+\S+\s+\S+\s+([\d.e+-]+)\s", text, re.M)
    if match:
        found["clock_mw"] = float(match.group(1)) * 1e3
    match = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+([\d.e+-]+)\s", text, re.M)
    if match:
        found["total_mw"] = float(match.group(1)) * 1e3
    match = re.search(r"^cts-trial: worst register slew behind a direct gate ([\d.]+) ps", text, re.M)
    if match:
        found["direct_slew"] = float(match.group(1))
    missing = [key for key in ("buffers", "leaves", "insertion", "latency", "skew_builder", "slew", "spread", "clock_mw") if key not in found]
    if missing:
        fail(f"{log}: no {', '.join(missing)} (did the session end early?)")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", required=True)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    rows = []
    for label, gates, settings, reason in trials(args.trials):
        rows.append((label, f"gates up to {gates} direct, " + (settings or "no tree settings"), reason, figures(os.path.join(args.logs, f"{label}.log"))))

    header = ["setting", "direct gates", "tree buffers", "leaf drivers", "mean insertion SS (ps)",
              "builder latency (ps)", "builder skew (ps)", "register spread (ps)", "leaf slew (ps)", "direct slew (ps)",
              "clock power TT (mW)"]
    table = [header]
    for label, _, _, found in rows:
        table.append([label, "--" if found["direct"] is None else str(found["direct"]), str(found["buffers"]),
                      str(found["leaves"]), f"{found['insertion']:.1f}", found["latency"], f"{found['skew_builder']:.1f}",
                      f"{found['spread']:.1f}", f"{found['slew']:.1f}",
                      f"{found['direct_slew']:.1f}" if "direct_slew" in found else "--", f"{found['clock_mw']:.2f}"])
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()
    for label, settings, reason, _ in rows:
        print(f"- {label} ({settings}): {reason}")


if __name__ == "__main__":
    main()
