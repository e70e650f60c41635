#!/usr/bin/env python3
# Seille-EQ spare cell reach

import argparse
import math
import os
import re
import sys

platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
vt_tags = ["L", "SL", "R"]
group_tags = {"inv0", "inv1", "nand0", "nand1", "nor0", "nor1", "aoi", "oai", "xor", "buf", "dff0", "dff1", "tie"}
spare_name = re.compile(r"^spare_(\d+)_(\w+)$")

parser = argparse.ArgumentParser(description="Largest distance from a logic cell to its nearest spare group")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--limit", type=float, required=True, help="largest allowed distance in um")
parser.add_argument("--drop-every", type=int, default=0, help="leave out every Nth group (negative test)")
parser.add_argument("--inventory", help="spare inventory that must list exactly the spares of the DEF")
arguments = parser.parse_args()


def fail(item, message):
    print(f"FAIL {item}: {message}")
    sys.exit(1)


# Read cell sizes and classes from the LEF views
sizes = {}
classes = {}
lef_files = [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
for file in lef_files:
    if not os.path.isfile(file):
        fail("views", f"{file} is missing")
    name = None
    with open(file) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) >= 2:
                name = words[1]
            elif name and words[:1] == ["CLASS"]:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))

# Read the placed components
if not os.path.isfile(arguments.def_file):
    fail("def", f"{arguments.def_file} is missing")
units = 1000.0
components = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(arguments.def_file) as def_file:
    inside = False
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
print(f"reach: read {len(components)} placed components from {arguments.def_file}")

# Compare the spares with the inventory
# The inventory gives each spare's origin in um and its orientation in the
# database's names.
def_orients = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
if arguments.inventory:
    if not os.path.isfile(arguments.inventory):
        fail("inventory", f"{arguments.inventory} is missing")
    listed = {}
    with open(arguments.inventory) as inventory:
        for line in inventory:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            match = spare_name.match(fields[0])
            if len(fields) != 6 or not match or match.group(1) != fields[5]:
                fail("inventory", f"unread line in {arguments.inventory}: {line.strip()}")
            listed[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), fields[4])
    placed = {name: (master, x, y, def_orients.get(orient, orient))
              for name, master, x, y, orient in components if spare_name.match(name)}
    missing = sorted(set(listed) - set(placed))
    unlisted = sorted(set(placed) - set(listed))
    differing = sorted(name for name in set(listed) & set(placed)
                       if listed[name][0] != placed[name][0] or listed[name][3] != placed[name][3]
                       or abs(listed[name][1] - placed[name][1]) > 0.0015 or abs(listed[name][2] - placed[name][2]) > 0.0015)
    text = (f"{len(listed)} spares in {arguments.inventory}, {len(placed)} in the layout, {len(missing)} not placed "
            f"{missing[:3]}, {len(unlisted)} not listed {unlisted[:3]}, {len(differing)} with another cell or place "
            f"{differing[:3]}")
    if missing or unlisted or differing or not listed:
        fail("inventory", text)
    print(f"PASS inventory: {text}")


# Centre of a cell, whose rotated sides swap
def centre(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# Sort logic cells from spares
# Macros, fillers and taps are left out, as the sign-off count of placed
# cells leaves them out.
logic = []
groups = {}
for name, master, x, y, orient in components:
    match = spare_name.match(name)
    if match:
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = centre(master, x, y, orient)
        continue
    if master not in classes:
        continue
    if classes[master] in ("CORE SPACER", "CORE WELLTAP"):
        continue
    logic.append((name, centre(master, x, y, orient)))
print(f"reach: {len(logic)} logic cells, {len(groups)} spare groups")
if not groups:
    fail("groups", "no spare_* cells in the layout")
for group, cells in sorted(groups.items()):
    if set(cells) != group_tags:
        fail("groups", f"group {group} has {' '.join(sorted(cells))}")

# Take each group's centre
# The negative test leaves out every Nth group here.
centres = []
for group, cells in sorted(groups.items()):
    if arguments.drop_every and group % arguments.drop_every == 0:
        continue
    x = sum(point[0] for point in cells.values()) / len(cells)
    y = sum(point[1] for point in cells.values()) / len(cells)
    centres.append((group, x, y))
if arguments.drop_every:
    print(f"reach: every group whose number divides by {arguments.drop_every} left out, {len(centres)} kept")

# Measure the distance from each logic cell to its nearest group
worst = (0.0, "", (0.0, 0.0), None)
for name, (x, y) in logic:
    distance, group = min((math.hypot(x - group_x, y - group_y), group) for group, group_x, group_y in centres)
    if distance > worst[0]:
        worst = (distance, name, (x, y), group)
distance, name, (x, y), group = worst
text = f"{distance:.2f} um from {name} at ({x:.2f}, {y:.2f}) to group {group}, limit {arguments.limit:.2f} um"
if distance > arguments.limit:
    fail("reach", text)
print(f"PASS reach: {text}")
