# ============================================================================
# merge_gds.py : stream a routed DEF with the cells' GDS
# ============================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Reader settings from the kit's technology, with absolute LEF paths, because
# the reader counts relative paths from the DEF's folder and skips a LEF that
# it can't find with only a warning
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
for path in args.lef + args.gds:
    if not os.path.isfile(path):
        sys.exit(f"merge_gds: no file {path}")
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

cell_layouts = []
for gds in args.gds:
    layout = db.Layout()
    layout.read(gds)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)

# A hardened block's GDS brings its own copies of the kit's cells and vias,
# which the reader renames NAME$1. A copy equal to the cell of that name
# gives way to it, and one that differs, such as a via of another size,
# stays under its new name.
def fingerprint(cell):
    shapes = []
    for layer_index in layout.layer_indexes():
        count = cell.shapes(layer_index).size()
        if count:
            shapes.append((str(layout.get_info(layer_index)), count))
    return (str(cell.bbox()), tuple(sorted(shapes)))

for cell in list(layout.each_cell()):
    base_name, _, suffix = cell.name.rpartition("$")
    if not base_name or not suffix.isdigit() or layout.cell(base_name) is None:
        continue
    base = layout.cell(base_name)
    if fingerprint(cell) != fingerprint(base):
        continue
    for parent_index in cell.each_parent_cell():
        parent = layout.cell(parent_index)
        for instance in list(parent.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.cell_index = base.cell_index()
    layout.delete_cell(cell.cell_index())

# Cells without a GDS of their own
gds_cells = {cell.name for cell_layout in cell_layouts for cell in cell_layout.each_cell()}
missing = []
for cell in layout.each_cell():
    if cell.name == args.top or cell.name.startswith("VIA"):
        continue
    if cell.name in gds_cells or cell.name.rpartition("$")[0] in gds_cells:
        continue
    if cell.is_top() or cell.child_cells() or cell.parent_cells() == 0:
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
        cell.clear_shapes()
        continue
    missing.append(cell.name)

# A cell with a GDS of its own must have been drawn from it
for cell in layout.each_cell():
    if cell.name in gds_cells and cell.name != args.top and cell.bbox().empty():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            missing.append(cell.name)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"merge_gds: no top cell {args.top}")
if missing:
    sys.exit("merge_gds: no GDS for " + " ".join(sorted(missing)))

layout.write(args.out)
print(f"merge_gds: wrote {args.out}, {layout.cells()} cells")
