#!/usr/bin/env python3
# =============================================================================
# power_target.py : block logic power against the release target
# =============================================================================

import csv
import sys


def main():
    if len(sys.argv) != 4:
        print("POWER TARGET FAIL: usage power_target.py BREAKDOWN.tsv WORKLOAD LIMIT_MW")
        return 1
    path, workload, limit_text = sys.argv[1:]
    try:
        limit = float(limit_text)
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except (OSError, ValueError) as error:
        print(f"POWER TARGET FAIL: {error}")
        return 1

    found = [row for row in rows
             if row.get("workload") == workload and row.get("context") == "block"
             and row.get("section") == "context" and row.get("item") == "logic"]
    if len(found) != 1:
        print(f"POWER TARGET FAIL: {path} holds {len(found)} rows of the block's logic at test={workload}, 1 expected")
        return 1
    try:
        logic = float(found[0]["power_mw"])
    except (TypeError, ValueError):
        print(f"POWER TARGET FAIL: unreadable figure '{found[0].get('power_mw')}' in {path}")
        return 1

    verdict = "PASS" if logic <= limit else "FAIL"
    print(f"POWER TARGET {verdict}: block logic at test={workload} {logic:.3f} mW, at most {limit:.3f} mW")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
