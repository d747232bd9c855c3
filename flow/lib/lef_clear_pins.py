# ============================================================================
# lef_clear_pins.py : abstract obstructions without the pin shapes
# ============================================================================

import re
import sys
from collections import defaultdict

import klayout.db as db

SCALE = 1000
JOIN_REACH = 500
RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def box(match):
    x1, y1, x2, y2 = (round(float(value) * SCALE) for value in match.groups())
    return db.Box(x1, y1, x2, y2)


def rect_lines(indent, region):
    for polygon in region.each():
        for piece in polygon.decompose_trapezoids():
            bounds = piece.bbox()
            yield (f"{indent}RECT {bounds.left / SCALE:.3f} {bounds.bottom / SCALE:.3f} "
                   f"{bounds.right / SCALE:.3f} {bounds.top / SCALE:.3f} ;")


# The first argument is the LEF, the rest are layers that are obstructed
# over the whole extent of their shapes in place of the shapes themselves,
# or, written +LAYER, over the whole outline of the block
path = sys.argv[1]
whole = {name for name in sys.argv[2:] if not name.startswith(("+", "@"))}
outline_layers = [name[1:] for name in sys.argv[2:] if name.startswith("+")]
clipped_pins = {name[1:] for name in sys.argv[2:] if name.startswith("@")}
lines = open(path).read().splitlines()
size = next(re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines
            if re.match(r"^\s*SIZE\s", line))
outline = db.Box(0, 0, round(float(size.group(1)) * SCALE), round(float(size.group(2)) * SCALE))

# Pin shapes by layer and by pin, with the line of each pin's last shape on
# each layer
pins = defaultdict(db.Region)
pin_shapes = defaultdict(db.Region)
last_rect = {}
pin = None
layer = None
for index, line in enumerate(lines):
    found = re.match(r"^\s*PIN\s+(\S+)", line)
    if found:
        pin = found.group(1)
        continue
    found = re.match(r"^\s*END\s+(\S+)", line)
    if found and found.group(1) == pin:
        pin = None
        continue
    if pin is None:
        continue
    found = LAYER.match(line)
    if found:
        layer = found.group(1)
    found = RECT.match(line)
    if found and layer:
        pins[layer].insert(box(found))
        pin_shapes[(pin, layer)].insert(box(found))
        last_rect[(pin, layer)] = index

# Obstructions by layer
start = next(index for index, line in enumerate(lines) if re.match(r"^\s*OBS\s*$", line))
end = next(index for index in range(start + 1, len(lines)) if re.match(r"^\s*END\s*$", lines[index]))
obstructions = defaultdict(db.Region)
order = []
layer = None
for line in lines[start + 1:end]:
    found = LAYER.match(line)
    if found:
        layer = found.group(1)
        if layer not in order:
            order.append(layer)
        continue
    found = RECT.match(line)
    if found:
        obstructions[layer].insert(box(found))
for layer in outline_layers:
    if layer not in order:
        order.append(layer)
    obstructions[layer] = db.Region(outline)
for layer in order:
    obstructions[layer] = obstructions[layer].merged()

# Metal that touches a pin on its own layer is the pin's own wire inside the
# block, since the block has no shorts. Left as an obstruction it abuts the
# pin shape, and the router's checker then reads the pin's end as a line end
# against foreign metal. It joins the pin's shapes instead. A piece that
# touches two pins stays an obstruction.
insertions = defaultdict(list)
joined = 0
for (pin, layer), shapes in pin_shapes.items():
    if layer in whole or layer not in obstructions:
        continue
    touching = obstructions[layer].interacting(shapes)
    if touching.is_empty():
        continue
    if not touching.interacting(pins[layer] - shapes).is_empty():
        print(f"lef_clear_pins: metal at {pin} touches another pin and stays an obstruction")
        continue
    # Of a clipped pin only the wire near the pin joins it, so the pin keeps
    # its place at the edge. The slice's clk pin took 30 um of the clock
    # wire, and the router aimed at its middle, inside the closed V4. Every
    # other pin keeps its whole wire, because a clipped wire's end against
    # the pin broke the end-of-line rule on M4 at 3,734 places (run 056).
    if pin in clipped_pins:
        touching = touching & shapes.sized(JOIN_REACH)
    obstructions[layer] -= touching
    index = last_rect[(pin, layer)]
    indent = re.match(r"^(\s*)", lines[index]).group(1)
    insertions[index].extend(rect_lines(indent, touching - shapes))
    joined += 1

# Obstructions, rewritten layer by layer without the pin shapes
indent = re.match(r"^(\s*)", lines[start]).group(1)
body = []
removed = 0
for layer in order:
    before = obstructions[layer]
    if layer in whole:
        before = db.Region(before.bbox())
    after = (before - pins[layer]).merged() if layer in pins else before
    removed += 1 if layer in pins and (before ^ after).area() > 0 else 0
    body.append(f"{indent}   LAYER {layer} ;")
    body.extend(rect_lines(f"{indent}     ", after))

head = []
for index, line in enumerate(lines[:start + 1]):
    head.append(line)
    head.extend(insertions.get(index, []))
open(path, "w").write("\n".join(head + body + lines[end:]) + "\n")
print(f"lef_clear_pins: pin shapes cut from the obstructions of {removed} layers, "
      f"own wires joined to {joined} pin shapes in {path}")
