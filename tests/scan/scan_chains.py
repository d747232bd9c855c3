#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : expected scan chain lengths and polarities
# ============================================================================

import argparse
import pathlib
import re
import sys

SLICE_COUNT = 4
SLICE_INSTANCES = [f"u_slice{index}" for index in range(SLICE_COUNT)]

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.#=])
""", re.VERBOSE | re.DOTALL)


class ChainError(Exception):
    pass


# ============================================================================
# Structural Verilog
# ============================================================================

def tokens(text, file_name):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ChainError(f"{file_name}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        result.append(value[1:] if match.lastgroup == "escaped" else value)
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port name -> direction
        self.ranges = {}      # bus name -> (msb, lsb)
        self.instances = {}   # instance name -> (cell, {pin: [bit nets, msb first]})


class Reader:
    def __init__(self, items, file_name):
        self.items = items
        self.index = 0
        self.file_name = file_name

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise ChainError(f"{self.file_name}: text ends early")
        value = self.items[self.index]
        if expected is not None and value != expected:
            raise ChainError(f"{self.file_name}: '{expected}' expected, '{value}' found")
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass


def bits_of(name, module):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        expanded = bin(int(digits))[2:]
    else:
        expanded = ""
        for digit in digits:
            if digit in "xXzZ?":
                expanded += digit.lower() * bits_per_digit
            else:
                expanded += bin(int(digit, 16))[2:].zfill(bits_per_digit)
    expanded = expanded.zfill(int(width))[-int(width):]
    return [f"1'b{bit}" for bit in expanded]


def read_expression(reader, module):
    value = reader.take()
    if value == "{":
        bits = []
        while True:
            bits += read_expression(reader, module)
            separator = reader.take()
            if separator == "}":
                return bits
            if separator != ",":
                raise ChainError(f"{reader.file_name}: ',' expected in a concatenation")
    if value == ")":
        reader.index -= 1
        return []
    if "'" in value:
        return constant_bits(value)
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            lsb = int(reader.take())
            reader.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        reader.take("]")
        return [f"{value}[{msb}]"]
    return bits_of(value, module)


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    reader = Reader(tokens(text, path), path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take())
        reader.skip_statement()
        while reader.peek() != "endmodule":
            keyword = reader.take()
            if keyword in ("input", "output", "inout", "wire"):
                bus = None
                if reader.peek() == "[":
                    reader.take("[")
                    msb = int(reader.take())
                    reader.take(":")
                    lsb = int(reader.take())
                    reader.take("]")
                    bus = (msb, lsb)
                while True:
                    name = reader.take()
                    if bus:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                raise ChainError(f"{path}: assign statements are not expected in a routed netlist")
            else:
                cell = keyword
                if reader.peek() == "#":
                    raise ChainError(f"{path}: parameters on instance of {cell}")
                name = reader.take()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = read_expression(reader, module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances[name] = (cell, pins)
        reader.take("endmodule")
        modules[module.name] = module
    return modules


# ============================================================================
# Cell models
# ============================================================================

def read_cell_models(model_files):
    cells = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.MULTILINE)
    for path in model_files:
        text = pathlib.Path(path).read_text()
        for match in header.finditer(text):
            name = match.group(1)
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            body = text[match.end():text.index("endmodule", match.end())]
            outputs = set()
            for line in re.findall(r"^\s*output\s+([^;]*);", body, re.MULTILINE):
                outputs.update(port.strip() for port in line.split(","))
            cells[name] = (ports, outputs)
    if not cells:
        raise ChainError("no cell models found")
    return cells


def write_threshold_models(cells, path):
    lines = ["// Generated by tests/scan/scan_chains.py: LVT and SLVT cells on the RVT models", ""]
    for name, (ports, outputs) in sorted(cells.items()):
        if not name.endswith("_ASAP7_75t_R"):
            continue
        for flavour in ("L", "SL"):
            twin = name[:-1] + flavour
            lines.append(f"module {twin} ({', '.join(ports)});")
            for port in ports:
                lines.append(f"  {'output' if port in outputs else 'input'} {port};")
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {name} rvt ({connections});")
            lines.append("endmodule")
            lines.append("")
    pathlib.Path(path).write_text("\n".join(lines))


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


# ============================================================================
# Chain trace
# ============================================================================

class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            if cell in blocks:
                outputs = {pin for pin, direction in blocks[cell].ports.items() if direction == "output"}
            elif re.sub(r"_(L|SL)$", "_R", cell) in cells:
                outputs = cells[re.sub(r"_(L|SL)$", "_R", cell)][1]
            else:
                continue
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                for bit_index, net in enumerate(bits):
                    if net in self.drivers:
                        raise ChainError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin, bit_index, len(bits))

    def driver(self, net):
        if net not in self.drivers:
            raise ChainError(f"{self.module.name}: net {net} has no driving cell")
        return self.drivers[net]

    def input_net(self, instance, pin, bit_index=0):
        cell, pins = self.module.instances[instance]
        if pin not in pins:
            raise ChainError(f"{instance} ({cell}) has no {pin} connection")
        return pins[pin][bit_index]


# Walks back from a scan output to its head, one driver at a time. The
# elements come back head first, and a block output ends the walk early.
def trace_segment(level, start_net, head_net, stop_at_block=None):
    elements = []
    net = start_net
    visited = set()
    while net != head_net:
        if net in visited:
            raise ChainError(f"{level.module.name}: scan path loops at net {net}")
        visited.add(net)
        if net.startswith("1'b"):
            raise ChainError(f"{level.module.name}: scan path tied to {net}")
        instance, _, bit_index, _ = level.driver(net)
        cell = level.module.instances[instance][0]
        kind = base_cell(cell)
        if stop_at_block and cell == stop_at_block:
            elements.append(("block", instance, bit_index))
            return list(reversed(elements)), net
        if re.match(r"SDFH", kind):
            elements.append(("flop", instance))
            net = level.input_net(instance, "SI")
        elif re.match(r"DLL", kind):
            elements.append(("latch", instance))
            net = level.input_net(instance, "D")
        elif re.match(r"INV", kind):
            elements.append(("inverter", instance))
            net = level.input_net(instance, "A")
        elif re.match(r"(BUF|HB)", kind):
            elements.append(("buffer", instance))
            net = level.input_net(instance, "A")
        else:
            raise ChainError(f"{level.module.name}: scan path meets {instance} ({cell}) at net {net}")
    return list(reversed(elements)), None


def scan_width(module):
    widths = set()
    for port in ("scan_in", "scan_out"):
        if port not in module.ports:
            raise ChainError(f"{module.name} has no {port} port")
        msb, lsb = module.ranges.get(port, (0, 0))
        widths.add(abs(msb - lsb) + 1)
    if len(widths) != 1:
        raise ChainError(f"{module.name}: scan_in and scan_out differ in width")
    return widths.pop()


def summarize(elements):
    flops = [element[1] for element in elements if element[0] == "flop"]
    inverters = sum(1 for element in elements if element[0] == "inverter")
    latches = [index for index, element in enumerate(elements) if element[0] == "latch"]
    return flops, inverters, latches


def read_chain_map(path, chain_count):
    chains = {}
    for line_number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ChainError(f"{path}:{line_number}: four fields expected")
        chain, position, instance, inverted = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
        if not 0 <= chain < chain_count:
            raise ChainError(f"{path}:{line_number}: no chain {chain}")
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            raise ChainError(f"{path}:{line_number}: position {position} out of order")
        if inverted != position % 2:
            raise ChainError(f"{path}:{line_number}: flop {position} cannot be inverted {inverted}")
        entries.append(instance.replace("\\", ""))
    return chains


# Every flop inverts, and the flow adds one inverter to a segment of odd
# length, so a segment passes its data unchanged.
def map_polarity(length):
    return (length + length % 2) % 2


def check_segment(label, elements, mapped, problems, chained):
    flops, inverters, latches = summarize(elements)
    chained.update(flops)
    polarity = (len(flops) + inverters) % 2
    if flops != mapped:
        first = next((index for index, (traced, listed) in enumerate(zip(flops, mapped))
                      if traced != listed), min(len(flops), len(mapped)))
        problems.append(f"{label}: netlist holds {len(flops)} flops, map {len(mapped)}, "
                        f"first difference at position {first}")
    if polarity != map_polarity(len(mapped)):
        problems.append(f"{label}: netlist inverts the data, the map does not")
    if mapped and (len(latches) != 1 or any(element[0] == "flop" for element in elements[latches[0]:])):
        problems.append(f"{label}: {len(latches)} lockup latches, one after the last flop expected")
    if not mapped and latches:
        problems.append(f"{label}: lockup latch on a chain without flops")
    return len(flops), polarity, inverters, len(latches)


# A scan flop on no chain would never be loaded or read by the tester. The
# spare flops have every input tied and join no chain.
def check_unchained(module, chained, problems):
    flops = {name for name, (cell, _) in module.instances.items() if base_cell(cell).startswith("SDFH")}
    spares = {name for name in flops if name.lstrip("\\").startswith("spare_")}
    unchained = sorted(flops - spares - chained)
    if unchained:
        problems.append(f"{module.name}: {len(unchained)} scan flops on no chain, first {unchained[0]}")
    plain = sum(1 for cell, _ in module.instances.values() if re.match(r"DFF", base_cell(cell)))
    return (f"{module.name}: {len(flops) - len(spares)} scan flops, {len(chained)} on chains, "
            f"{len(spares)} spare flops, {plain} plain flops")


def slice_segments(slice_level, chain_map, chain_count, problems, notes):
    segments = {}
    chained = set()
    for chain in range(chain_count):
        elements, _ = trace_segment(slice_level, f"scan_out[{chain}]", f"scan_in[{chain}]")
        segments[chain] = check_segment(f"snoop_slice chain {chain}", elements,
                                        chain_map.get(chain, []), problems, chained)
    notes.append(check_unchained(slice_level.module, chained, problems))
    return segments


def top_segments(top_level, chain_map, slice_segment, chain_count, problems, notes):
    rows = []
    chained = set()
    for chain in range(chain_count):
        net = f"scan_out[{chain}]"
        reader = net
        slices = []
        for slice_instance in reversed(SLICE_INSTANCES):
            elements, net = trace_segment(top_level, net, f"scan_in[{chain}]", stop_at_block="snoop_slice")
            if net is None or elements[0][1] != slice_instance:
                raise ChainError(f"chain {chain}: {slice_instance} does not feed {reader}")
            if any(element[0] in ("flop", "latch", "inverter") for element in elements[1:]):
                raise ChainError(f"chain {chain}: logic between {slice_instance} and {reader}")
            _, _, bit_index, width = top_level.driver(net)
            if bit_index != width - 1 - chain:
                raise ChainError(f"chain {chain}: {slice_instance}/scan_out[{width - 1 - bit_index}] "
                                 f"feeds {reader}")
            slices.append((slice_instance, slice_segment[chain]))
            net = top_level.input_net(slice_instance, "scan_in", bit_index)
            reader = f"{slice_instance}/scan_in[{chain}]"
        elements, _ = trace_segment(top_level, net, f"scan_in[{chain}]")
        top = check_segment(f"snoop_top chain {chain}", elements, chain_map.get(chain, []),
                            problems, chained)
        rows.append((chain, top, list(reversed(slices))))
    notes.append(check_unchained(top_level.module, chained, problems))
    return rows


# ============================================================================
# Outputs
# ============================================================================

def write_expectation(path, lengths, polarities):
    lines = [
        "// Generated by tests/scan/scan_chains.py from the chain maps and netlists",
        "package scan_chains_pkg;",
        f"  localparam int CHAIN_COUNT = {len(lengths)};",
        f"  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(str(value) for value in lengths)}}};",
        f"  localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{', '.join(str(value) for value in polarities)}}};",
        "endpackage",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["snoop_slice", "snoop_top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-chains")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_chains_pkg.sv", "chains.txt"):
        (out / stale).unlink(missing_ok=True)
    cells = read_cell_models(arguments.models)
    write_threshold_models(cells, out / "threshold_models.v")

    slice_netlist = arguments.netlist if arguments.level == "snoop_slice" else arguments.slice_netlist
    slice_chains = arguments.chains if arguments.level == "snoop_slice" else arguments.slice_chains
    if not slice_netlist or not slice_chains:
        raise ChainError("the top needs the slice netlist and chain map")
    slice_module = read_netlist(slice_netlist).get("snoop_slice")
    if slice_module is None:
        raise ChainError(f"{slice_netlist} holds no snoop_slice")
    chain_count = scan_width(slice_module)
    slice_map = read_chain_map(slice_chains, chain_count)
    problems = []
    notes = []
    slice_segment = slice_segments(Level(slice_module, cells, {}), slice_map, chain_count, problems, notes)

    report = []
    if arguments.level == "snoop_slice":
        report.append(f"{'chain':>5} {'flops':>6} {'map':>6} {'inverters':>9} {'latches':>7} {'polarity':>8}")
        lengths = []
        polarities = []
        for chain in range(chain_count):
            flops, polarity, inverters, latches = slice_segment[chain]
            mapped = len(slice_map.get(chain, []))
            report.append(f"{chain:>5} {flops:>6} {mapped:>6} {inverters:>9} {latches:>7} {polarity:>8}")
            lengths.append(mapped)
            polarities.append(map_polarity(mapped))
    else:
        top_module = read_netlist(arguments.netlist).get("snoop_top")
        if top_module is None:
            raise ChainError(f"{arguments.netlist} holds no snoop_top")
        if scan_width(top_module) != chain_count:
            raise ChainError("the top and the slice have different numbers of scan ports")
        top_map = read_chain_map(arguments.chains, chain_count)
        rows = top_segments(Level(top_module, cells, {"snoop_slice": slice_module}), top_map,
                            slice_segment, chain_count, problems, notes)
        report.append(f"{'chain':>5} {'segment':<10} {'flops':>6} {'map':>6} {'inverters':>9} "
                      f"{'latches':>7} {'polarity':>8}")
        lengths = []
        polarities = []
        for chain, top, slices in rows:
            segments = [("snoop_top", top, len(top_map.get(chain, [])))]
            segments += [(name, segment, len(slice_map.get(chain, []))) for name, segment in slices]
            for name, (flops, polarity, inverters, latches), mapped in segments:
                report.append(f"{chain:>5} {name:<10} {flops:>6} {mapped:>6} {inverters:>9} "
                              f"{latches:>7} {polarity:>8}")
            total_flops = sum(segment[1][0] for segment in segments)
            total_polarity = sum(segment[1][1] for segment in segments) % 2
            mapped = sum(segment[2] for segment in segments)
            report.append(f"{chain:>5} {'whole':<10} {total_flops:>6} {mapped:>6} {'':>9} {'':>7} "
                          f"{total_polarity:>8}")
            lengths.append(mapped)
            polarities.append(sum(map_polarity(segment[2]) for segment in segments) % 2)

    report += notes
    report += [f"MISMATCH {problem}" for problem in problems]
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    write_expectation(out / "scan_chains_pkg.sv", lengths, polarities)
    if problems:
        raise ChainError(f"{len(problems)} differences between the netlist and the chain map")


if __name__ == "__main__":
    try:
        main()
    except (ChainError, OSError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        sys.exit(1)
