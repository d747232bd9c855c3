# ============================================================================
# gds_xor.py : layout XOR of two GDS files
# ============================================================================

import argparse
import collections
import os
import resource
import sys
import time
import traceback

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("first", metavar="A.gds")
parser.add_argument("second", metavar="B.gds")
parser.add_argument("--top", required=True)
parser.add_argument("--report")
parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

if args.tile <= 0 or args.threads < 1:
    sys.exit("GDS XOR FAIL: tile and thread count must be positive")
start = time.time()
lines = []


def say(text):
    print(text)
    lines.append(text)


def write_report():
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")


# A crash ends in a FAIL line too, after its traceback
def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    say(f"GDS XOR FAIL: stopped on {kind.__name__}: {value}")
    write_report()


sys.excepthook = crash


def finish(verdict):
    say(verdict)
    write_report()
    sys.exit(0 if verdict.startswith("GDS XOR PASS") else 1)


# ============================================================================
# Layouts
# ============================================================================

# Only shapes and texts are compared, so the time stamps and library name
# in the header never count
layouts = []
for path in (args.first, args.second):
    if not os.path.isfile(path):
        finish(f"GDS XOR FAIL: no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        finish(f"GDS XOR FAIL: {path} unreadable: {error}")
    if layout.cell(args.top) is None:
        finish(f"GDS XOR FAIL: no top cell {args.top} in {path}")
    layouts.append(layout)
first, second = layouts
if abs(first.dbu - second.dbu) > 1e-12:
    finish(f"GDS XOR FAIL: database units differ, {first.dbu} and {second.dbu} um")
say(f"A  {args.first}")
say(f"B  {args.second}")
say(f"top {args.top}, database unit {first.dbu} um")


# Placements of every cell in the flattened top, arrays counted out
def placements(layout):
    counts = collections.Counter({layout.cell(args.top).cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if not counts[cell_index]:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] += counts[cell_index] * instance.size()
    return counts


layers = sorted({(info.layer, info.datatype)
                 for layout in layouts for info in layout.layer_infos()})
index = {}
flat_count = {}
for side, layout in zip("AB", layouts):
    counts = placements(layout)
    for layer, datatype in layers:
        layer_index = layout.find_layer(layer, datatype)
        index[side, layer, datatype] = layer_index
        flat_count[side, layer, datatype] = 0 if layer_index is None else sum(
            times * layout.cell(cell_index).shapes(layer_index).size()
            for cell_index, times in counts.items())

for side, path in (("A", args.first), ("B", args.second)):
    if not any(flat_count[side, layer, datatype] for layer, datatype in layers):
        finish(f"GDS XOR FAIL: {path} has no shapes under {args.top}")

# ============================================================================
# XOR
# ============================================================================

# Tiles bound the memory of the flattened top and spread the work over
# threads. Each tile gets the shapes that overlap it and keeps the result
# clipped to itself.
processor = db.TilingProcessor()
processor.dbu = first.dbu
processor.threads = args.threads
processor.tile_size(args.tile, args.tile)
difference = {}
for number, (layer, datatype) in enumerate(layers):
    for side, layout in zip("AB", layouts):
        layer_index = index[side, layer, datatype]
        top = layout.cell(args.top)
        shapes = top.begin_shapes_rec(layer_index) if layer_index is not None else db.RecursiveShapeIterator()
        processor.input(f"{side.lower()}{number}", shapes)
    difference[layer, datatype] = db.Region()
    processor.output(f"x{number}", difference[layer, datatype])
    processor.queue(f"_output(x{number}, a{number} ^ b{number});")
processor.execute("GDS XOR")


# Texts are left out of regions, so they are compared as name and place
def texts(side, layer, datatype):
    layer_index = index[side, layer, datatype]
    if layer_index is None:
        return collections.Counter()
    layout = layouts["AB".index(side)]
    return collections.Counter((text.string, text.x, text.y)
                               for text in db.Texts(layout.cell(args.top).begin_shapes_rec(layer_index)).each())


# ============================================================================
# Report
# ============================================================================

say(f"{'layer':>9} {'shapes A':>12} {'shapes B':>12} {'polygons':>10} {'texts':>8}")
differing = []
for layer, datatype in layers:
    polygons = difference[layer, datatype].count()
    first_texts = texts("A", layer, datatype)
    second_texts = texts("B", layer, datatype)
    text_count = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
    name = f"{layer}/{datatype}"
    say(f"{name:>9} {flat_count['A', layer, datatype]:>12} {flat_count['B', layer, datatype]:>12}"
        f" {polygons:>10} {text_count:>8}")
    if polygons or text_count:
        differing.append(f"{name} ({polygons} polygons, {text_count} texts)")

memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
say(f"time {time.time() - start:.1f} s, largest resident size {memory:.0f} MB, "
    f"tiles of {args.tile:g} um on {args.threads} threads")
if differing:
    finish(f"GDS XOR FAIL: {len(differing)} of {len(layers)} layers differ: {', '.join(differing)}")
finish(f"GDS XOR PASS: no difference on {len(layers)} layers")
