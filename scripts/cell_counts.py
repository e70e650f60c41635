#!/usr/bin/env python3
# Seille-EQ cell counts over the logic

import argparse
import os
import re
import sys

platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_files = [os.path.join(platform_dir, "lef", name) for name in
             ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
              "asap7sc7p5t_28_R_1x_220121a.lef", "fakeregfile_64x64.lef"]]

# Names that the flow gives the cells it adds
# Hold repair names its buffers hold<N>, the scan shift repair of the routed
# layout eco_shift_hold_<N>, and the clock tree builder its buffers
# clkbuf_<...>.
hold_repair = re.compile(r"^hold\d+$")
hold_shift = re.compile(r"^eco_shift_hold_\d+$")
clock_buffer = re.compile(r"^clkbuf_")
spare = re.compile(r"^spare_\d+_\w+$")

parser = argparse.ArgumentParser(description="Count the cells of routed layouts over the logic alone")
parser.add_argument("layouts", nargs="+", metavar="[LABEL=]DEF", help="routed DEF, with a column label")
arguments = parser.parse_args()


def fail(message):
    print(f"cell counts: {message}")
    sys.exit(1)


# Read cell sizes and classes from the LEF views
sizes = {}
classes = {}
for file in lef_files:
    if not os.path.isfile(file):
        fail(f"{file} is missing")
    name = None
    with open(file) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) >= 2:
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name] = float(words[1]) * float(words[3])


# Count one layout
def count(def_file):
    if not os.path.isfile(def_file):
        fail(f"{def_file} is missing")
    figures = dict.fromkeys(["logic", "logic_area", "hold_repair", "hold_shift", "clock", "macros", "macro_area",
                             "spares", "spare_area", "taps", "fillers"], 0)
    listed = None
    read = 0
    with open(def_file) as handle:
        for line in handle:
            if listed is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    listed = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words[:1] != ["-"]:
                continue
            read += 1
            name, master = words[1].replace("\\", ""), words[2]
            if master not in classes or master not in sizes:
                fail(f"{def_file}: {name} is of {master}, which no view describes")
            kind = classes[master]
            if kind == "CORE SPACER":
                figures["fillers"] += 1
            elif kind == "CORE WELLTAP":
                figures["taps"] += 1
            elif kind.startswith("BLOCK"):
                figures["macros"] += 1
                figures["macro_area"] += sizes[master]
            elif spare.match(name):
                figures["spares"] += 1
                figures["spare_area"] += sizes[master]
            else:
                figures["logic"] += 1
                figures["logic_area"] += sizes[master]
                figures["hold_repair"] += bool(hold_repair.match(name))
                figures["hold_shift"] += bool(hold_shift.match(name))
                figures["clock"] += bool(clock_buffer.match(name))
    if listed is None or read != listed or read == 0:
        fail(f"{def_file}: {read} components read, {listed} listed")
    print(f"cell counts: {read} components in {def_file}")
    return figures


columns = []
for layout in arguments.layouts:
    label, _, path = layout.rpartition("=")
    columns.append((label or os.path.basename(path), count(path)))

# Print the table
rows = [
    ("logic cells", lambda f: f"{f['logic']:,}"),
    ("hold buffers", lambda f: f"{f['hold_repair'] + f['hold_shift']:,}"),
    ("  by hold repair", lambda f: f"{f['hold_repair']:,}"),
    ("  by the shift repair", lambda f: f"{f['hold_shift']:,}"),
    ("clock buffers", lambda f: f"{f['clock']:,}"),
    ("logic area (um2)", lambda f: f"{f['logic_area']:,.1f}"),
    ("spare cells", lambda f: f"{f['spares']:,}"),
    ("spare area (um2)", lambda f: f"{f['spare_area']:,.1f}"),
    ("macros", lambda f: f"{f['macros']:,}"),
    ("macro area (um2)", lambda f: f"{f['macro_area']:,.1f}"),
    ("taps, left out", lambda f: f"{f['taps']:,}"),
    ("fillers, left out", lambda f: f"{f['fillers']:,}"),
]
width = max(14, *(len(label) + 2 for label, _ in columns))
print(f"{'figure':<24}" + "".join(f"{label:>{width}}" for label, _ in columns))
for title, value in rows:
    print(f"{title:<24}" + "".join(f"{value(figures):>{width}}" for _, figures in columns))
