#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power tables by context, group, unit and gate
# ============================================================================

import argparse
import collections
import hashlib
import json
import math
import pathlib
import re
import sys
import tomllib

# The scan test's netlist reader is shared, and leaves no byte code behind
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "scan"))
from scan_chains import ChainError, bits_of, read_netlist  # noqa: E402

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CONTEXTS = ["top"] + SLICES
GROUPS = ["clock", "sequential", "combinational"]
KINDS = ["internal", "switching", "leakage"]
CLOCK_PIN = "CLK"
SCAN_PINS = {"SI", "SE"}
SMALL_GROUP = 8
SMALL_SAVING_MW = 0.001


class BreakdownError(Exception):
    pass


# ============================================================================
# Units by name
# ============================================================================

# First match wins. Logic without a name of its own is counted with the
# registers that it feeds, or else with the register or port that drives it.
SLICE_NAMES = [
    (r"^u_tag_pipe\.g_way\[", "way macros"),
    (r"^u_queue\.", "u_queue"),
    (r"^u_tag_pipe\.(stage_valid_q|read_item_q|compare_item_q|write_slot_q|sweeping_q|sweep_set_q"
     r"|u_read_item_gate|u_compare_item_gate|u_sweep_gate)", "u_tag_pipe issue and sweep"),
    (r"^u_tag_pipe\.g_raw\[", "u_tag_pipe raw words"),
    (r"^u_tag_pipe\.(line_data_q|uncorrectable_q|error_\w+_q|compare_set_match_q|writeback_set_match_q"
     r"|u_correct_gate)", "u_tag_pipe correction"),
    (r"^u_tag_pipe\.(hit_select_q|new_state_q|change_q|hit_q|hit_way_q|old_state_q)", "u_tag_pipe compare"),
    (r"^u_tag_pipe\.(writeback_\w+_q|u_writeback_gate)", "u_tag_pipe write-back"),
    (r"^u_tag_pipe\.", "u_tag_pipe other"),
    (r"^(cmd_in_q\[|cmd_valid_q|cmd_field_q\[|u_cmd_gate\.)", "cmd_in_q input register"),
    (r"^(rsp_out_q\[|rsp_valid_q|rsp_credit_q|rsp_result_q\[|rsp_log_q\[|u_rsp_gate\.)", "rsp_out_q launch register"),
    (r"^scan_", "scan and test"),
]

TOP_UNITS = ["u_intake", "u_xlate_copy", "u_reconcile", "u_pending_table", "u_steer", "u_cmd_station",
             "u_rsp_station", "u_response", "u_rob", "u_regs", "u_ahb_slave"]
TOP_NAMES = [
    (r"^u_(xlate_copy\.u_way\d|rob\.u_buffer)\.", "register file macros"),
    (r"^u_(link|ahb)_reset_sync\.", "reset synchronizers"),
    (r"^u_reset_station\d\.", "u_reset_station0-3"),
    *[(rf"^{unit}\.", unit) for unit in TOP_UNITS],
    (r"^(scan_|scan_enable_buffer_)", "scan and test"),
]

COMMON_TAIL = ["clock tree", "reset and scan enable trees", "scan and test", "spares", "decap, tie and fill",
               "other"]
SLICE_ORDER = ["u_queue", "u_tag_pipe issue and sweep", "u_tag_pipe raw words", "u_tag_pipe correction",
               "u_tag_pipe compare", "u_tag_pipe write-back", "u_tag_pipe other", "cmd_in_q input register",
               "rsp_out_q launch register", "feedthrough buffers", "way macro access", *COMMON_TAIL, "way macros"]
TOP_ORDER = [*TOP_UNITS, "u_reset_station0-3", "reset synchronizers", "register file access", "port buffers",
             "channel repeaters", *COMMON_TAIL, "register file macros"]


# ============================================================================
# Inputs
# ============================================================================

def read_table(path, columns):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise BreakdownError(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise BreakdownError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise BreakdownError(f"{path} holds no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise BreakdownError(f"{where}: '{text}' is not a number") from None


def read_cells(path):
    cells = {}
    for row in read_table(path, ["cell", "kind", "inputs", "outputs"]):
        cells[row["cell"]] = (row["kind"], {pin.split("[")[0] for pin in row["inputs"].split(",") if pin},
                              {pin.split("[")[0] for pin in row["outputs"].split(",") if pin})
    return cells


def macro_power(paths):
    stated = {}
    for path in paths:
        with open(path, "rb") as stream:
            stated |= tomllib.load(stream).get("power", {}).get("macro_mw", {})
    if not stated:
        raise BreakdownError("the limits files state no macro power")
    return stated


def bench_figures(log_path):
    if not log_path.is_file():
        raise BreakdownError(f"{log_path} is missing")
    text = log_path.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise BreakdownError(f"{log_path}: the bench did not pass")
    return re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)


def run_length_ns(vcd_path):
    with open(vcd_path, "rb") as stream:
        head = stream.read(4096).decode(errors="replace")
        stream.seek(0, 2)
        stream.seek(max(0, stream.tell() - 65536))
        tail = stream.read().decode(errors="replace")
    scale = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", head)
    stamps = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not scale or not stamps:
        raise BreakdownError(f"{vcd_path}: timescale or last time not found")
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(stamps[-1]) * int(scale.group(1)) * unit


def digest(path):
    return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()[:12]


def read_power(folder):
    rows = read_table(folder / "instances.tsv",
                      ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w"])
    return {row["instance"]: (row["cell"], row["group"],
                              *(number(row[f"{kind}_w"], folder / "instances.tsv") for kind in KINDS))
            for row in rows}


# ============================================================================
# Netlist of one level
# ============================================================================

class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.kind = {}
        self.inputs = collections.defaultdict(list)    # instance -> [(pin, net)]
        self.outputs = collections.defaultdict(list)
        self.driver = {}                                # net -> instance
        self.loads = collections.defaultdict(list)      # net -> [(instance, pin)]
        for name, (cell, pins) in module.instances.items():
            if cell in blocks:
                kind, inputs, outputs = "block", *blocks[cell]
            elif cell in cells:
                kind, inputs, outputs = cells[cell]
            else:
                kind, inputs, outputs = "empty", set(), set()
            self.kind[name] = kind
            for pin, nets in pins.items():
                base = pin.split("[")[0]
                for net in nets:
                    if net.startswith("1'b"):
                        continue
                    if base in outputs:
                        self.outputs[name].append((pin, net))
                        self.driver[net] = name
                    elif base in inputs:
                        self.inputs[name].append((pin, net))
                        self.loads[net].append((name, pin))
        self.input_ports = [bit for port, way in module.ports.items() if way == "input"
                            for bit in bits_of(port, module)]
        self.output_bits = {bit for port, way in module.ports.items() if way == "output"
                            for bit in bits_of(port, module)}

    def cell(self, name):
        return self.module.instances[name][0]


def named_unit(name, kind, clocked, rules, macro_unit):
    if name.startswith("spare_"):
        return "spares"
    if kind in ("empty", "tie") or name.startswith("decap_"):
        return "decap, tie and fill"
    if kind == "macro":
        return macro_unit
    if clocked and kind not in ("gate", "register", "latch"):
        return "clock tree"
    for pattern, unit in rules:
        if re.search(pattern, name):
            return unit
    if kind in ("gate", "register", "latch"):
        return "other"
    return None


def attribute(level, clock_cells, rules, macro_unit, access_unit, roots, port_unit):
    unit = {}
    for name, kind in level.kind.items():
        if kind == "block":
            continue
        found = named_unit(name, kind, name in clock_cells, rules, macro_unit)
        if found:
            unit[name] = found

    def free(name):
        return name not in unit and level.kind[name] in ("logic", "buffer", "inverter")

    # Reset and test enable trees, buffers and inverters alone
    queue = collections.deque(roots)
    while queue:
        net = queue.popleft()
        for name, _ in level.loads.get(net, []):
            if free(name) and level.kind[name] in ("buffer", "inverter"):
                unit[name] = "reset and scan enable trees"
                queue.extend(out for _, out in level.outputs[name])

    # Backward from the registers and macros that a cell feeds. Scan inputs
    # come last, so that a cell feeding both goes with the data.
    data, scan = [], []
    for name, kind in level.kind.items():
        if kind in ("register", "latch", "gate", "macro") and name in unit:
            label = access_unit if kind == "macro" else unit[name]
            for pin, net in level.inputs[name]:
                if pin != CLOCK_PIN:
                    (scan if pin in SCAN_PINS else data).append((net, label))
    queue = collections.deque(data + [(net, "scan and test") for net, _ in scan])
    while queue:
        net, label = queue.popleft()
        name = level.driver.get(net)
        if name is not None and free(name):
            unit[name] = label
            queue.extend((source, label) for _, source in level.inputs[name])

    # Forward from the registers, macros, ports and blocks that drive the
    # rest, and then from any cell already counted
    queue = collections.deque()
    later = []
    for name, kind in level.kind.items():
        if kind in ("register", "latch", "gate", "macro") and name in unit:
            label = access_unit if kind == "macro" else unit[name]
            queue.extend((net, label) for _, net in level.outputs[name])
        elif kind == "block":
            queue.extend((net, "channel repeaters") for _, net in level.outputs[name])
        elif name in unit and unit[name] not in ("spares", "decap, tie and fill"):
            later.extend((net, unit[name]) for _, net in level.outputs[name])
    queue.extend((bit, port_unit) for bit in level.input_ports)
    queue.extend(later)
    while queue:
        net, label = queue.popleft()
        for name, _ in level.loads.get(net, []):
            if free(name):
                unit[name] = label
                queue.extend((out, label) for _, out in level.outputs[name])

    for name, kind in level.kind.items():
        if kind != "block" and name not in unit:
            unit[name] = "other"
    return unit


# ============================================================================
# Flop census
# ============================================================================

def register_group(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", name))


def clock_source(level, name):
    """The port, gate or constant that a register's clock pin comes from."""
    net = dict(level.inputs[name]).get(CLOCK_PIN)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = level.driver.get(net)
        if driver is None:
            return ("port", net) if net in level.input_ports else ("open", net)
        kind = level.kind[driver]
        if kind in ("buffer", "inverter"):
            net = next((source for _, source in level.inputs[driver]), None)
            continue
        if kind == "gate":
            return ("gate", driver)
        if kind == "tie":
            return ("tied", driver)
        return ("logic", driver)
    return ("constant", net)


def census(level):
    flops = [name for name, kind in level.kind.items() if kind == "register"]
    latches = [name for name, kind in level.kind.items() if kind == "latch"]
    sources = {name: clock_source(level, name) for name in flops}
    gates = {name: [] for name, kind in level.kind.items() if kind == "gate"}
    for name, (kind, where) in sources.items():
        if kind == "gate":
            gates[where].append(name)
    return flops, latches, sources, gates


# ============================================================================
# Top-slice lanes
# ============================================================================

# Slice ports of each direction: port in, its lanes, port out, its lanes,
# lane width. West lane 0 is the slice's own.
BUS_PORTS = {"command": ("west_cmd_in", 4, "east_cmd_out", 3, 72),
             "response": ("east_rsp_in", 3, "west_rsp_out", 4, 40)}
TRACED = ("logic", "buffer", "inverter")
HOPS = ["top", "u_slice0", "channel 1", "u_slice1", "channel 2", "u_slice2", "channel 3", "u_slice3",
        "east of u_slice3"]


def slice_bits(module, port, width):
    """Nets of a slice port, least significant bit first."""
    if module.ports.get(port) is None:
        raise BreakdownError(f"the slice netlist has no port {port}")
    nets = bits_of(port, module)[::-1]
    if len(nets) != width:
        raise BreakdownError(f"slice port {port} is {len(nets)} bits wide, {width} expected")
    return nets


def pin_bits(module, instance, pin, width):
    """Nets on a pin of a slice instance in the top, least significant bit first."""
    if instance not in module.instances:
        raise BreakdownError(f"the top netlist has no instance {instance}")
    nets = module.instances[instance][1].get(pin)
    if nets is None:
        raise BreakdownError(f"{instance} has no pin {pin} in the top netlist")
    if len(nets) != width:
        raise BreakdownError(f"{instance}/{pin} is {len(nets)} bits wide in the top, {width} expected")
    return nets[::-1]


def forward(level, net):
    """Nets reached from a net through logic, and the pins where that stops."""
    nets = {net}
    ends = []
    queue = collections.deque([net])
    while queue:
        current = queue.popleft()
        if current in level.output_bits:
            ends.append((None, current, current))
        for name, pin in level.loads.get(current, []):
            if level.kind[name] in TRACED:
                for _, out in level.outputs[name]:
                    if out not in nets:
                        nets.add(out)
                        queue.append(out)
            else:
                ends.append((name, pin, current))
    return nets, ends


def backward(level, targets):
    """Nets that reach the targets through logic, and the drivers where that stops."""
    nets = set(targets)
    origins = set()
    queue = collections.deque(targets)
    while queue:
        current = queue.popleft()
        name = level.driver.get(current)
        if name is None or level.kind[name] not in TRACED:
            origins.add(name)
            continue
        for _, source in level.inputs[name]:
            if source not in nets:
                nets.add(source)
                queue.append(source)
    return nets, origins


class Segment:
    """Nets of one lane bit within one level, from its start to its end."""

    def __init__(self, where):
        self.where = where
        self.nets = set()
        self.tied = False
        self.registers = set()


def constant(net):
    return net.startswith("1'b")


def launched(level, target, where):
    """From the registers or tie cells that drive a pin."""
    segment = Segment(where)
    if constant(target):
        segment.tied = True
        return segment
    segment.nets, origins = backward(level, [target])
    kinds = {level.kind[name] if name is not None else "port" for name in origins}
    if kinds == {"tie"}:
        segment.tied = True
    elif kinds == {"register"}:
        segment.registers = origins
    else:
        shown = ", ".join(sorted(name or "a port" for name in origins))
        raise BreakdownError(f"{where} is driven by {shown}, not by registers or tie cells alone")
    return segment


def received(level, start, tied, where):
    """From a pin to the registers that take it in."""
    segment = Segment(where)
    segment.tied = tied
    if constant(start):
        if not tied:
            raise BreakdownError(f"{where} is tied to a constant")
        return segment
    nets, ends = forward(level, start)
    other = [name or net for name, _, net in ends
             if name is None or level.kind[name] not in ("register", "latch", "gate")]
    if other:
        raise BreakdownError(f"{where} reaches {', '.join(sorted(other))} besides registers")
    data = [(name, net) for name, pin, net in ends
            if level.kind[name] in ("register", "latch") and pin != CLOCK_PIN and pin not in SCAN_PINS]
    segment.registers = {name for name, _ in data}
    targets = [net for _, net in data]
    if not targets:
        if not tied:
            raise BreakdownError(f"{where} reaches no register")
        segment.nets = nets
        return segment
    segment.nets = nets & backward(level, targets)[0]
    return segment


def passed(level, start, target, end, where):
    """From a pin to the pin that the lane leaves by, and nowhere else."""
    segment = Segment(where)
    if constant(start) or constant(target):
        raise BreakdownError(f"{where} is tied to a constant on its way to {end}")
    nets, ends = forward(level, start)
    if target not in nets:
        raise BreakdownError(f"{where} does not reach {end}")
    stray = [name or net for name, pin, net in ends if net != target]
    if stray:
        raise BreakdownError(f"{where} reaches {', '.join(sorted(stray))} besides {end}")
    segment.nets = nets & backward(level, [target])[0]
    return segment


def drivers(level, nets, where):
    """Cells that drive the nets, each counted for its only output."""
    cells = set()
    for net in nets:
        name = level.driver.get(net)
        if name is None or level.kind[name] == "block":
            continue
        if len(level.outputs[name]) != 1:
            raise BreakdownError(f"{where}: {name} drives {len(level.outputs[name])} nets, whose switching "
                                 "power cannot be split")
        cells.add(name)
    return cells


def trace_lanes(slice_level, top_level):
    """Cells of each lane by hop, with slice cells by their names in the slice."""
    lanes = {}
    used = collections.defaultdict(set)
    for direction, (in_port, in_lanes, out_port, out_lanes, width) in BUS_PORTS.items():
        in_bits = slice_bits(slice_level.module, in_port, width * in_lanes)
        out_bits = slice_bits(slice_level.module, out_port, width * out_lanes)
        pins = {(k, port): pin_bits(top_level.module, context, port, len(bits))
                for k, context in enumerate(SLICES) for port, bits in ((in_port, in_bits), (out_port, out_bits))}
        lanes[direction] = []
        for n, own in enumerate(SLICES):
            entry = {"hops": collections.defaultdict(set), "launch": set(), "receive": set(), "tied": 0}
            for bit in range(width):
                name = f"{direction} lane of {own}, bit {bit}"

                def at(lane):
                    return width * lane + bit

                def feedthrough(k, lane_in, lane_out):
                    used[k, in_port, lane_in].add(bit)
                    used[k, out_port, lane_out].add(bit)
                    return (SLICES[k], slice_level,
                            passed(slice_level, in_bits[at(lane_in)], out_bits[at(lane_out)],
                                   f"{out_port}[{at(lane_out)}]", f"{name} in {SLICES[k]}, {in_port} lane {lane_in}"))

                def channel(west, east, lane):
                    source, sink = (west, east) if direction == "command" else (east, west)
                    return (f"channel {east}", top_level,
                            passed(top_level, pins[source, out_port][at(lane)], pins[sink, in_port][at(lane)],
                                   f"{SLICES[sink]}/{in_port}[{at(lane)}]", f"{name} in channel {east}"))

                if direction == "command":
                    # Station to west lane n of slice 0, then west lane n-k of slice k
                    first = launched(top_level, pins[0, in_port][at(n)], f"{name} in the top")
                    pieces = [("top", top_level, first)]
                    for k in range(n):
                        pieces += [feedthrough(k, n - k, n - k - 1), channel(k, k + 1, n - k - 1)]
                    used[n, in_port, 0].add(bit)
                    last = received(slice_level, in_bits[at(0)], first.tied, f"{name} in {own}")
                    pieces.append((own, slice_level, last))
                else:
                    # West lane 0 of slice n, then east lane n-k-1 of slice k, to the station
                    used[n, out_port, 0].add(bit)
                    first = launched(slice_level, out_bits[at(0)], f"{name} in {own}")
                    pieces = [(own, slice_level, first)]
                    for k in range(n - 1, -1, -1):
                        pieces += [channel(k, k + 1, n - k - 1), feedthrough(k, n - k - 1, n - k)]
                    last = received(top_level, pins[0, out_port][at(n)], first.tied, f"{name} in the top")
                    pieces.append(("top", top_level, last))

                entry["tied"] += first.tied
                entry["launch"] |= first.registers
                entry["receive"] |= last.registers
                for hop, level, segment in pieces:
                    entry["hops"][hop] |= drivers(level, segment.nets, segment.where)
            lanes[direction].append(entry)
    return lanes, unused_lanes(slice_level, top_level, used)


def unused_lanes(slice_level, top_level, used):
    """Cells by hop of the lanes that carry no slice's traffic."""
    slice_module, top_module = slice_level.module, top_level.module
    unused = collections.defaultdict(set)
    for direction, (in_port, in_lanes, out_port, out_lanes, width) in BUS_PORTS.items():
        in_bits = slice_bits(slice_module, in_port, width * in_lanes)
        out_bits = slice_bits(slice_module, out_port, width * out_lanes)
        step = 1 if direction == "response" else -1
        for k, context in enumerate(SLICES):
            inputs = pin_bits(top_module, context, in_port, len(in_bits))
            outputs = pin_bits(top_module, context, out_port, len(out_bits))
            west = f"channel {k}" if k else "top"
            east = f"channel {k + 1}" if k + 1 < len(SLICES) else "east of u_slice3"
            in_hop, out_hop = (west, east) if direction == "command" else (east, west)
            for lane in range(in_lanes):
                for bit in range(width):
                    if bit in used[k, in_port, lane]:
                        continue
                    where = f"unused {direction} lane {lane} of {context}, bit {bit}"
                    index = width * lane + bit
                    if not constant(inputs[index]):
                        nets, origins = backward(top_level, [inputs[index]])
                        if any(name is None or top_level.kind[name] not in ("tie", "block") for name in origins):
                            raise BreakdownError(f"{where} is driven by logic in the top")
                        unused[direction, in_hop] |= drivers(top_level, nets, where)
                    if lane + step < 0 or lane + step >= out_lanes:
                        raise BreakdownError(f"{where} has no lane to leave by")
                    out_index = width * (lane + step) + bit
                    unused[direction, context] |= drivers(
                        slice_level, passed(slice_level, in_bits[index], out_bits[out_index],
                                            f"{out_port}[{out_index}]", where).nets, where)
            for lane in range(out_lanes):
                for bit in range(width):
                    if bit in used[k, out_port, lane] or constant(outputs[width * lane + bit]):
                        continue
                    where = f"unused {direction} lane {lane} of {context}, bit {bit} in the top"
                    nets, ends = forward(top_level, outputs[width * lane + bit])
                    for name, pin, _ in ends:
                        if name is None or top_level.kind[name] != "block" or pin != in_port:
                            raise BreakdownError(f"{where} reaches {name or 'a port'}")
                    unused[direction, out_hop] |= drivers(top_level, nets, where)
    return unused


# ============================================================================
# Recovery levers
# ============================================================================

# Each lever is a set of register groups of one level, matched in the base
# and in the current netlist by name, and the clock gates that now serve
# them. A lever without a gate pattern has no gate in the RTL.
LEVERS = [
    ("command station lanes", "top", r"^u_cmd_station\.", r"^u_cmd_station\.g_lane\[\d+\]\.u_gate\."),
    ("response station lanes", "top", r"^u_rsp_station\.", r"^u_rsp_station\.g_lane\[\d+\]\.u_gate\."),
    ("top's response register", "top", r"^u_response\.",
     r"^u_response\.u_register\.g_lane\[\d+\]\.u_gate\."),
    ("pending table sequence numbers", "top",
     r"^u_pending_table\.(sequence_q|g_entry\[\d+\]\.entry_sequence_q)$",
     r"^u_pending_table\.g_entry\[\d+\]\.u_gate\."),
    ("pending table order", "top", r"^u_pending_table\.order_q$", r"^u_pending_table\.u_order_gate\."),
    ("intake entries", "top", r"^u_intake\.(entry_q|g_entry\[\d+\]\.entry_data_q)$",
     r"^u_intake\.g_entry\[\d+\]\.u_gate\."),
    ("translation copy last write", "top",
     r"^u_xlate_copy\.(last_set_q|last_word_q|g_way\[\d+\]\.last_(set|word)_q)$",
     r"^u_xlate_copy\.g_way\[\d+\]\.u_last_gate\."),
    ("error log", "top", r"^u_regs\.err_log_q$", r"^u_regs\.u_log_gate\."),
    ("slice command fields", "slice", r"^(cmd_in_q|cmd_valid_q|cmd_field_q)$", r"^u_cmd_gate\."),
    ("slice response result and log", "slice", r"^(rsp_out_q|rsp_valid_q|rsp_credit_q|rsp_result_q|rsp_log_q)$",
     r"^u_rsp_gate\."),
    ("probe queue pointers", "slice", r"^u_queue\.(occupied_q|read_pointer_q|write_pointer_q)$",
     r"^u_queue\.u_pointer_gate\."),
    ("sweep counter", "slice", r"^u_tag_pipe\.(sweeping_q|sweep_set_q)$", r"^u_tag_pipe\.u_sweep_gate\."),
    ("edge-9 compare registers", "slice",
     r"^u_tag_pipe\.(hit_q|hit_select_q|hit_way_q|old_state_q|new_state_q|change_q)$", None),
]


# ============================================================================
# Base, throughput window and sign-off reports
# ============================================================================

BASE_COLUMNS = ["workload", "context", "section", "item", "value"]
BASE_SECTIONS = ["context", "unit", "clock", "ungated clock pins", "register group clock pins",
                 "register group power", "gate power", "window context"]
WINDOW_ITEMS = ["start_ns", "end_ns", "cycles", "acceptances"]
SIGNOFF_LEVELS = {"snoop_slice": ["u_slice0"], "snoop_top": CONTEXTS}
SIGNOFF_FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                   "leakage_power_mw", "macro_power_mw", "workload_ns"]


def finite(text, where):
    value = number(text, where)
    if not math.isfinite(value):
        raise BreakdownError(f"{where}: '{text}' is not a finite number")
    return value


def read_window(folder):
    rows = read_table(folder / "window.tsv", ["item", "value"])
    window = {row["item"]: finite(row["value"], folder / "window.tsv") for row in rows}
    missing = [item for item in WINDOW_ITEMS if item not in window]
    if missing:
        raise BreakdownError(f"{folder / 'window.tsv'} gives no {', '.join(missing)}")
    return window


class Base:
    """Figures of the base release, as its generated file gives them."""

    def __init__(self, path):
        self.path = pathlib.Path(path)
        if not self.path.is_file():
            raise BreakdownError(f"the base file {self.path} is missing")
        lines = self.path.read_text().splitlines()
        if len(lines) < 3 or not lines[0].startswith("# Generated by") or lines[1].split("\t") != BASE_COLUMNS:
            raise BreakdownError(f"{self.path}: no generator line and header {' '.join(BASE_COLUMNS)}")
        self.origin = lines[0].lstrip("# ").strip()
        self.rows = {}
        for line_number, line in enumerate(lines[2:], 3):
            fields = line.split("\t")
            if len(fields) != len(BASE_COLUMNS):
                raise BreakdownError(f"{self.path}:{line_number}: {len(fields)} fields, {len(BASE_COLUMNS)} expected")
            key = tuple(fields[:4])
            if key in self.rows:
                raise BreakdownError(f"{self.path}:{line_number}: {' / '.join(key)} given twice")
            self.rows[key] = finite(fields[4], f"{self.path}:{line_number}")

    def get(self, workload, context, section, item):
        return self.rows.get((workload, context, section, item))

    def figure(self, workload, context, section, item):
        value = self.get(workload, context, section, item)
        if value is None:
            raise BreakdownError(f"the base file {self.path} gives no {section} {item} of {context} at {workload}")
        return value

    def items(self, workload, section):
        return {(context, item): value for (load, context, part, item), value in self.rows.items()
                if load == workload and part == section}


def logic_sums(table):
    """Logic power of each context by group, from one instance table."""
    sums = {context: collections.Counter() for context in CONTEXTS}
    for name, (cell, group, internal, switching, leakage) in table.items():
        context = name.split("/", 1)[0] if "/" in name else "top"
        if context not in sums:
            raise BreakdownError(f"the timer names {name}, which is in no context")
        if group == "macro":
            continue
        sums[context][group] += internal + switching
        sums[context]["leakage"] += leakage
        sums[context]["logic"] += internal + switching + leakage
    sums["block"] = sum(sums.values(), collections.Counter())
    return sums


def write_base(path, header, tsv, extra):
    """The base file: the comparable sections of the breakdown and the extra rows."""
    lines = [f"# Generated by scripts/power_breakdown.py --write-base {header}. Do not edit.",
             "\t".join(BASE_COLUMNS)]
    for line in tsv[1:]:
        if line.split("\t")[2] in BASE_SECTIONS:
            lines.append(line)
    lines += ["\t".join(row) for row in extra]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print(f"POWER BASE written to {path}: {len(lines) - 2} figures")


def signoff_report(build, level):
    """Power figures and notes of a level's sign-off report, or the reason for none."""
    path = build / "signoff" / level / "report.json"
    if not path.is_file():
        return {"path": path, "state": "not run"}
    try:
        report = json.loads(path.read_text())
        figures = {name: value.get("value") if isinstance(value, dict) else value
                   for name, value in report["figures"].items()}
        check = report["checks"].get("power") or {}
        inputs = report.get("inputs", {})
        texts = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
        notes = [str(note) for note in check.get("notes", [])]
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        return {"path": path, "state": f"not readable ({error})"}
    found = {name: figures[name] for name in SIGNOFF_FIGURES
             if isinstance(figures.get(name), (int, float)) and math.isfinite(figures[name])}
    layout = build / level / "layout" / "final.def"
    recorded = inputs.get(f"build/{level}/layout/final.def") if isinstance(inputs, dict) else None
    if recorded is None or not layout.is_file():
        same = "not known"
    else:
        same = "same" if hashlib.sha256(layout.read_bytes()).hexdigest() == recorded else "differs"
    return {"path": path, "state": "run", "figures": found, "layout": same,
            "total": texts[0] if texts else "", "notes": notes}


# ============================================================================
# Tables
# ============================================================================

def table(headings, rows):
    cells = [[str(value) for value in row] for row in [headings, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    shown = f"{watts * 1e3:.3f}"
    return "0.000" if shown == "-0.000" else shown


def title(text, mark):
    return f"{text}\n{mark * len(text)}"


def short_groups(groups):
    if not groups:
        return "none"
    prefixes = {group.rsplit(".", 1)[0] for group in groups}
    if len(groups) > 1 and len(prefixes) == 1:
        prefix = prefixes.pop()
        return f"{prefix}.{{{', '.join(group.rsplit('.', 1)[1] for group in groups)}}}"
    return ", ".join(groups)


def gate_pattern(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--limits", nargs="+", required=True)
    parser.add_argument("--measure", required=True, help="folder with one folder of tables a workload")
    parser.add_argument("--workloads", nargs="+", required=True)
    parser.add_argument("--census-workload", default="spread")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--inputs", nargs="+", default=[], help="files named in the report with their hash")
    parser.add_argument("--window", required=True, help="tables of the census workload's throughput window")
    parser.add_argument("--base", required=True, help="figures of the base release")
    parser.add_argument("--write-base", action="store_true", help="write --base from this breakdown first")
    parser.add_argument("--run", help="run number of the base, for the base file's header")
    parser.add_argument("--signoff-build", required=True, help="build folder whose sign-off reports are listed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.write_base and not arguments.run:
        raise BreakdownError("--write-base needs --run")

    measure = pathlib.Path(arguments.measure)
    out = pathlib.Path(arguments.out)
    workloads = arguments.workloads
    if arguments.census_workload not in workloads:
        raise BreakdownError(f"the census workload {arguments.census_workload} is not run")
    stated = macro_power(arguments.limits)
    cells = read_cells(measure / workloads[0] / "cells.tsv")

    # ------------------------------------------------------------------------
    # Measured tables
    # ------------------------------------------------------------------------

    power = {}
    gates_activity = {}
    clock_pins = {}
    figures = {}
    lengths = {}
    for workload in workloads:
        folder = measure / workload
        power[workload] = read_power(folder)
        gates_activity[workload] = {
            row["instance"]: {key: number(row[key], folder / "gates.tsv") for key in row if key != "instance"}
            for row in read_table(folder / "gates.tsv", ["instance", "clock_density", "enable_density",
                                                         "enable_duty", "gated_density"])}
        clock_pins[workload] = {
            row["instance"]: number(row["clock_internal_w"], folder / "clock_pins.tsv")
            for row in read_table(folder / "clock_pins.tsv", ["instance", "clock_internal_w", "clock_density"])}
        summary = dict(line.split() for line in (folder / "summary.txt").read_text().splitlines() if line.strip())
        if "pins" not in summary or "annotated" not in summary:
            raise BreakdownError(f"{folder / 'summary.txt'} gives no pin counts")
        figures[workload] = (bench_figures(folder / "sim.log"), int(summary["annotated"]), int(summary["pins"]))
        lengths[workload] = run_length_ns(folder / "activity.vcd")

    # Throughput window and base figures, read before the long work
    window_folder = pathlib.Path(arguments.window)
    window = read_window(window_folder)
    window_power = read_power(window_folder)
    if set(window_power) != set(power[arguments.census_workload]):
        raise BreakdownError(f"the window's tables in {window_folder} name other instances than "
                             f"test={arguments.census_workload}'s")
    base = None if arguments.write_base else Base(arguments.base)

    # ------------------------------------------------------------------------
    # Levels, units and census
    # ------------------------------------------------------------------------

    try:
        slice_module = read_netlist(arguments.slice_netlist)["snoop_slice"]
        top_module = read_netlist(arguments.top_netlist)["snoop_top"]
    except (ChainError, KeyError) as error:
        raise BreakdownError(f"netlist not read: {error}") from None
    slice_pins = ({port for port, way in slice_module.ports.items() if way == "input"},
                  {port for port, way in slice_module.ports.items() if way == "output"})
    slice_level = Level(slice_module, cells, {})
    top_level = Level(top_module, cells, {"snoop_slice": slice_pins})

    first = power[workloads[0]]
    clock_cells = {"top": {name for name, row in first.items() if row[1] == "clock" and "/" not in name},
                   "slice": {name.split("/", 1)[1] for name, row in first.items()
                             if row[1] == "clock" and name.startswith("u_slice0/")}}
    slice_roots = ["rst_n", "scan_en", "test_mode"]
    top_roots = ["scan_en", "test_mode"] + [net for name in top_level.kind
                                            if re.match(r"u_(link|ahb)_reset_sync\.", name)
                                            for _, net in top_level.outputs[name]]
    units = {"slice": attribute(slice_level, clock_cells["slice"], SLICE_NAMES, "way macros", "way macro access",
                                slice_roots, "feedthrough buffers"),
             "top": attribute(top_level, clock_cells["top"], TOP_NAMES, "register file macros",
                              "register file access", top_roots, "port buffers")}
    levels = {"slice": slice_level, "top": top_level}

    # Every measured instance must be a netlist instance of its level
    for name in first:
        context, local = name.split("/", 1) if "/" in name else ("top", name)
        level = "top" if context == "top" else "slice"
        if context not in CONTEXTS or local not in units[level]:
            raise BreakdownError(f"the timer names {name}, which the netlists do not hold")

    # Every context measured in every workload
    for workload in workloads:
        found = collections.Counter(name.split("/", 1)[0] if "/" in name else "top" for name in power[workload])
        for context in CONTEXTS:
            if not found[context]:
                raise BreakdownError(f"the timer gives no instance of {context} at test={workload}")
        if len({found[context] for context in SLICES}) != 1:
            raise BreakdownError(f"the slice contexts hold different numbers of instances at test={workload}: "
                                 + ", ".join(f"{context} {found[context]}" for context in SLICES))

    def split(name):
        context, local = name.split("/", 1) if "/" in name else ("top", name)
        return context, ("top" if context == "top" else "slice"), local

    # ------------------------------------------------------------------------
    # Sums
    # ------------------------------------------------------------------------

    # sums[workload][context][key] in watts, with the macros at their stated figures
    sums = {}
    unit_sums = {}
    liberty_macro = {}
    for workload in workloads:
        sums[workload] = {context: collections.Counter() for context in CONTEXTS}
        unit_sums[workload] = {context: collections.Counter() for context in CONTEXTS}
        liberty_macro[workload] = collections.Counter()
        for name, (cell, group, internal, switching, leakage) in power[workload].items():
            context, level, local = split(name)
            total = internal + switching + leakage
            entry = sums[workload][context]
            if group == "macro":
                if cell not in stated:
                    raise BreakdownError(f"macro {cell} has no stated power in the limits files")
                liberty_macro[workload][context] += total
                entry["macro"] += stated[cell] / 1e3
                unit_sums[workload][context][units[level][local]] += stated[cell] / 1e3
                continue
            entry[group] += internal + switching
            for kind, value in zip(KINDS, (internal, switching, leakage)):
                entry[kind] += value
            unit_sums[workload][context][units[level][local]] += total
        for context in CONTEXTS:
            entry = sums[workload][context]
            entry["logic"] = entry["internal"] + entry["switching"] + entry["leakage"]
            entry["total"] = entry["logic"] + entry["macro"]

    def block(workload, key):
        return sum(sums[workload][context][key] for context in CONTEXTS)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    text = []
    tsv = ["workload\tcontext\tsection\titem\tpower_mw"]

    def record(workload, context, section, item, watts):
        tsv.append(f"{workload}\t{context}\t{section}\t{item}\t{watts * 1e3:.6f}")

    text += [".. Generated by scripts/power_breakdown.py (make power-breakdown). Do not edit.", "",
             title("Power breakdown of snoop_top", "="), ""]
    text += [
        "Power is taken at the typical corner on the routed netlists of both levels with their extracted "
        "parasitics, the top's function-mode drivers and loads, and the activity of the locked testbench "
        "run at gate level on the whole block (top netlist and the slice netlist in all four places) at a "
        f"clock period of {arguments.period_ns:g} ns. Each slice instance is taken in its own context. "
        "Activity is counted over the whole run, from reset to the end of the workload, without cell "
        "delays, so glitches are left out. Every macro counts at the power that the specification states "
        f"({', '.join(f'{name} {value:g} mW' for name, value in sorted(stated.items()))}) in place of "
        "its Liberty power.", ""]

    text += [title("1 Inputs and workloads", "-"), "",
             "The databases and the workloads are listed below.", ""]
    text.append(table(["File", "SHA-256 (first 12)"], [[path, digest(path)] for path in arguments.inputs]))
    text.append("")
    rows = []
    for workload in workloads:
        bench, annotated, pins = figures[workload]
        shown = ", ".join(f"{key} {value}" for key, value in bench) or "none"
        rows.append([f"test={workload}", f"{lengths[workload]:.1f}",
                     f"{lengths[workload] / arguments.period_ns:.0f}",
                     f"{100.0 * annotated / pins:.1f} % of {pins}", shown])
    text.append(table(["Run", "Length (ns)", "Cycles", "Pins annotated", "Bench figures"], rows))
    text.append("")

    # Contexts by group and kind
    section = 2
    text += [title(f"{section} Power by context", "-"), "",
             "The block's power is the top's own logic, the slice in each of its four contexts and the "
             "macros. Clock, sequential and combinational power are internal and switching power; leakage "
             "is that of the logic. All figures are in mW.", ""]
    names = {"top": "top's own logic", **{slice: slice for slice in SLICES}}
    for workload in workloads:
        rows = []
        kind_rows = []
        for context in CONTEXTS + ["block"]:
            values = ({key: block(workload, key) for key in [*GROUPS, "macro", "leakage", *KINDS, "logic", "total"]}
                      if context == "block" else sums[workload][context])
            label = names.get(context, "block")
            rows.append([label, *(mw(values[key]) for key in [*GROUPS, "macro", "leakage", "total"])])
            kind_rows.append([label, *(mw(values[key]) for key in [*KINDS, "logic", "macro", "total"])])
            for key in [*GROUPS, "macro", *KINDS, "logic", "total"]:
                record(workload, context, "context", key, values[key])
        text += [f"At ``test={workload}``, by group:", ""]
        text.append(table(["Context", "Clock", "Sequential", "Combinational", "Macro", "Leakage", "Total"], rows))
        text += ["", f"At ``test={workload}``, by kind:", ""]
        text.append(table(["Context", "Internal", "Switching", "Leakage", "Logic", "Macro", "Total"], kind_rows))
        text.append("")

    section += 1
    focus = workloads[0]
    text += [title(f"{section} Macro power by Liberty", "-"), "",
             "The macros' Liberty power, which the tables above replace by the stated figures, is given "
             "below for each context (mW). Sign-off counts each macro at its Liberty power and the stated "
             f"figure together, so the last column gives each context at ``test={focus}`` that way, to be "
             "compared with sign-off's figures.", ""]
    rows = []
    for context in CONTEXTS:
        entry = sums[focus][context]
        rows.append([names[context], *(mw(liberty_macro[workload][context]) for workload in workloads),
                     mw(entry["macro"]), mw(entry["total"] + liberty_macro[focus][context])])
    text.append(table(["Context", *(f"Liberty at {workload}" for workload in workloads),
                       "Stated", f"Sign-off's sum at {focus}"], rows))
    text.append("")
    for workload in workloads:
        for context in CONTEXTS:
            record(workload, context, "liberty macro", "macro", liberty_macro[workload][context])

    # Units
    section += 1
    text += [title(f"{section} Power by unit", "-"), "",
             "Registers, clock gates and macros are counted by their RTL names. A cell that synthesis or "
             "repair named on its own is counted with the nearest register or macro that it feeds, and a "
             "cell that feeds none with the register, macro or port that drives it. Buffers and inverters "
             "that spread the reset, scan enable and test mode are counted apart. Figures are in mW.", ""]
    for level, order, contexts in (("slice", SLICE_ORDER, SLICES), ("top", TOP_ORDER, ["top"])):
        local = units[level]
        count = collections.Counter(local.values())
        flops = collections.Counter(local[name] for name, kind in levels[level].kind.items()
                                    if kind == "register" and name in local)
        missing = set(count) - set(order)
        if missing:
            raise BreakdownError(f"units without a row: {', '.join(sorted(missing))}")
        if level == "slice":
            for workload in workloads:
                rows = []
                for name in order:
                    values = [unit_sums[workload][context][name] for context in contexts]
                    for context, value in zip(contexts, values):
                        record(workload, context, "unit", name, value)
                    if count[name]:
                        rows.append([name, count[name], flops[name], *(mw(value) for value in values),
                                     mw(sum(values))])
                text += [f"The slice's units at ``test={workload}``, in each context:", ""]
                text.append(table(["Unit", "Cells", "Flops", *contexts, "Four slices"], rows))
                text.append("")
        else:
            rows = []
            for name in order:
                values = [unit_sums[workload]["top"][name] for workload in workloads]
                for workload, value in zip(workloads, values):
                    record(workload, "top", "unit", name, value)
                if count[name]:
                    rows.append([name, count[name], flops[name], *(mw(value) for value in values)])
            text += ["The top's own units in each workload:", ""]
            text.append(table(["Unit", "Cells", "Flops", *(f"test={workload}" for workload in workloads)], rows))
            text.append("")

    # Census
    section += 1
    focus = arguments.census_workload
    text += [title(f"{section} Flop census", "-"), "",
             "A flop is clocked every cycle when its clock pin is reached from a clock port through buffers "
             "and inverters alone. The other flops sit behind a clock gate or have a tied clock (spare flops). "
             "Latches are the scan lockup latches.", ""]
    census_tsv = ["level\tcontext\tgate\tregister_group\tflops\tenable_duty\tgated_pulses_per_cycle"]
    results = {level: census(levels[level]) for level in ("slice", "top")}
    rows = []
    for level in ("slice", "top"):
        flops, latches, sources, gates = results[level]
        kinds = collections.Counter(kind if kind != "port" else f"port {where}" for kind, where in sources.values())
        other = sum(count for kind, count in kinds.items() if kind not in ("port clk", "port hclk", "gate", "tied"))
        rows.append([level, len(flops), kinds.get("port clk", 0), kinds.get("port hclk", 0), kinds.get("gate", 0),
                     sum(1 for members in gates.values() if members), kinds.get("tied", 0), other, len(latches)])
    text.append(table(["Level", "Flops", "Every cycle on clk", "Every cycle on hclk", "Behind gates", "Gates",
                       "Tied clock", "Other clock", "Latches"], rows))
    text.append("")

    def context_of(level):
        return SLICES if level == "slice" else ["top"]

    def full(context, name):
        return name if context == "top" else f"{context}/{name}"

    # Flops clocked every cycle, by register group
    text += [f"The flops clocked every cycle, by register group, with the internal power of their clock pins "
             f"at ``test={focus}`` (mW; for the slice, the sum of its four contexts). Groups of fewer than "
             f"{SMALL_GROUP} flops are joined for each unit.", ""]
    for level in ("slice", "top"):
        flops, latches, sources, gates = results[level]
        groups = collections.defaultdict(list)
        for name, (kind, where) in sources.items():
            if kind == "port":
                groups[register_group(name)].append(name)
        joined = collections.defaultdict(list)
        for group, members in groups.items():
            watts = sum(clock_pins[focus].get(full(context, name), 0.0)
                        for context in context_of(level) for name in members)
            record(focus, level, "ungated clock pins", group, watts)
            if len(members) < SMALL_GROUP:
                group = f"{units[level][members[0]]}, smaller groups"
            joined[group].append((len(members), watts))
        rows = []
        for group, parts in sorted(joined.items(), key=lambda item: -sum(count for count, _ in item[1])):
            rows.append([group, sum(count for count, _ in parts), mw(sum(watts for _, watts in parts))])
        text += [f"Level {level}:", ""]
        text.append(table(["Register group", "Flops", "Clock pins"], rows))
        text.append("")

    # Gates
    text += [f"Each clock gate with the registers it serves and its enable duty, the share of time that the "
             f"enable is high, at ``test={focus}``. Gates that a generate loop repeats share a row, with the "
             "mean and the range of the duty over them. The gated clock's pulses a cycle, gate by gate, are in "
             "census.tsv.", ""]
    for level in ("slice", "top"):
        flops, latches, sources, gates = results[level]
        contexts = context_of(level)
        patterns = collections.defaultdict(list)
        for gate in sorted(gates):
            patterns[gate_pattern(gate)].append(gate)
        rows = []
        for pattern, members in patterns.items():
            counts = [len(gates[gate]) for gate in members]
            groups = sorted({gate_pattern(register_group(flop)) for gate in members for flop in gates[gate]})
            cells_text = [pattern, len(members), short_groups(groups),
                          f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)}-{max(counts)}"]
            for context in contexts:
                duties, pulses = [], []
                for gate in members:
                    activity = gates_activity[focus].get(full(context, gate))
                    if activity is None:
                        raise BreakdownError(f"no activity of the gate {full(context, gate)}")
                    duties.append(activity["enable_duty"])
                    pulse = activity["gated_density"] / activity["clock_density"] if activity["clock_density"] else 0
                    pulses.append(pulse)
                    census_tsv.append(f"{level}\t{context}\t{gate}\t{', '.join(sorted({register_group(flop) for flop in gates[gate]}))}"
                                      f"\t{len(gates[gate])}\t{activity['enable_duty']:.4f}\t{pulse:.4f}")
                mean = sum(duties) / len(duties)
                shown = f"{mean:.3f}" if len(duties) == 1 else f"{mean:.3f} ({min(duties):.3f}-{max(duties):.3f})"
                cells_text.append(shown)
            rows.append(cells_text)
        headings = ["Gate", "Gates", "Register group", "Flops each", *(f"Duty {context}" for context in contexts)]
        text += [f"Level {level}:", ""]
        text.append(table(headings, rows))
        text.append("")

    # Clock power
    text += [f"Clock power at ``test={focus}`` (mW): the clock tree (buffers and inverters on the clock "
             "network), the gates, and the internal power of the flops' clock pins, ungated and gated.", ""]
    rows = []
    for context in CONTEXTS:
        level = "top" if context == "top" else "slice"
        flops, latches, sources, gates = results[level]
        tree = unit_sums[focus][context]["clock tree"]
        gate_power = sum(sum(power[focus][full(context, gate)][2:]) for gate in gates)
        ungated = sum(clock_pins[focus].get(full(context, name), 0.0)
                      for name, (kind, _) in sources.items() if kind == "port")
        gated = sum(clock_pins[focus].get(full(context, name), 0.0)
                    for name, (kind, _) in sources.items() if kind == "gate")
        rows.append([names[context], mw(tree), mw(gate_power), mw(ungated), mw(gated), mw(tree + gate_power + ungated + gated)])
        for item, value in (("clock tree", tree), ("gates", gate_power), ("ungated clock pins", ungated),
                            ("gated clock pins", gated)):
            record(focus, context, "clock", item, value)
    text.append(table(["Context", "Clock tree", "Gates", "Ungated clock pins", "Gated clock pins", "Sum"], rows))
    text.append("")

    # Top-slice buses
    section += 1
    lanes, unused = trace_lanes(slice_level, top_level)
    text += [title(f"{section} Top-slice buses", "-"), "",
             "A command lane runs from the command station through channel 0 to west lane n of u_slice0, "
             "on through the feedthroughs and channels of the slices west of slice n, and ends at the input "
             "register of slice n. A response lane runs back the same way from the launch register of slice n "
             "to the response station. Each lane is traced bit by bit through the connectivity of both routed "
             "netlists, and its hops are the top (station to the west pins of u_slice0, channel 0 included), "
             "each slice in its own context, and the top's repeaters in channels 1 to 3. The switching power "
             "of a net is the switching power that the timer gives the cell driving it (switching_w in "
             "instances.tsv), so a wire that crosses a slice edge counts in the hop of its driver. Figures "
             "are in mW.", ""]

    def full_name(hop, name):
        return f"{hop}/{name}" if hop in SLICES else name

    # A cell may carry one lane only
    for direction in BUS_PORTS:
        for hop in HOPS:
            owner = {}
            for n in range(len(SLICES)):
                for name in lanes[direction][n]["hops"].get(hop, ()):
                    if name in owner:
                        raise BreakdownError(f"{full_name(hop, name)} carries the {direction} lanes of "
                                             f"{SLICES[owner[name]]} and {SLICES[n]}")
                    owner[name] = n
            shared = set(owner) & unused[direction, hop]
            if shared:
                raise BreakdownError(f"{full_name(hop, sorted(shared)[0])} carries a live and an unused lane")

    rows_of = {}
    for direction in BUS_PORTS:
        label = "to" if direction == "command" else "from"
        rows_of[direction] = [(f"{direction} {label} {context}", lanes[direction][n]["hops"])
                              for n, context in enumerate(SLICES)]
        rows_of[direction].append((f"unused {direction} lanes", {hop: unused[direction, hop] for hop in HOPS}))
    hops = [hop for hop in HOPS if any(cells.get(hop) for rows in rows_of.values() for _, cells in rows)]
    headings = [hop[0].upper() + hop[1:] if not hop.startswith("u_") else hop for hop in hops]

    def registers_text(names, level_name, context):
        found = collections.Counter(units[level_name][name] for name in names)
        shown = ", ".join(f"{unit} ({count})" for unit, count in sorted(found.items()))
        return f"{context} {shown}" if context else shown

    text += ["The registers that launch and take in each lane are listed below by unit, with their number of "
             "flops and the number of cells that drive the lane's nets in each hop. Bits 35 to 39 of every response lane "
             "are tied low in the slice and have no station register. The unused lanes are those that the top "
             "ties low or leaves open, with the feedthroughs and channel cells that carry them.", ""]
    rows = []
    for direction in BUS_PORTS:
        for n, context in enumerate(SLICES):
            entry = lanes[direction][n]
            if direction == "command":
                launch = registers_text(entry["launch"], "top", None)
                receive = registers_text(entry["receive"], "slice", context)
            else:
                launch = registers_text(entry["launch"], "slice", context)
                receive = registers_text(entry["receive"], "top", None)
            name, cells = rows_of[direction][n]
            rows.append([name, launch, receive, entry["tied"], *(len(cells.get(hop, ())) or "" for hop in hops),
                         sum(len(cells.get(hop, ())) for hop in hops)])
        name, cells = rows_of[direction][-1]
        rows.append([name, "tie cells", "none", "", *(len(cells.get(hop, ())) or "" for hop in hops),
                     sum(len(cells.get(hop, ())) for hop in hops)])
    text.append(table(["Lane", "Launched by", "Taken in by", "Tied bits", *headings, "Cells"], rows))
    text.append("")

    def switching(workload, hop, names):
        return sum(power[workload][full_name(hop, name)][3] for name in names)

    def fine(watts):
        return f"{watts * 1e3:.4f}"

    for workload in workloads:
        rows = []
        both = collections.Counter()
        for direction in BUS_PORTS:
            bus = collections.Counter()
            for index, (name, cells) in enumerate(rows_of[direction]):
                values = {hop: switching(workload, hop, cells[hop]) for hop in hops if cells.get(hop)}
                if index == len(SLICES):
                    rows.append([f"{direction} bus", *(fine(bus[hop]) if hop in bus else "" for hop in hops),
                                 fine(sum(bus.values()))])
                    both.update(bus)
                    for hop, value in [*bus.items(), ("all hops", sum(bus.values()))]:
                        record(workload, hop, "bus lane switching", f"{direction} bus", value)
                else:
                    bus.update(values)
                rows.append([name, *(fine(values[hop]) if hop in values else "" for hop in hops),
                             fine(sum(values.values()))])
                for hop, value in [*values.items(), ("all hops", sum(values.values()))]:
                    record(workload, hop, "bus lane switching", name, value)
        rows.append(["both buses", *(fine(both[hop]) if hop in both else "" for hop in hops),
                     fine(sum(both.values()))])
        text += [f"Switching power of the lanes at ``test={workload}``, by hop:", ""]
        text.append(table(["Lane", *headings, "Total"], rows))
        text.append("")

    # Lanes against the units that hold their cells
    focus = workloads[0]
    bus_cells = collections.defaultdict(set)
    for rows in rows_of.values():
        for _, cells in rows:
            for hop, members in cells.items():
                bus_cells[hop if hop in SLICES else "top"] |= members
    unit_switching = collections.Counter()
    lane_switching = collections.Counter()
    lane_count = collections.Counter()
    for name, row in power[focus].items():
        context, level, local = split(name)
        key = (level, units[level][local])
        unit_switching[key] += row[3]
        if local in bus_cells[context]:
            lane_switching[key] += row[3]
            lane_count[key] += 1
    rows = [[level, unit, lane_count[level, unit], fine(unit_switching[level, unit]),
             fine(lane_switching[level, unit])]
            for level, unit in sorted(lane_count, key=lambda key: (key[0] != "top", -lane_switching[key], key[1]))]
    rows.append(["block", "all units", sum(lane_count.values()), fine(sum(unit_switching.values())),
                 fine(sum(lane_switching.values()))])
    text += [f"The lanes' cells, used and unused, lie in the units below, which give their switching power at "
             f"``test={focus}`` (slice units summed over the four contexts). The station units also hold the "
             "cells on the top's side of each station, and the top's scan and test unit holds the inverters "
             "at those station outputs that also feed a scan input, with the repeaters after them.", ""]
    text.append(table(["Level", "Unit", "Lane cells", "Unit switching", "Lanes' switching"], rows))
    text.append("")

    # ------------------------------------------------------------------------
    # Figures that a later release is compared with
    # ------------------------------------------------------------------------

    focus = arguments.census_workload
    extra = []
    group_flops = collections.Counter()
    for level in ("slice", "top"):
        flops, latches, sources, gates = results[level]
        pins = collections.Counter()
        whole = collections.Counter()
        for name in flops:
            group = register_group(name)
            group_flops[level, group] += 1
            for context in context_of(level):
                pins[context, group] += clock_pins[focus].get(full(context, name), 0.0)
                whole[context, group] += sum(power[focus][full(context, name)][2:])
        for (context, group), watts in sorted(pins.items()):
            record(focus, context, "register group clock pins", group, watts)
            record(focus, context, "register group power", group, whole[context, group])
        for context in context_of(level):
            for gate in sorted(gates):
                record(focus, context, "gate power", gate, sum(power[focus][full(context, gate)][2:]))
                extra.append((focus, context, "gate duty", gate,
                              f"{gates_activity[focus][full(context, gate)]['enable_duty']:.6f}"))
    extra += [(focus, level, "register group flops", group, f"{count}")
              for (level, group), count in sorted(group_flops.items())]

    window_sums = logic_sums(window_power)
    for context in CONTEXTS + ["block"]:
        for key in [*GROUPS, "leakage", "logic"]:
            record(focus, context, "window context", key, window_sums[context][key])
    extra += [(focus, "block", "window", item, f"{window[item]:g}") for item in WINDOW_ITEMS]

    if arguments.write_base:
        netlists = ", ".join(f"{pathlib.Path(name).parent.parent.name} {pathlib.Path(name).name} {digest(name)}"
                             for name in (arguments.top_netlist, arguments.slice_netlist))
        write_base(pathlib.Path(arguments.base), f"from the breakdown of run {arguments.run} ({netlists})", tsv,
                   extra)
        base = Base(arguments.base)

    # ------------------------------------------------------------------------
    # Savings against the base
    # ------------------------------------------------------------------------

    section += 1
    focus = arguments.census_workload
    origin = base.origin.removesuffix("Do not edit.").strip()
    text += [title(f"{section} Savings against the base", "-"), "",
             f"The current databases are compared below with the base release at ``test={focus}`` over the "
             f"whole run. The base's figures are those of {base.path}. {origin} The saving is the base's "
             "figure less the current one, so a rise shows as a negative saving. Figures are in mW.", ""]

    def base_watts(context, section_name, item):
        return base.figure(focus, context, section_name, item) / 1e3

    def saving(before, after):
        return mw(before - after) if before is not None else "new"

    rows = []
    for context in CONTEXTS + ["block"]:
        values = sums[focus][context] if context != "block" else {key: block(focus, key) for key in ("logic", "clock")}
        before = {key: base_watts(context, "context", key) for key in ("logic", "clock")}
        rows.append([names.get(context, "block"), mw(before["logic"]), mw(values["logic"]),
                     saving(before["logic"], values["logic"]), mw(before["clock"]), mw(values["clock"]),
                     saving(before["clock"], values["clock"])])
    text += ["The logic and its clock group by context:", ""]
    text.append(table(["Context", "Base logic", "Logic", "Saving", "Base clock", "Clock", "Saving"], rows))
    text.append("")

    def duty_text(values):
        if not values:
            return "none"
        mean = sum(values) / len(values)
        if max(values) - min(values) < 0.0005:
            return f"{mean:.3f}"
        return f"{mean:.3f} ({min(values):.3f}-{max(values):.3f})"

    def duties(contexts, gate_names):
        return [gates_activity[focus][full(context, gate)]["enable_duty"]
                for context in contexts for gate in gate_names]

    # Levers
    base_group_power = base.items(focus, "register group power")
    base_group_flops = base.items(focus, "register group flops")
    base_gate_power = base.items(focus, "gate power")
    base_gate_duty = base.items(focus, "gate duty")
    rows = []
    totals = [0.0, 0.0]
    for lever, level, group_pattern, gate_pattern_text in LEVERS:
        flops, latches, sources, gates = results[level]
        contexts = context_of(level)
        members = [name for name in flops if re.search(group_pattern, register_group(name))]
        before_flops = sum(int(count) for (where, group), count in base_group_flops.items()
                           if where == level and re.search(group_pattern, group))
        if not members or not before_flops:
            raise BreakdownError(f"the lever '{lever}' matches no register {'now' if not members else 'in the base'} "
                                 f"({group_pattern})")
        lever_gates = sorted(gate for gate in gates
                             if gate_pattern_text and re.search(gate_pattern_text, gate))
        stray = sorted({sources[name][1] for name in members if sources[name][0] == "gate"} - set(lever_gates))
        after = sum(sum(power[focus][full(context, name)][2:]) for context in contexts for name in members)
        after += sum(sum(power[focus][full(context, gate)][2:]) for context in contexts for gate in lever_gates)
        before = sum(watts for (context, group), watts in base_group_power.items()
                     if context in contexts and re.search(group_pattern, group)) / 1e3
        before_gates = [(context, gate) for (context, gate) in base_gate_power
                        if context in contexts and gate_pattern_text and re.search(gate_pattern_text, gate)]
        before += sum(base_gate_power[key] for key in before_gates) / 1e3
        now_duties = duties(contexts, lever_gates)
        pulses = [gates_activity[focus][full(context, gate)]["gated_density"]
                  / gates_activity[focus][full(context, gate)]["clock_density"]
                  for context in contexts for gate in lever_gates
                  if gates_activity[focus][full(context, gate)]["clock_density"]]
        gate_text = gate_pattern(lever_gates[0]).removesuffix(".u_icg") if lever_gates else "none"
        if len({gate_pattern(gate) for gate in lever_gates}) > 1:
            raise BreakdownError(f"the lever '{lever}' matches gates of more than one pattern")
        if stray:
            gate_text += f", also {', '.join(sorted({gate_pattern(gate) for gate in stray}))}"
        rows.append([lever, level, before_flops, len(members), gate_text, len(lever_gates) or "",
                     duty_text(now_duties) if lever_gates else "ungated",
                     duty_text(pulses) if pulses else "",
                     duty_text([base_gate_duty[key] for key in before_gates if key in base_gate_duty])
                     if before_gates else "ungated",
                     mw(before), mw(after), mw(before - after)])
        totals[0] += before
        totals[1] += after
        record(focus, level, "lever", lever, before - after)
    rows.append(["all levers", "", "", "", "", "", "", "", "", mw(totals[0]), mw(totals[1]),
                 mw(totals[0] - totals[1])])
    text += [f"Each lever of the recovery is given below by its register groups, matched by name in the base "
             f"and now, at ``test={focus}`` over the whole run. A group's power is its flops' internal, "
             "switching and leakage power, clock pins included, and that of the clock gates that serve it, "
             "summed over the four contexts for a slice lever. The lanes' wires, the logic behind the held "
             "registers and the clock tree to the gates are left out, so the saving by context above is "
             "larger. The enable duty is the share of the run in which the gate's enable pin is high, and the "
             "edges enabled are the share of clock edges at which the gate passes a pulse, from its gated "
             "clock's activity (mean, and range where the gates differ). "
             "A register group that the base clocks at every edge shows ungated in the base.", ""]
    text.append(table(["Lever", "Level", "Base flops", "Flops", "Gate", "Gates", "Enable duty", "Edges enabled",
                       "Base duty", "Base", "Now", "Saving"], rows))
    text.append("")

    # Units, with the gates that each holds
    text += [f"By unit, for the slice the sum of its four contexts, with the number of clock gates in each unit "
             f"and their enable duty at ``test={focus}`` (mean, and range where the gates differ). A unit that "
             "the base does not hold is marked new. The macros, counted at their stated figures, are left out.", ""]
    macro_units = {"way macros", "register file macros"}
    for level, order in (("slice", SLICE_ORDER), ("top", TOP_ORDER)):
        contexts = context_of(level)
        gates = results[level][3]
        count = collections.Counter(units[level].values())
        rows = []
        for name in order:
            if name in macro_units:
                continue
            after = sum(unit_sums[focus][context][name] for context in contexts)
            found = [base.get(focus, context, "unit", name) for context in contexts]
            before = None if None in found else sum(found) / 1e3
            if not count[name] and not before:
                continue
            members = [gate for gate in gates if units[level][gate] == name]
            rows.append([name, "new" if before is None else mw(before), mw(after), saving(before, after),
                         len(members) or "", duty_text(duties(contexts, members)) if members else ""])
        text += [f"Level {level}:", ""]
        text.append(table(["Unit", "Base", "Now", "Saving", "Gates", "Duty"], rows))
        text.append("")

    # Register groups, at their flops' clock pins
    text += [f"By register group of the census, the internal power of the flops' clock pins at ``test={focus}`` "
             "(for the slice, the sum of its four contexts), with the gate that now clocks each group and its "
             "enable duty, beside the base's duty of the same gate. A group that the base clocks at every edge "
             "shows ungated there, and a gate that the base does not hold shows new. Groups under "
             f"{SMALL_SAVING_MW} mW in both releases are joined in one row per level.", ""]
    base_groups = base.items(focus, "register group clock pins")
    base_ungated = {(level, gate_pattern(group)) for (level, group) in base.items(focus, "ungated clock pins")}
    base_duty = base.items(focus, "gate duty")
    for level in ("slice", "top"):
        flops, latches, sources, gates = results[level]
        contexts = context_of(level)
        after = collections.Counter()
        flop_count = collections.Counter()
        served = collections.defaultdict(set)
        every_edge = set()
        for name in flops:
            group = register_group(name)
            key = gate_pattern(group)
            for context in contexts:
                watts = clock_pins[focus].get(full(context, name), 0.0)
                after[key] += watts
            flop_count[key] += 1
            kind, where = sources[name]
            if kind == "gate":
                served[key].add(where)
            elif kind == "port":
                every_edge.add(key)
        before = collections.Counter()
        for (context, group), value in base_groups.items():
            if context in contexts:
                before[gate_pattern(group)] += value / 1e3
        rows = []
        small = [0, 0.0, 0.0]
        for key in set(after) | set(before):
            if max(after[key], before[key]) * 1e3 < SMALL_SAVING_MW:
                small = [small[0] + flop_count[key], small[1] + before[key], small[2] + after[key]]
                continue
            members = sorted(served[key])
            gate_text = ", ".join(sorted({gate_pattern(gate) for gate in members})) or "none"
            now_duty = duty_text(duties(contexts, members)) if members else "ungated"
            if members and key in every_edge:
                now_duty += ", part ungated"
            known = [base_duty.get((context, gate)) for context in contexts for gate in members]
            if (level, key) in base_ungated:
                then_duty = "ungated"
            elif members and None not in known:
                then_duty = duty_text(known)
            elif members:
                then_duty = "new"
            else:
                then_duty = ""
            in_base = key in before or (level, key) in base_ungated
            rows.append((before[key] - after[key] if in_base else 0.0,
                         [key, flop_count[key], gate_text, now_duty, then_duty,
                          mw(before[key]) if in_base else "new", mw(after[key]),
                          mw(before[key] - after[key]) if in_base else "new"]))
        rows = [row for _, row in sorted(rows, key=lambda item: (-item[0], item[1][0]))]
        rows.append(["smaller groups", small[0], "", "", "", mw(small[1]), mw(small[2]), mw(small[1] - small[2])])
        text += [f"Level {level}:", ""]
        text.append(table(["Register group", "Flops", "Gate", "Duty", "Base duty", "Base", "Now", "Saving"], rows))
        text.append("")

    # ------------------------------------------------------------------------
    # Throughput window
    # ------------------------------------------------------------------------

    section += 1
    bench = dict(figures[focus][0])
    counted = bench.get(f"{focus}_cycles_per_kcmd")
    if counted is None:
        raise BreakdownError(f"the bench gives no {focus}_cycles_per_kcmd at test={focus}")
    if int(counted) != int(window["cycles"]):
        raise BreakdownError(f"the throughput window holds {window['cycles']:g} cycles, the bench counts {counted}")
    text += [title(f"{section} Throughput window", "-"), "",
             f"The throughput window of ``test={focus}`` runs from the rising clock edge that takes the first "
             f"command of the bench's stream to the edge that takes command {int(window['acceptances'])} of it, "
             f"{window['cycles']:g} cycles of the run's {lengths[focus] / arguments.period_ns:.0f}. A command "
             "is taken at an edge where ``cmd_valid``, ``cmd_ready`` and ``rst_n`` are high at the block's ports, "
             "and the stream is the one that the bench counts for its throughput figure, so the spacer command "
             "before it is left out. The window is cut from the run's dump and measured in the timer on its own. "
             "Its logic power, the mean over the window, is given beside the whole run's, which also holds the "
             "reset, the table fill, the sweep and the drain. The window's times are those of each run below.", ""]
    text.append(table(["Run", "Start (ns)", "End (ns)", "Cycles"],
                      [["current", f"{window['start_ns']:.2f}", f"{window['end_ns']:.2f}", f"{window['cycles']:g}"],
                       ["base", *(f"{base.figure(focus, 'block', 'window', item):.2f}" for item in ("start_ns", "end_ns")),
                        f"{base.figure(focus, 'block', 'window', 'cycles'):g}"]]))
    text.append("")

    rows = []
    for context in CONTEXTS + ["block"]:
        whole = sums[focus][context]["logic"] if context != "block" else block(focus, "logic")
        whole_before = base_watts(context, "context", "logic")
        window_before = base_watts(context, "window context", "logic")
        rows.append([names.get(context, "block"), mw(whole_before), mw(window_before), mw(whole),
                     mw(window_sums[context]["logic"]), mw(whole_before - whole),
                     mw(window_before - window_sums[context]["logic"])])
    text += [f"Logic power at ``test={focus}`` over the whole run and over the window (mW):", ""]
    text.append(table(["Context", "Base, run", "Base, window", "Run", "Window", "Saving, run", "Saving, window"],
                      rows))
    text.append("")

    # ------------------------------------------------------------------------
    # Sign-off figures
    # ------------------------------------------------------------------------

    section += 1
    build = pathlib.Path(arguments.signoff_build)
    reports = {level: signoff_report(build, level) for level in SIGNOFF_LEVELS}
    text += [title(f"{section} Sign-off figures", "-"), ""]
    text += ["The sign-off command's own power figures are listed below from its reports under "
             f"{build / 'signoff'}, beside the breakdown's figure at ``test={focus}`` counted the sign-off's way, "
             "with each macro at its Liberty power and stated figure together: u_slice0 for the slice, whose "
             "sign-off run takes its activity there, and the top's own logic with the four slice contexts for "
             "the top. These figures are recorded and judged by no check of the project. A top figure is not "
             "a measurement unless the reports of all four slice contexts are attached to the top's run, "
             "because the top otherwise counts no slice or slice 0 four times. The layout column tells "
             "whether the report's DEF is the one beside the databases measured here. Figures are in mW.", ""]
    rows = []
    for level, report in reports.items():
        ours = mw(sum(sums[focus][context]["total"] + liberty_macro[focus][context]
                      for context in SIGNOFF_LEVELS[level]))
        if report["state"] != "run":
            rows.append([level, report["state"], *([""] * (len(SIGNOFF_FIGURES) - 1)), "", ours])
            continue
        values = report["figures"]
        rows.append([level, *(f"{values[name]:.3f}" if name in values else "none" for name in SIGNOFF_FIGURES),
                     report["layout"], ours])
    text.append(table(["Level", "Power", "Clock", "Sequential", "Combinational", "Leakage", "Macro",
                       "Workload (ns)", "Layout", "Breakdown"], rows))
    present = {level: report for level, report in reports.items() if report["state"] == "run"}
    if present:
        text += ["", "The reports' own words on their power figures:", ""]
        for level, report in present.items():
            words = [report["total"], *report["notes"]] if report["total"] else report["notes"]
            text.append(f"- {level}: {'; '.join(words) if words else 'the report holds no power check'}")
    text.append("")

    out.mkdir(parents=True, exist_ok=True)
    (out / "breakdown.rst").write_text("\n".join(text))
    (out / "breakdown.tsv").write_text("\n".join(tsv) + "\n")
    (out / "census.tsv").write_text("\n".join(census_tsv) + "\n")
    print(f"POWER BREAKDOWN written to {out / 'breakdown.rst'}: block {mw(block(workloads[0], 'total'))} mW "
          f"at {workloads[0]}, of which macros {mw(block(workloads[0], 'macro'))} mW")


if __name__ == "__main__":
    try:
        main()
    except (BreakdownError, OSError, ValueError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        sys.exit(1)
