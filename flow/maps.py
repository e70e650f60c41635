# Seille-EQ density and congestion maps

import argparse
import os
import struct
import sys
import zlib

platform_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
vt_tags = ["L", "SL", "R"]
macro_master = "fakeregfile_64x64"
routing_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
macro_color = (30, 30, 30)
empty_color = (225, 225, 225)
over_color = (200, 0, 200)


def fail(message):
    print(f"maps: FAIL {message}")
    sys.exit(1)


# Read the cell sizes and the routing pitches from the LEF views
def read_lef():
    files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
    files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
    files.append(os.path.join(platform_dir, "lef", f"{macro_master}.lef"))
    masters = {}
    for path in files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"block": False, "size": None}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["block"] = words[1].rstrip(";") == "BLOCK"
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


# Read the core, rows, cells and tracks of a DEF, in um
def read_def(path, masters):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    units = None
    rows = []
    cells = []
    macros = []
    pitches = {}
    sites = {"asap7sc7p5t": (0.054, 0.270)}
    with open(path) as handle:
        text = handle.read()
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < start:
        fail(f"{path} has no COMPONENTS section")
    for statement in text[:start].replace("\n", " ").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            site = sites.get(words[2])
            if site is None or units is None:
                fail(f"{path}: cannot read row '{statement.strip()}'")
            x, y = float(words[3]) / units, float(words[4]) / units
            count_x, count_y = int(words[7]), int(words[9])
            rows.append((x, y, x + count_x * site[0], y + count_y * site[1]))
        elif words[0] == "TRACKS" and words[-1] in routing_layers:
            pitches.setdefault(words[-1], {})[words[1]] = float(words[6]) / units
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        master = masters.get(words[2])
        if words[0] != "-" or master is None or master["size"] is None:
            fail(f"{path}: cannot read component '{statement.strip()}'")
        if "(" not in words:
            continue
        at = words.index("(")
        x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
        width, height = master["size"]
        if words[at + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        (macros if master["block"] else cells).append((x, y, x + width, y + height))
    if not rows or not cells:
        fail(f"{path}: no rows or no cells read")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return core, rows, cells, macros, pitches


# Spread boxes over a grid of square bins
def spread(boxes, core, size, columns, lines):
    grid = [[0.0] * lines for _ in range(columns)]
    for x0, y0, x1, y1 in boxes:
        for i in range(max(0, int((x0 - core[0]) / size)), min(columns, int((x1 - core[0]) / size) + 1)):
            left = core[0] + i * size
            width = min(x1, left + size) - max(x0, left)
            if width <= 0:
                continue
            for j in range(max(0, int((y0 - core[1]) / size)), min(lines, int((y1 - core[1]) / size) + 1)):
                bottom = core[1] + j * size
                height = min(y1, bottom + size) - max(y0, bottom)
                if height > 0:
                    grid[i][j] += width * height
    return grid


# Colour a fraction from blue through green to yellow at the limit, then red
def ramp(value, limit):
    if value > 1.0:
        return over_color
    stops = [(0.0, (40, 60, 200)), (limit * 0.5, (40, 170, 90)), (limit, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if value <= high:
            share = 0.0 if high == low else (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_color, high_color))
    return stops[-1][1]


# Write a picture of bins, north up, with the macros outlined
def write_png(path, colours, core, size, macros, scale):
    columns, lines = len(colours), len(colours[0])
    width, height = columns * scale, lines * scale
    pixels = [[empty_color] * width for _ in range(height)]
    for i in range(columns):
        for j in range(lines):
            for dy in range(scale):
                row = pixels[height - 1 - (j * scale + dy)]
                for dx in range(scale):
                    row[i * scale + dx] = colours[i][j]
    for x0, y0, x1, y1 in macros:
        left = max(0, int((x0 - core[0]) / size * scale))
        right = min(width - 1, int((x1 - core[0]) / size * scale))
        bottom = max(0, int((y0 - core[1]) / size * scale))
        top = min(height - 1, int((y1 - core[1]) / size * scale))
        for x in range(left, right + 1):
            for y in (bottom, top, bottom + 1, top - 1):
                pixels[height - 1 - y][x] = macro_color
        for y in range(bottom, top + 1):
            for x in (left, right, left + 1, right - 1):
                pixels[height - 1 - y][x] = macro_color
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
    print(f"maps: wrote {path}, {width} x {height} pixels")


# Density of the cells over the free rows, in windows
# Each 4 um bin shows the 40 x 40 um window centred on it, as the density
# check counts it. Bins whose window has under a tenth of its area in rows
# stay grey.
def density_map(args, masters):
    core, rows, cells, macros, _ = read_def(args.placed, masters)
    size = 4.0
    columns = int((core[2] - core[0]) / size)
    lines = int((core[3] - core[1]) / size)
    cell_bins = spread(cells, core, size, columns, lines)
    row_bins = spread(rows, core, size, columns, lines)
    span = 10
    colours = [[empty_color] * lines for _ in range(columns)]
    worst, worst_at, windows = 0.0, None, 0
    for i in range(columns):
        for j in range(lines):
            cell_sum = row_sum = 0.0
            for a in range(max(0, i - span // 2), min(columns, i + span // 2)):
                for b in range(max(0, j - span // 2), min(lines, j + span // 2)):
                    cell_sum += cell_bins[a][b]
                    row_sum += row_bins[a][b]
            if row_sum < 0.1 * (span * size) ** 2:
                continue
            windows += 1
            density = cell_sum / row_sum
            colours[i][j] = ramp(density, args.density_limit)
            if density > worst:
                worst, worst_at = density, (core[0] + i * size, core[1] + j * size)
    print(f"maps: density of {windows} windows at {args.placed}, densest {100 * worst:.1f}% "
          f"centred near ({worst_at[0]:.0f}, {worst_at[1]:.0f}) um, limit {100 * args.density_limit:.0f}%")
    write_png(args.density_png, colours, core, size, macros, 12)


# Routing demand over track capacity, from the global route
# A net counts once on each layer of each global-route cell that one of its
# wire segments crosses or ends in, against the tracks of that layer across
# the cell. Vias are left out. The map shows bins of 4 x 4 cells, summed
# over M2 to M7.
def congestion_map(args, masters):
    core, _, _, macros, pitches = read_def(args.routed, masters)
    if not os.path.isfile(args.segments):
        fail(f"{args.segments} is missing")
    nets = []
    steps = {}
    with open(args.segments) as handle:
        net = None
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = []
                nets.append(net)
            elif len(words) == 6 and net is not None:
                x0, y0, x1, y1 = (float(words[index]) / 1000 for index in (0, 1, 3, 4))
                if words[2] == words[5] and words[2] in routing_layers:
                    net.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), words[2]))
                    for step in (abs(x1 - x0), abs(y1 - y0)):
                        if step > 0:
                            steps[round(step, 4)] = steps.get(round(step, 4), 0) + 1
            elif words and words[0] not in "()":
                fail(f"{args.segments}: cannot read '{line.strip()}'")
    if not nets or not steps:
        fail(f"{args.segments} holds no wire segments")
    cell = min(steps)
    origin = (core[0] - cell, core[1] - cell)
    columns = int((core[2] - origin[0]) / cell) + 2
    lines = int((core[3] - origin[1]) / cell) + 2
    demand = {layer: {} for layer in routing_layers}
    for net in nets:
        covered = {layer: set() for layer in routing_layers}
        for x0, y0, x1, y1, layer in net:
            for i in range(int((x0 - origin[0]) / cell), int((x1 - origin[0]) / cell) + 1):
                for j in range(int((y0 - origin[1]) / cell), int((y1 - origin[1]) / cell) + 1):
                    covered[layer].add((i, j))
        for layer in routing_layers:
            for key in covered[layer]:
                demand[layer][key] = demand[layer].get(key, 0) + 1
    capacity = {}
    for layer in routing_layers:
        if layer not in pitches:
            fail(f"{args.routed}: no tracks on {layer}")
        capacity[layer] = cell / min(pitches[layer].values())
    group = 4
    bin_columns, bin_lines = (columns + group - 1) // group, (lines + group - 1) // group
    colours = [[empty_color] * bin_lines for _ in range(bin_columns)]
    worst, worst_at, busy = 0.0, None, 0
    for i in range(bin_columns):
        for j in range(bin_lines):
            used = sum(demand[layer].get((a, b), 0) for layer in routing_layers
                       for a in range(i * group, (i + 1) * group) for b in range(j * group, (j + 1) * group))
            usage = used / (group * group * sum(capacity.values()))
            colours[i][j] = ramp(usage, args.congestion_limit)
            busy += usage > args.congestion_limit
            if usage > worst:
                worst, worst_at = usage, (origin[0] + i * group * cell, origin[1] + j * group * cell)
    layer_worst = {layer: max(demand[layer].values(), default=0) / capacity[layer] for layer in routing_layers}
    print(f"maps: congestion of {len(nets)} nets in cells of {cell:.2f} um, busiest bin {100 * worst:.1f}% "
          f"at ({worst_at[0]:.0f}, {worst_at[1]:.0f}) um, {busy} of {bin_columns * bin_lines} bins over "
          f"{100 * args.congestion_limit:.0f}%")
    print("maps: busiest cell by layer " + ", ".join(f"{layer} {100 * value:.0f}%" for layer, value in layer_worst.items()))
    write_png(args.congestion_png, colours, origin, group * cell, macros, 8)


parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--segments", required=True)
parser.add_argument("--density-png", required=True)
parser.add_argument("--congestion-png", required=True)
parser.add_argument("--density-limit", type=float, default=0.75)
parser.add_argument("--congestion-limit", type=float, default=0.8)
args = parser.parse_args()
masters = read_lef()
density_map(args, masters)
congestion_map(args, masters)
