#!/usr/bin/env python3
# Seille-EQ power parts beside the sign-off record

import csv
import json
import os
import sys

parts = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "leakage_power_mw"]


def fail(message):
    print(f"record power parts: FAIL {message}")
    sys.exit(1)


# Read the command line
# record_power_parts.py PARTS_CSV RECORD_CSV SIGNOFF_DIR NAME...: each
# NAME's report.json lies in SIGNOFF_DIR/NAME. The parts go into a file of
# their own, since the sign-off command's record check fails on recorded
# figures that it does not measure.
if len(sys.argv) < 5:
    fail("usage: record_power_parts.py PARTS_CSV RECORD_CSV SIGNOFF_DIR NAME...")
parts_file, record, signoff_dir, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]


def read_table(path):
    with open(path, newline="") as stream:
        table = list(csv.reader(stream))
    if not table or table[0] != ["name", "figure", "value"]:
        fail(f"{path} does not start with the header name,figure,value")
    for number, row in enumerate(table[1:], 2):
        if len(row) != 3:
            fail(f"{path} line {number}: cannot read {row}")
    return table


# Read the record and the parts
if not os.path.isfile(record):
    fail(f"{record} is missing")
recorded = read_table(record)
if any(row[1] in parts for row in recorded[1:]):
    fail(f"{record} holds power parts, which its record check does not measure")
rows = read_table(parts_file) if os.path.isfile(parts_file) else [["name", "figure", "value"]]

# Set each level's parts from its report
for name in names:
    report = os.path.join(signoff_dir, name, "report.json")
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    with open(report) as stream:
        figures = json.load(stream).get("figures", {})
    if not any(row[0] == name for row in recorded[1:]):
        fail(f"{record} has no row of {name}, which the sign-off command records first")
    for part in parts:
        if not isinstance(figures.get(part), (int, float)):
            fail(f"{report} gives no {part}")
        value = f"{figures[part]:.6g}"
        found = [row for row in rows[1:] if row[0] == name and row[1] == part]
        if found:
            found[0][2] = value
        else:
            rows.append([name, part, value])
    print(f"record power parts: {name}, " + ", ".join(f"{part} {figures[part]:.3f}" for part in parts))

# Write the record, rows sorted as the command writes them
rows[1:] = sorted(rows[1:], key=lambda row: (row[0], row[1]))
with open(parts_file, "w", newline="") as stream:
    csv.writer(stream, lineterminator="\n").writerows(rows)
print(f"record power parts: wrote {parts_file}, {len(names)} levels")
