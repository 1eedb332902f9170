#!/usr/bin/env python3
"""Parasitics with one clock net spoiled."""
# Usage: tests/cases/clock_report_bad_spef.py SPEF OUT NET [--resistance-scale N]
# Writes a copy of a SPEF without the net's section, as a truncated or foreign
# extraction would leave it, or with the net's resistances scaled, which
# clocks every register on that net late. scripts/clock_report.tcl must fail
# when CLOCK_REPORT_SPEF names either copy.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("out")
parser.add_argument("net")
parser.add_argument("--resistance-scale", type=float)
args = parser.parse_args()

# Find the net's index in the name map
index = None
with open(args.spef) as stream:
    for line in stream:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[1] == args.net:
            index = fields[0]
            break
if index is None:
    sys.exit(f"clock_report_bad_spef: {args.net} is not in the name map of {args.spef}")

# Copy the file, dropping or scaling the net's section
changed = 0
inside = False
in_resistances = False
with open(args.spef) as stream, open(args.out, "w") as out:
    for line in stream:
        if line.startswith("*D_NET"):
            inside = line.split()[1] in (index, args.net)
            in_resistances = False
        if inside:
            if args.resistance_scale is None:
                changed += 1
                inside = not line.startswith("*END")
                continue
            if line.startswith("*RES"):
                in_resistances = True
            elif line.startswith("*"):
                in_resistances = False
            else:
                fields = line.split()
                if in_resistances and len(fields) == 4 and re.match(r"^\d+$", fields[0]):
                    fields[3] = f"{float(fields[3]) * args.resistance_scale:g}"
                    line = " ".join(fields) + "\n"
                    changed += 1
            if line.startswith("*END"):
                inside = False
        out.write(line)

if not changed:
    sys.exit(f"clock_report_bad_spef: no section of {args.net} found")
action = "dropped" if args.resistance_scale is None else f"scaled by {args.resistance_scale:g} in"
print(f"clock_report_bad_spef: {changed} lines of {args.net} ({index}) {action} {args.out}")
