#!/usr/bin/env python3
"""Cell count of a synthesized level, from the yosys stat report."""

import re
import sys


def read_counts(path):
    counts = {}
    in_table = False
    for line in open(path):
        if line.startswith("=== "):
            in_table = True
            continue
        match = re.match(r"\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\w+|fake\w+|port_pair)\s*$", line)
        if in_table and match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    area = None
    for line in open(path):
        found = re.search(r"Chip area for (?:top )?module '\\\\?(\w+)': ([\d.]+)", line)
        if found:
            area = float(found.group(2))
    return counts, area


def main():
    counts, area = read_counts(sys.argv[1])
    if not counts:
        sys.exit(f"no cells found in {sys.argv[1]}")

    groups = {"flops": 0, "clock gates": 0, "buffers and inverters": 0, "other logic": 0, "macros": 0}
    for cell, number in counts.items():
        if re.match(r"(DFF|SDF)", cell):
            groups["flops"] += number
        elif cell.startswith("ICG"):
            groups["clock gates"] += number
        elif re.match(r"(BUF|INV)", cell):
            groups["buffers and inverters"] += number
        elif cell.startswith("fake") or cell == "port_pair":
            groups["macros"] += number
        else:
            groups["other logic"] += number

    standard = sum(number for name, number in groups.items() if name != "macros")
    for name, number in groups.items():
        print(f"{name:24s} {number:8d}")
    print(f"{'standard cells':24s} {standard:8d}")
    if area is not None:
        print(f"{'area um2 (with macros)':24s} {area:8.0f}")


if __name__ == "__main__":
    main()
