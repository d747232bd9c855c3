#!/usr/bin/env python3
# ============================================================================
# held_taps.py : netlist nets for the held-register binds
# ============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scan"))
from scan_chains import ChainError, read_cell_models, write_threshold_models  # noqa: E402

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                       re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
REGISTER = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")
BIND = re.compile(r"^bind\s+(\w+)\b.*?;", re.MULTILINE | re.DOTALL)
TAP = re.compile(r"\{\{\s*([^{}\s][^{}]*?)\s*:\s*(q|d)\s*\}\}")
RANGE = re.compile(r"\[(\d+):(\d+)\]")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class TapError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def read_registers(paths):
    """Flip-flop pins of every module, by register bit name"""
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in MODULE.findall(text):
            registers = {}
            for cell, instance, pins in STATEMENT.findall(body):
                if cell in KEYWORDS:
                    continue
                match = REGISTER.match(instance.lstrip("\\").strip())
                if not match:
                    continue
                connections = {pin: (net or "").strip() for pin, net in CONNECTION.findall(pins)}
                if "CLK" in connections and "D" in connections:
                    registers[match.group(1)] = connections
            modules[name] = registers
    return modules


def net_text(net):
    return net + " " if net.startswith("\\") else net


# ============================================================================
# Names
# ============================================================================

def expand(spec):
    """Bit names of a tap, most significant first"""
    group = spec.find("(")
    ranged = RANGE.search(spec)
    if group >= 0 and (not ranged or group < ranged.start()):
        depth = 0
        for end in range(group, len(spec)):
            depth += {"(": 1, ")": -1}.get(spec[end], 0)
            if depth == 0:
                break
        choices, start, depth = [], group + 1, 0
        for position in range(group + 1, end + 1):
            character = spec[position]
            if character in "([":
                depth += 1
            elif character in ")]" and depth:
                depth -= 1
            elif character in ",)" and depth == 0:
                choices.append(spec[start:position].strip())
                start = position + 1
        names = []
        for choice in choices:
            names += expand(spec[:group] + choice + spec[end + 1:])
        return names
    if ranged:
        high, low = int(ranged.group(1)), int(ranged.group(2))
        step = -1 if high >= low else 1
        names = []
        for index in range(high, low + step, step):
            names += expand(spec[:ranged.start()] + f"[{index}]" + spec[ranged.end():])
        return names
    return [spec]


# ============================================================================
# Taps
# ============================================================================

def tap(registers, spec, kind, report):
    """Concatenation of the Q or D nets of a register, from the first
    spelling (alternatives split by |) of which the netlist holds a bit"""
    for alternative in (part.strip() for part in spec.split("|")):
        names = expand(alternative)
        found = [name for name in names if name in registers]
        if found:
            break
    else:
        raise TapError(f"no register bit of '{spec}' in the netlist")

    bits = []
    for name in names:
        pins = registers.get(name)
        if pins is None:
            bits.append("1'b0")
        elif kind == "d":
            bits.append(net_text(pins["D"]))
        elif pins.get("Q"):
            bits.append(net_text(pins["Q"]))
        elif pins.get("QN"):
            bits.append("~" + net_text(pins["QN"]))
        else:
            raise TapError(f"register {name} has no output pin")
    if kind == "q" and len(found) < len(names):
        report.append(f"{alternative}: {len(found)} of {len(names)} bits in the netlist, the rest read as 0")
    return "{" + ", ".join(bits) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models of the RVT cells")
    parser.add_argument("--threshold-models", required=True, help="LVT and SLVT cells written here")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    report = []
    counts = {"taps": 0}

    def bind(statement):
        target = statement.group(1)
        if target not in modules:
            raise TapError(f"no module {target} in the netlists")

        def one(match):
            counts["taps"] += 1
            return tap(modules[target], match.group(1), match.group(2), report)

        return TAP.sub(one, statement.group(0))

    try:
        modules = read_registers(args.netlists)
        text = BIND.sub(bind, pathlib.Path(args.template).read_text())
        if TAP.search(text):
            raise TapError("a tap outside a bind statement")
        write_threshold_models(read_cell_models(args.models), args.threshold_models)
    except (TapError, ChainError, OSError) as error:
        print(f"HELD TAPS FAIL: {error}")
        return 1

    pathlib.Path(args.out).write_text(text)
    for line in report:
        print(f"held taps: {line}")
    print(f"held taps: {counts['taps']} taps found in {', '.join(sorted(modules))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
