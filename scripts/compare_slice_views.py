# ============================================================================
# compare_slice_views.py : slice inputs, view slack against flat slack
# ============================================================================

import sys

# Hold may read at most the hold uncertainty better by the view (ps)
HOLD_TOLERANCE = 8.0


def fail(message):
    print(f"VIEW CHECK FAIL: {message}")
    sys.exit(1)


def read_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line")
        slacks[fields[0]] = [None if value == "INF" else float(value) for value in fields[1:]]
    if not slacks:
        fail(f"{path}: no slice input")
    return slacks


def main():
    if len(sys.argv) < 2 or (len(sys.argv) - 1) % 3:
        fail("usage: compare_slice_views.py LABEL VIEW.txt FLAT.txt [LABEL VIEW.txt FLAT.txt ...]")
    failed = 0
    print(f"{'case':<12} {'inputs':>6} {'hold: view better by':>22} {'setup: view better by':>22}")
    arguments = sys.argv[1:]
    for index in range(0, len(arguments), 3):
        label, view_path, flat_path = arguments[index:index + 3]
        view = read_slacks(view_path)
        flat = read_slacks(flat_path)
        if set(view) != set(flat):
            fail(f"{label}: the two sides list different pins, "
                 f"for example {sorted(set(view) ^ set(flat))[:3]}")
        worst = {0: (None, ""), 1: (None, "")}
        for pin in sorted(view):
            for column in (0, 1):
                by_view, by_flat = view[pin][column], flat[pin][column]
                if by_flat is None:
                    continue
                if by_view is None:
                    print(f"FAIL {label} {pin}: checked flat ({by_flat:.1f} ps) but not by the view")
                    failed += 1
                    continue
                gap = by_view - by_flat
                if worst[column][0] is None or gap > worst[column][0]:
                    worst[column] = (gap, pin)
                if column == 0 and gap > HOLD_TOLERANCE:
                    print(f"FAIL {label} {pin}: hold {by_view:.1f} ps by the view, {by_flat:.1f} ps flat")
                    failed += 1
        cells = [f"{gap:+.1f} ps {pin}" if gap is not None else "no path" for gap, pin in (worst[0], worst[1])]
        print(f"{label:<12} {len(view):>6} {cells[0]:>22} {cells[1]:>22}")
    if failed:
        print(f"VIEW CHECK FAIL: {failed} slice inputs read hold more than {HOLD_TOLERANCE:.0f} ps "
              "better by the view, or lack a check")
        sys.exit(1)
    print(f"VIEW CHECK PASS: no slice input reads hold more than {HOLD_TOLERANCE:.0f} ps better by the view")


if __name__ == "__main__":
    main()
