# Seille-EQ layout picture

import os
import re
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_tags = ["L", "SL", "R"]
macro_master = "fakeregfile_64x64"
keepout_layers = [f"M{index}" for index in range(1, 8)]
supply_pins = {"VDD", "VSS"}

# Pin groups as the floorplan places them
interfaces = {
    "samples": ["in_valid", "in_s0_i", "in_s0_q", "in_s1_i", "in_s1_q"],
    "outputs": ["out_valid", "out_s0_i", "out_s0_q", "out_s1_i", "out_s1_q"],
    "AHB-Lite": ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp"],
    "clocks": ["core_clk", "core_rst_n", "hclk", "hresetn"],
    "scan": ["test_mode", "scan_en", "scan_in", "scan_out"],
}
pin_colors = {
    "samples": 0xE07B00,
    "outputs": 0x9B30B0,
    "AHB-Lite": 0x1E7F3A,
    "clocks": 0xD0202A,
    "scan": 0x5A6F8A,
}
cell_color = 0xB4B4B4
kernel_color = 0x2F5D9E
history_color = 0x2A8C8C
keepout_color = 0xC0392B
marker_colors = (0xF2B705, 0xE8178A)
text_color = 0x202020

# Sizes in um, chosen for a picture about 640 pixels wide
picture_width = int(globals().get("width", 640))
pin_length = 3.0
pin_width = 0.6
margin = 9.0
pin_text_height = 3.6
macro_text_height = 4.5
keepout_text_height = 2.6
marker_size = 3.0


def fail(message):
    print(f"picture: {message}")
    sys.exit(1)


for name in ("def_file", "png_file"):
    if name not in globals():
        fail(f"no {name} given")
if not os.path.isfile(def_file):
    fail(f"{def_file} is missing")

# Read the cell sizes and classes from the LEF views
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
lef_files.append(os.path.join(platform_dir, "lef", f"{macro_master}.lef"))
masters = {}
for file in lef_files:
    if not os.path.isfile(file):
        fail(f"{file} is missing")
    name = None
    with open(file) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))

# Read the placement
# Wiring is left out, so that the cells, macros and pins show.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.instance_property_name = "name"
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
if top is None:
    fail(f"{def_file} has no single top cell")
dbu = design.dbu
die = top.bbox()
for index in design.layer_indexes():
    if design.get_info(index).name == "OUTLINE":
        die = top.bbox_per_layer(index)
print(f"picture: read {def_file}, die {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um")

# Sort the instances
# The reader makes a cell of every via, which is passed over. Fillers, decaps
# and taps are left out, since they fill every row alike.
cells = pya.Region()
macros = []
skipped = 0
unknown = set()
for instance in top.each_inst():
    master = masters.get(instance.cell.name)
    if instance.cell.name.startswith("VIA_"):
        continue
    if master is None or master["size"] is None:
        unknown.add(instance.cell.name)
        continue
    width, height = master["size"]
    box = pya.Box(0, 0, round(width / dbu), round(height / dbu)).transformed(instance.trans)
    if master["class"] == "BLOCK":
        macros.append((instance.property("name") or "", box))
    elif master["class"].startswith("CORE") and master["class"] not in ("CORE SPACER", "CORE WELLTAP"):
        cells.insert(box)
    else:
        skipped += 1
if unknown:
    fail(f"no LEF view of {', '.join(sorted(unknown))}")
cells.merge()
print(f"picture: {len(macros)} macros, {skipped} fillers and taps left out")

# Name the SRAMs
labels = []
for name, box in macros:
    kernel = re.search(r"kernel\D*(\d+)", name)
    history = re.search(r"history\D*(\d+)", name)
    if kernel:
        labels.append((f"K{int(kernel.group(1))}", box, kernel_color))
    elif history:
        labels.append((f"H{int(history.group(1))}", box, history_color))
    else:
        fail(f"macro {name} is neither a kernel nor a history SRAM")
print("picture: " + " ".join(sorted(label for label, _, _ in labels)))

# Find the keep-out, blocked on every signal layer below M8
keepout = None
for layer in keepout_layers:
    blocked = pya.Region()
    for index in design.layer_indexes():
        if design.get_info(index).name == f"{layer}.BLK":
            blocked.insert(top.shapes(index))
    keepout = blocked if keepout is None else keepout & blocked
if keepout is None or keepout.is_empty():
    fail(f"no area is blocked on all of {', '.join(keepout_layers)}")
keepout_box = keepout.bbox()
print(f"picture: keep-out {keepout_box.width() * dbu:.1f} x {keepout_box.height() * dbu:.1f} um")

# Find the signal pins by edge
pins = {group: [] for group in interfaces}
for index in design.layer_indexes():
    if not design.get_info(index).name.endswith(".LABEL"):
        continue
    for shape in top.shapes(index).each():
        if not shape.is_text():
            continue
        name = shape.text_string
        base = name.split("[")[0]
        if name in supply_pins:
            continue
        group = next((group for group, bases in interfaces.items() if base in bases), None)
        if group is None:
            fail(f"pin {name} belongs to no interface")
        point = shape.text_pos
        distances = {
            "west": point.x - die.left,
            "east": die.right - point.x,
            "south": point.y - die.bottom,
            "north": die.top - point.y,
        }
        pins[group].append((min(distances, key=distances.get), point))
for group, found in pins.items():
    edges = sorted({edge for edge, _ in found})
    print(f"picture: {len(found)} {group} pins on {', '.join(edges) or 'no edge'}")

# Read the spare groups
# The optional marker files, separated by commas, are spare inventories, one
# cell a line (instance, cell, x and y of its origin in um, orientation,
# group). Each group is marked by a square on the centre of its cells, in
# the colour of its file.
marker_sets = []
marker_files = globals().get("marker_file")
for marker_file in marker_files.split(",") if marker_files else []:
    if not os.path.isfile(marker_file):
        fail(f"{marker_file} is missing")
    groups = {}
    with open(marker_file) as inventory:
        for line in inventory:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[1] not in masters or masters[words[1]]["size"] is None:
                fail(f"{marker_file}: cannot read '{line.strip()}'")
            width, height = masters[words[1]]["size"]
            x, y = float(words[2]), float(words[3])
            box = pya.Box(round(x / dbu), round(y / dbu), round((x + width) / dbu), round((y + height) / dbu))
            groups[words[5]] = groups.get(words[5], pya.Box()) + box
    if not groups:
        fail(f"{marker_file} lists no spare cells")
    if len(marker_sets) == len(marker_colors):
        fail(f"more than {len(marker_colors)} marker files")
    marker_sets.append((groups, marker_colors[len(marker_sets)]))
    print(f"picture: {len(groups)} groups in {marker_file}")

# Draw the picture as a layout of its own
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
generator = pya.TextGenerator.default_generator()
layers = []


def add_layer(fill, frame, pattern=0):
    index = picture.insert_layer(pya.LayerInfo(len(layers) + 1, 0))
    layers.append((index, fill, frame, pattern))
    return index


def text(string, height, center, rotate=False):
    shapes = generator.text(string, dbu, height / generator.dheight())
    if rotate:
        shapes.transform(pya.Trans(pya.Trans.R90))
    box = shapes.bbox()
    return shapes.moved(center.x - box.center().x, center.y - box.center().y)


cell_layer = add_layer(cell_color, cell_color)
canvas.shapes(cell_layer).insert(cells)

keepout_layer = add_layer(keepout_color, keepout_color, 5)
canvas.shapes(keepout_layer).insert(keepout_box)
keepout_text_layer = add_layer(keepout_color, keepout_color)
canvas.shapes(keepout_text_layer).insert(text("keep-out", keepout_text_height, keepout_box.center()))

# Later layers are drawn over earlier ones, so the names come after the
# macros that they stand on.
macro_layers = {color: add_layer(color, 0x101010) for color in (kernel_color, history_color)}
macro_text_layer = add_layer(0xFFFFFF, 0xFFFFFF)
for label, box, color in labels:
    canvas.shapes(macro_layers[color]).insert(box)
    canvas.shapes(macro_text_layer).insert(text(label, macro_text_height, box.center()))

half_marker = round(marker_size / dbu / 2)
for groups, color in marker_sets:
    marker_layer = add_layer(color, 0x101010)
    for box in groups.values():
        centre = box.center()
        canvas.shapes(marker_layer).insert(pya.Box(centre.x - half_marker, centre.y - half_marker,
                                                   centre.x + half_marker, centre.y + half_marker))

die_layer = add_layer(0x000000, 0x000000, 1)
canvas.shapes(die_layer).insert(die)

# Mark each pin outside its edge and name the group beside its pins
length = round(pin_length / dbu)
half = round(pin_width / dbu / 2)
gap = round((pin_length + 1.0 + pin_text_height / 2) / dbu)
pin_text_layer = add_layer(text_color, text_color)
for group, found in pins.items():
    if not found:
        continue
    pin_layer = add_layer(pin_colors[group], pin_colors[group])
    for edge, point in found:
        if edge == "west":
            marker = pya.Box(die.left - length, point.y - half, die.left, point.y + half)
        elif edge == "east":
            marker = pya.Box(die.right, point.y - half, die.right + length, point.y + half)
        elif edge == "south":
            marker = pya.Box(point.x - half, die.bottom - length, point.x + half, die.bottom)
        else:
            marker = pya.Box(point.x - half, die.top, point.x + half, die.top + length)
        canvas.shapes(pin_layer).insert(marker)
    for edge in sorted({edge for edge, _ in found}):
        points = [point for side, point in found if side == edge]
        if edge in ("west", "east"):
            middle = (min(p.y for p in points) + max(p.y for p in points)) // 2
            x = die.left - gap if edge == "west" else die.right + gap
            shapes = text(group, pin_text_height, pya.Point(x, middle), rotate=True)
        else:
            middle = (min(p.x for p in points) + max(p.x for p in points)) // 2
            y = die.bottom - gap if edge == "south" else die.top + gap
            shapes = text(group, pin_text_height, pya.Point(middle, y))
        canvas.shapes(pin_text_layer).insert(shapes)

# Save the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame, pattern in layers:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame = die.enlarged(round(margin / dbu), round(margin / dbu))
picture_height = round(picture_width * frame.height() / frame.width())
view.save_image_with_options(png_file, picture_width, picture_height, 1, 3, 0, frame.to_dtype(dbu), False)
if not os.path.isfile(png_file):
    fail(f"{png_file} was not written")
print(f"picture: {png_file}, {picture_width} x {picture_height} pixels")
