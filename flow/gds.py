# Seille-EQ layout stream

import fnmatch
import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vt_tags = ["L", "SL", "R"]
macro_master = "fakeregfile_64x64"
# The SRAM model has no layout, so its cell stays empty, as in the stock flow
allow_empty = ["fakeregfile_*"]


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


for name in ("def_file", "gds_file"):
    if name not in globals():
        fail(f"no {name} given")
if not os.path.isfile(def_file):
    fail(f"{def_file} is missing")

# Read the technology
# The layer map and the writer settings come from the platform's .lyt. Its
# LEF paths count from the DEF's folder, so every LEF is given here with its
# full path, or the vias would be lost.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
lef_files.append(os.path.join(platform_dir, "lef", f"{macro_master}.lef"))
for file in lef_files:
    if not os.path.isfile(file):
        fail(f"{file} is missing")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Leave out placement blockages and regions
# They are no mask layers, and the reader would give them layer numbers of
# its own.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

# Read the design
# The reader makes a cell of each LEF macro, with its outline and pins only.
design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
if top is None:
    fail(f"{def_file} has no single top cell")
used = sorted({instance.cell.name for instance in top.each_inst()})
print(f"gds: read {def_file}, top cell {top.name}, {len(used)} cells used")

# Put the kit's layouts in place of the LEF views
# Each library cell is read over the cell of the same name, which keeps the
# instances and replaces the contents. Cells that the design does not use
# are dropped again.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for tag in vt_tags:
    file = os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds")
    if not os.path.isfile(file):
        fail(f"{file} is missing")
    library = pya.Layout()
    library.read(file)
    drawn.update(cell.name for cell in library.each_cell())
    design.read(file, merge)
    print(f"gds: read {library.cells()} cell layouts from {os.path.basename(file)}")
for cell in list(design.top_cells()):
    if cell.name != top.name:
        design.prune_cell(cell.cell_index(), -1)

# Empty the cells without a layout
# The reader's via cells (VIA_*) stay as they are. Any other cell must be in
# the kit's layouts or allowed empty.
missing = []
for name in used:
    if name in drawn or name.startswith("VIA_"):
        continue
    if any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty):
        design.cell(name).clear()
        print(f"gds: {name} has no layout and stays empty")
    else:
        missing.append(name)
if missing:
    fail(f"{len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

# Write the stream
os.makedirs(os.path.dirname(os.path.abspath(gds_file)), exist_ok=True)
design.write(gds_file, technology.save_layout_options)
print(f"gds: wrote {gds_file}")
