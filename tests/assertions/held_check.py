#!/usr/bin/env python3
# ============================================================================
# held_check.py : bench runs with the held-register checks bound
# ============================================================================

import argparse
import collections
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

BIND = re.compile(r"^bind\s+\w+\s+(\w+)\s*#\((.*?)\)\s*\w+\s*\(", re.MULTILINE | re.DOTALL)
NAME = re.compile(r"\.NAME\s*\(\s*\"(\w+)\"\s*\)")
COUNT = re.compile(r"^HELD COUNT (\w+) hits (\d+) changes (\d+) in (\S+)", re.MULTILINE)
FAILURE = re.compile(r"HELD FAIL (\w+)")
HEADER = re.compile(r"^(Fault|Caught by|Test):\s*(.+?)\s*$", re.MULTILINE)

# A gate-level run of the error test takes about 75 s
RUN_SECONDS = 900


def expected_names(path):
    """Check names of a bind file; a lane register has a valid, a fields
    and possibly a credit check per lane"""
    names = []
    for module, parameters in BIND.findall(pathlib.Path(path).read_text()):
        match = NAME.search(parameters)
        if not match:
            raise ValueError(f"{path}: a bind of {module} without a NAME")
        name = match.group(1)
        if module == "held_lanes":
            names += [f"{name}_valid", f"{name}_fields"]
            if re.search(r"\.CREDIT_BIT\b", parameters):
                names.append(f"{name}_credit")
        else:
            names.append(name)
    if not names:
        raise ValueError(f"{path}: no bind statement")
    return names


def simulate(command, log):
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_SECONDS)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        text, status = f"timed out after {RUN_SECONDS} s\n", None
    log.write_text(text)
    return text, status, time.monotonic() - start


def bench_passed(text):
    return re.search(r"^BENCH PASS", text, re.MULTILINE) is not None and "BENCH FAIL" not in text


# ============================================================================
# Runs with every check bound
# ============================================================================

def run_tests(args):
    names = expected_names(args.names)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    hits = collections.Counter()
    changes = collections.Counter()
    failures = collections.Counter()
    instances = collections.defaultdict(collections.Counter)
    failed_runs = 0
    for test in args.test:
        label = "_".join(word.split("=", 1)[-1] for word in test.split())
        command = shlex.split(args.simulate) + args.sources + ["--top", args.top, "--seed", "1"] + test.split()
        text, status, seconds = simulate(command, out / f"{label}.log")

        counts = COUNT.findall(text)
        fired = FAILURE.findall(text)
        for name, hit, change, instance in counts:
            hits[name] += int(hit)
            changes[name] += int(change)
            instances[name][instance] += int(hit)
        failures.update(fired)

        problems = []
        if status != 0:
            problems.append(f"exit {status}")
        if not bench_passed(text):
            problems.append("no BENCH PASS")
        if fired:
            problems.append(f"{len(fired)} held-register failures")
        if not counts:
            problems.append("no check counts")
        failed_runs += bool(problems)
        print(f"{'FAIL' if problems else 'PASS'} {args.label} {test:<22} {seconds:6.1f} s  {', '.join(problems)}")
        for line in text.splitlines():
            if "HELD FAIL" in line or "BENCH FAIL" in line:
                print(f"     {line.strip()}")
                break

    # Every check fired on no run, had its condition true on some run in
    # each of its instances, and saw its register take a new value there
    print()
    print(f"{'check':<32} {'instances':>9} {'hits':>10} {'changes':>9} {'failures':>9}")
    problems = []
    for name in names:
        print(f"{name:<32} {len(instances[name]):>9} {hits[name]:>10} {changes[name]:>9} {failures[name]:>9}")
        if not instances[name]:
            problems.append(f"{name}: no instance reported")
        idle = [instance for instance, count in instances[name].items() if count == 0]
        for instance in idle:
            problems.append(f"{name}: never read in {instance}")
        if instances[name] and not changes[name]:
            problems.append(f"{name}: the register never changed while read")
    unknown = sorted(set(hits) - set(names))
    for name in unknown:
        problems.append(f"{name}: reported but not in {args.names}")
    for problem in problems:
        print(f"vacuous: {problem}")

    if failed_runs or problems:
        print(f"HELD CHECK FAIL {args.label}: {failed_runs} of {len(args.test)} runs failed, "
              f"{len(problems)} vacuous or unknown checks")
        return 1
    print(f"HELD CHECK PASS {args.label}: {len(args.test)} runs, {len(names)} checks")
    return 0


# ============================================================================
# Faults
# ============================================================================

def run_faults(args):
    names = set(expected_names(args.names))
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rtl = pathlib.Path(args.rtl)

    missed = 0
    caught_names = set()
    for patch in sorted(args.fault):
        header = dict(HEADER.findall(pathlib.Path(patch).read_text()))
        stem = pathlib.Path(patch).stem
        target = header.get("Caught by", "")
        test = header.get("Test", "")
        if target not in names or not test:
            print(f"MISSED {stem}: the patch names no known check or no test")
            missed += 1
            continue

        # The patch is applied to a copy of the RTL
        work = out / stem
        shutil.rmtree(work, ignore_errors=True)
        shutil.copytree(rtl, work / rtl.name)
        applied = subprocess.run(["patch", "-s", "-p1", "-d", str(work), "-i", str(pathlib.Path(patch).resolve())],
                                 stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if applied.returncode != 0:
            print(f"MISSED {stem}: the patch does not apply: {applied.stdout.strip()}")
            missed += 1
            continue
        sources = [str(work / source) if source.startswith(f"{rtl.name}/") else source for source in args.sources]

        command = shlex.split(args.simulate) + sources + ["--top", args.top, "--seed", "1"] + test.split()
        text, status, seconds = simulate(command, out / f"{stem}.log")
        lines = [line.strip() for line in text.splitlines() if f"HELD FAIL {target} " in line]
        others = sorted(set(FAILURE.findall(text)) - {target})
        bench = "bench passes" if bench_passed(text) else "bench fails"
        if lines:
            caught_names.add(target)
            print(f"CAUGHT {stem} ({test}, {len(lines)} failures, {bench}, {seconds:.1f} s)")
            print(f"     {lines[0]}")
            if others:
                print(f"     also: {', '.join(others)}")
        else:
            missed += 1
            print(f"MISSED {stem}: no failure of {target} ({test}, {bench}, exit {status})")

    untested = sorted(names - caught_names)
    for name in untested:
        print(f"no fault caught by: {name}")
    if missed or untested:
        print(f"HELD FAULTS FAIL: {missed} of {len(args.fault)} faults missed, {len(untested)} checks never seen to fail")
        return 1
    print(f"HELD FAULTS PASS: {len(args.fault)} faults caught, every check seen to fail")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--names", required=True, help="bind file whose checks must all report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="rtl")
    parser.add_argument("--test", action="append", default=[], help="plusargs of one bench run")
    parser.add_argument("--fault", action="append", default=[], help="patch of the RTL")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    try:
        if args.fault:
            return run_faults(args)
        if not args.test:
            raise ValueError("no bench run given")
        return run_tests(args)
    except (ValueError, OSError) as error:
        print(f"HELD CHECK FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
