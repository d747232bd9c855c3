#!/usr/bin/env python3
# ============================================================================
# held_check.py : bench runs with the held-register assertions bound
# ============================================================================

import argparse
import collections
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

ASSERTION = re.compile(r"^\s*(\w+)\s*:\s*assert\b", re.MULTILINE)
COUNT = re.compile(r"^HELD COUNT (\w+) (\d+)", re.MULTILINE)
FAILURE = re.compile(r"HELD FAIL (\w+)")


def expected_assertions(files):
    names = []
    for path in files:
        names += ASSERTION.findall(pathlib.Path(path).read_text())
    return names


def run_name(plusargs):
    words = [word.lstrip("+").split("=", 1)[-1] for word in plusargs.split()]
    return "_".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--assertions", action="append", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    bench = json.loads(pathlib.Path(args.design).read_text())["bench"]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    names = expected_assertions(args.assertions)
    if not names:
        print("HELD CHECK FAIL: no assertion found")
        return 1

    # Runs
    totals = collections.Counter()
    failed_runs = 0
    start = time.monotonic()
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs)
        log = out / f"{name}.log"
        command = shlex.split(args.simulate) + args.sources + ["--top", bench["top"], "--seed", "1"]
        command += plusargs.split()
        run_start = time.monotonic()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=bench["seconds"])
            text, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired:
            text, status = f"timed out after {bench['seconds']} s\n", None
        log.write_text(text)
        seconds = time.monotonic() - run_start

        bench_pass = re.search(r"^BENCH PASS", text, re.MULTILINE) is not None
        failures = FAILURE.findall(text)
        counts = collections.Counter()
        for assertion, count in COUNT.findall(text):
            counts[assertion] += int(count)
        totals.update(counts)
        missing = [assertion for assertion in names if assertion not in counts]

        passed = status == 0 and bench_pass and not failures and not missing
        failed_runs += not passed
        detail = "bench pass" if bench_pass else "no BENCH PASS"
        detail += f", {len(failures)} assertion failures, exit {status}, {seconds:.1f} s"
        if missing:
            detail += f", no count from {len(missing)} assertions"
        print(f"{'PASS' if passed else 'FAIL'} {plusargs:<20} {detail}")
        for marker in ("HELD FAIL", "BENCH FAIL"):
            first = next((line.strip() for line in text.splitlines() if marker in line), None)
            if first:
                print(f"     {first}")

    # Passes over all runs
    print()
    print(f"{'assertion':<30} {'passes':>12}")
    unexercised = []
    for assertion in names:
        print(f"{assertion:<30} {totals[assertion]:>12}")
        if totals[assertion] == 0:
            unexercised.append(assertion)
    for assertion in unexercised:
        print(f"never exercised: {assertion}")

    print(f"{len(bench['plusargs'])} runs, {failed_runs} failed, {time.monotonic() - start:.0f} s")
    if failed_runs or unexercised:
        print("HELD CHECK FAIL")
        return 1
    print("HELD CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
