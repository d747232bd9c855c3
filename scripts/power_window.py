#!/usr/bin/env python3
# ============================================================================
# power_window.py : throughput window cut from a workload's dump
# ============================================================================

import argparse
import pathlib
import re
import sys

DUT_SCOPE = ("snoop_tb", "dut")
FLAG_SCOPE = ("snoop_tb",)
PORTS = ["clk", "cmd_valid", "cmd_ready", "rst_n"]
FLAG = "record_accepts"
ACCEPTANCES = 1001
UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class WindowError(Exception):
    pass


def value_of(line):
    """Identifier and value of one value change line."""
    if line[0] in "bBrR":
        value, _, name = line.partition(" ")
        return name.strip(), value
    return line[1:].strip(), line[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--out", required=True, help="folder of window.vcd and window.tsv")
    arguments = parser.parse_args()
    source = pathlib.Path(arguments.vcd)
    out = pathlib.Path(arguments.out)
    if not source.is_file() or source.stat().st_size == 0:
        raise WindowError(f"{source} is missing or empty")
    out.mkdir(parents=True, exist_ok=True)

    with open(source) as stream:

        # Header, with the identifiers of the watched signals
        header = []
        scope = []
        watched = {}
        scale_ns = None
        for line in stream:
            header.append(line)
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                name = fields[4]
                if (tuple(scope) == DUT_SCOPE and name in PORTS) or (tuple(scope) == FLAG_SCOPE and name == FLAG):
                    watched[fields[3]] = name
            elif fields[0] == "$timescale":
                found = re.match(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", line.strip())
                if not found:
                    raise WindowError(f"{source}: timescale not understood: {line.strip()}")
                scale_ns = int(found.group(1)) * UNITS_NS[found.group(2)]
            elif fields[0] == "$enddefinitions":
                break
        missing = sorted(set(PORTS + [FLAG]) - set(watched.values()))
        if missing or scale_ns is None:
            raise WindowError(f"{source}: no timescale or no signal {', '.join(missing)}")

        # Each time step is read whole, because a handshake counts with the
        # values held before the clock edge of that step
        state = {}
        now = {name: "x" for name in watched.values()}
        count = 0
        cycles = 0
        start = None
        window = None
        block = []
        time = 0

        def step(time, block):
            nonlocal count, cycles, start, window
            before = dict(now)
            clock = before["clk"]
            for line in block:
                key, value = value_of(line)
                if key in watched:
                    now[watched[key]] = value
                    if watched[key] == "clk":
                        clock = value
            rising = before["clk"] == "0" and clock == "1"
            accepted = rising and all(before[name] == "1" for name in ("cmd_valid", "cmd_ready", "rst_n", FLAG))
            if accepted:
                count += 1
            if accepted and count == 1:
                start = time
                window = open(out / "window.vcd", "w")
                window.writelines(header)
                window.write("#0\n$dumpvars\n")
                window.writelines(state.values())
                window.write("$end\n")
                window.writelines(block)
            elif accepted and count == ACCEPTANCES:
                window.write(f"#{time - start}\n")
                window.close()
                return True
            elif start is not None:
                window.write(f"#{time - start}\n")
                window.writelines(block)
            else:
                for line in block:
                    state[value_of(line)[0]] = line
            if rising and start is not None:
                cycles += 1
            return False

        done = False
        for line in stream:
            if line[0] == "#":
                if step(time, block):
                    done = True
                    break
                time = int(line[1:])
                block = []
            elif line[0] == "$":
                if line.split()[0] not in ("$dumpvars", "$end"):
                    raise WindowError(f"{source}: {line.split()[0]} in the value changes is not understood")
            elif line.strip():
                block.append(line)
        if not done:
            done = step(time, block)
        if not done:
            if window is not None:
                window.close()
            raise WindowError(f"the throughput window needs {ACCEPTANCES} acceptances of the bench's stream, "
                              f"{source} holds {count}")

    end = time
    (out / "window.tsv").write_text(
        "item\tvalue\n"
        f"start_ns\t{start * scale_ns:.3f}\n"
        f"end_ns\t{end * scale_ns:.3f}\n"
        f"cycles\t{cycles}\n"
        f"acceptances\t{ACCEPTANCES}\n")
    print(f"power: throughput window {start * scale_ns:.3f} to {end * scale_ns:.3f} ns, {cycles} cycles")


if __name__ == "__main__":
    try:
        main()
    except (WindowError, OSError, ValueError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        sys.exit(1)
