#!/usr/bin/env python3
# ============================================================================
# cell_table.py : placed cells of the whole block, by kind
# ============================================================================

import sys

# The requirements' estimate of placed cells for the whole block
ESTIMATE = 102000
KINDS = ["logic", "spare", "decap", "fill", "tap"]


def read_counts(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"cell_table: unparsed line in {path}: {line.strip()}")
            level, kind, count, area = fields
            counts[kind] = (int(count), float(area))
    missing = [kind for kind in KINDS + ["macro"] if kind not in counts]
    if missing:
        sys.exit(f"cell_table: {path} lacks {', '.join(missing)}")
    return counts


slice_counts = read_counts(sys.argv[1])
top_counts = read_counts(sys.argv[2])
slices = top_counts["macro"][0] - 3
if slices != 4:
    sys.exit(f"cell_table: the top holds {slices} slices and register files that are not 4 and 3")

rule = "========== ============ ============ ============ ============"
lines = ["Placed cells of the routed levels and of the whole block (four slices and the top).", "",
         rule, f"{'Kind':<10} {'Slice':>12} {'Top':>12} {'Block':>12} {'Area um2':>12}", rule]
for kind in KINDS:
    per_slice, slice_area = slice_counts[kind]
    top, top_area = top_counts[kind]
    block = 4 * per_slice + top
    area = 4 * slice_area + top_area
    lines.append(f"{kind:<10} {per_slice:>12} {top:>12} {block:>12} {area:>12.1f}")
lines.append(rule)
logic = 4 * slice_counts["logic"][0] + top_counts["logic"][0]
lines += ["", f"Logic cells of the whole block: {logic}, against the estimate of about {ESTIMATE} "
          f"({100.0 * logic / ESTIMATE:.0f} %)."]
print("\n".join(lines))
