#!/usr/bin/env python3
# =============================================================================
# power_target.py : logic power of the breakdown against the goals
# =============================================================================

import math
import sys

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CONTEXTS = ["top", *SLICES, "block"]

# Goals of the power recovery in mW, on the breakdown's logic (macros left
# out) at the typical corner over the whole locked run, each slice in its
# own context (Snoop-invalidate responder: architecture plan, section 11.1).
# They are the project's own and stand in no locked limits file.
GOALS = [
    ("spread",  "block",    "block logic",     9.45),
    ("spread",  "top",      "top's own logic", 5.10),
    *[("spread", context,   f"{context} logic", 1.15) for context in SLICES],
    ("shared",  "block",    "block logic",     7.9),
    ("latency", "block",    "block logic",     6.2),
]

COLUMNS = ["workload", "context", "section", "item", "power_mw"]


def fail(text):
    print(f"POWER TARGET FAIL: {text}")
    return 1


def main():
    if len(sys.argv) != 2:
        return fail("usage: power_target.py BREAKDOWN.tsv")
    path = sys.argv[1]
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        return fail(f"the breakdown cannot be read: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        return fail(f"{path}: the header is not {' '.join(COLUMNS)}")

    # Every line must parse, and each context's logic is given once
    logic = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            return fail(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        workload, context, section, item, text = fields
        try:
            value = float(text)
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            return fail(f"{path}:{number}: '{text}' is not a figure in mW")
        if section != "context" or item != "logic":
            continue
        if (workload, context) in logic:
            return fail(f"{path}:{number}: the logic of {context} at test={workload} is given twice")
        logic[workload, context] = value

    # The block is the top's own logic and the four slice contexts
    for workload in sorted({goal[0] for goal in GOALS}):
        missing = [context for context in CONTEXTS if (workload, context) not in logic]
        if missing:
            return fail(f"{path} holds no logic of {', '.join(missing)} at test={workload}")
        empty = [context for context in CONTEXTS if logic[workload, context] <= 0]
        if empty:
            return fail(f"{path} gives no power to {', '.join(empty)} at test={workload}")
        parts = sum(logic[workload, context] for context in CONTEXTS[:-1])
        if abs(parts - logic[workload, "block"]) > 0.002:
            return fail(f"at test={workload} the block's {logic[workload, 'block']:.3f} mW is not the sum "
                        f"of its contexts, {parts:.3f} mW")

    missed = 0
    for workload, context, label, goal in GOALS:
        figure = logic[workload, context]
        verdict = "PASS" if figure <= goal else "FAIL"
        missed += verdict == "FAIL"
        print(f"POWER TARGET {verdict}: {label} at test={workload} {figure:.3f} mW, limit {goal:.2f} mW")
    if missed:
        return fail(f"{missed} of {len(GOALS)} goals missed")
    print(f"POWER TARGET PASS: all {len(GOALS)} goals met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
