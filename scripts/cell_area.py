#!/usr/bin/env python3
"""Cell area by kind and unit"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(
    r"\s+"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>.)",
    re.S,
)
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)

FILL_MASTER = re.compile(r"^sky130_(fd|ef)_sc_hd__(fill|decap)\w*$")
TAP_MASTER = re.compile(r"^sky130_fd_sc_hd__(tap\w*|tapvpwrvgnd_1)$")
FLOP_MASTER = re.compile(r"^(?P<library>\w+?)__(?P<kind>e?df[a-z]*)_(?P<drive>\d+)$")
SEQUENTIAL = re.compile(r"__s?e?df\w*_\d+$")
BUFFER_MASTER = re.compile(r"__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
CONSTANT_MASTER = re.compile(r"__conb_\d+$")
UNNAMED = re.compile(r"^_\d+_$")

# Kinds in table order
SAME = "synthesized, same master"
SCAN_SWAP = "synthesized, scan swap"
RESIZED = "synthesized, resized or swapped"
REBUILT = "logic rebuilt by timing repair"
TIE = "tie cells split per load"
SCAN_LOGIC = "scan chain ends"
CLOCK = "clock tree"
DESIGN_REPAIR = "design repair buffers"
SETUP_REPAIR = "setup repair buffers"
HOLD = "hold buffers"
ANTENNA = "antenna diodes and buffers"
PORT = "port buffers"
TAP = "taps and end caps"
FILL = "fill and decap"
MACRO = "page memories"
KINDS = [SAME, SCAN_SWAP, RESIZED, REBUILT, TIE, SCAN_LOGIC, CLOCK, DESIGN_REPAIR, SETUP_REPAIR,
         HOLD, ANTENNA, PORT, TAP]

# Kinds left out of the cell totals
LEFT_OUT = [FILL, MACRO]

# Name prefixes of the cells that the layout flow adds
ADDED_PREFIXES = [
    ("load_slew", DESIGN_REPAIR),
    ("max_length", DESIGN_REPAIR),
    ("max_cap", DESIGN_REPAIR),
    ("wire", DESIGN_REPAIR),
    ("rebuffer", SETUP_REPAIR),
    ("split", SETUP_REPAIR),
    ("remap", REBUILT),
    ("clone", REBUILT),
    ("hold", HOLD),
    ("ANTENNA", ANTENNA),
    ("antbuf", ANTENNA),
    ("antload", ANTENNA),
    ("input", PORT),
    ("output", PORT),
    ("clkbuf", CLOCK),
    ("clkload", CLOCK),
    ("clkinv", CLOCK),
    ("scan_out_gate_", SCAN_LOGIC),
    ("scan_out_buffer_", SCAN_LOGIC),
    ("scan_tie", SCAN_LOGIC),
    ("TAP_", TAP),
    ("PHY_", TAP),
]

# Cells that sit on a net of the netlist without changing its logic
INSERTED = {DESIGN_REPAIR, SETUP_REPAIR, HOLD, ANTENNA, PORT}
GROUPS = {DESIGN_REPAIR: "design", SETUP_REPAIR: "setup", HOLD: "hold", ANTENNA: "antenna", PORT: "port",
          CLOCK: "clock", TAP: "taps"}
REPAIR = {DESIGN_REPAIR, SETUP_REPAIR, HOLD, ANTENNA}

# Units in table order
UNITS = (
    ["u_alloc", "u_arbiter", "u_join", "u_sequencer", "u_compressor", "u_bunch_counter", "u_apb_regs"]
    + [f"g_group[{group}].u_ingress" for group in range(8)]
    + ["g_page[*]", "output register", "reset synchronizers", "scan", "clock tree", "other"]
)
NAMED_UNIT = re.compile(r"^(g_group\[\d+\]\.u_ingress|g_page\[\d+\]|u_[a-z_]+)\.")
RESET_SYNCS = {"u_core_reset_sync", "u_apb_reset_sync"}
GROUP_PORT = re.compile(r"^cg_(valid|ready|data)\[(\d+)\]$")


class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.block = False
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


class Design:
    def __init__(self, source):
        self.source = source
        self.cells = {}
        self.fill = Counter()
        self.unplaced = 0
        self.ports = {}
        self.nets = defaultdict(list)
        self.pins = defaultdict(dict)


def fail(message):
    print(f"cell_area: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"cell_area: {message}", flush=True)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        try:
            lef = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = masters[words[1]] = Master(words[1])
                    pin = None
                elif master is None:
                    continue
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "CLASS" and pin is None:
                    master.block = words[1] == "BLOCK"
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = "INPUT"
                elif key == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif key == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    master.pins[pin] = "SUPPLY"
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    for master in masters.values():
        if master.width is None:
            fail(f"LEF gives no SIZE for {master.name}")
    progress(f"{len(masters)} masters from {len(paths)} LEF files")
    return masters


def check_master(masters, master, instance, source):
    if master not in masters:
        fail(f"{source}: master {master} of {instance} is in no LEF file")


# Verilog netlist

def verilog_tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        kind = match.lastgroup
        if kind == "escaped":
            yield "name", match.group(kind)[1:]
        elif kind is not None:
            yield kind, match.group(kind)


def verilog_statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error}")
    statement = []
    for kind, value in verilog_tokens(text):
        if kind == "name" and value == "endmodule" and not statement:
            yield [(kind, value)]
        elif kind == "symbol" and value == ";":
            yield statement
            statement = []
        else:
            statement.append((kind, value))
    if statement:
        fail(f"{path}: statement without a closing ';' at the end: {' '.join(v for _, v in statement[:8])}")


def parse_range(tokens, position):
    # Read [msb:lsb] if it stands here
    if position < len(tokens) and tokens[position] == ("symbol", "["):
        msb = int(tokens[position + 1][1])
        if tokens[position + 2] != ("symbol", ":"):
            raise ValueError("range without ':'")
        lsb = int(tokens[position + 3][1])
        return (msb, lsb), position + 5
    return None, position


def bits(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(tokens, position, vectors):
    # Return the nets of one connection, most significant first, None for a constant bit
    kind, value = tokens[position]
    if (kind, value) == ("symbol", "{"):
        nets = []
        position += 1
        while tokens[position] != ("symbol", "}"):
            part, position = parse_expression(tokens, position, vectors)
            nets.extend(part)
            if tokens[position] == ("symbol", ","):
                position += 1
        return nets, position + 1
    if kind == "number":
        width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
        return [None] * width, position + 1
    if kind != "name":
        raise ValueError(f"unexpected '{value}' in a connection")
    position += 1
    if position < len(tokens) and tokens[position] == ("symbol", "["):
        first = int(tokens[position + 1][1])
        if tokens[position + 2] == ("symbol", "]"):
            return [f"{value}[{first}]"], position + 3
        last = int(tokens[position + 3][1])
        return bits(value, (first, last)), position + 5
    return bits(value, vectors.get(value)), position


def read_verilog(path, masters):
    design = Design(path)
    vectors = {}
    aliases = []
    modules = 0
    for statement in verilog_statements(path):
        if not statement:
            continue
        words = [value for _, value in statement]
        head = words[0]
        try:
            if head == "endmodule":
                continue
            if head == "module":
                modules += 1
                if modules > 1:
                    fail(f"{path}: more than one module; a flat netlist is expected")
                continue
            if head in ("input", "output", "inout", "wire"):
                position = 1
                if position < len(statement) and statement[position][1] in ("wire", "reg"):
                    position += 1
                bounds, position = parse_range(statement, position)
                for kind, value in statement[position:]:
                    if kind == "name":
                        if bounds is not None:
                            vectors[value] = bounds
                        if head != "wire":
                            for bit in bits(value, bounds):
                                design.ports[bit] = {"input": "INPUT", "output": "OUTPUT"}.get(head, "INOUT")
                    elif value != ",":
                        raise ValueError(f"unexpected '{value}' in a declaration")
                continue
            if head == "assign":
                equals = words.index("=")
                left, _ = parse_expression(statement, 1, vectors)
                right, _ = parse_expression(statement, equals + 1, vectors)
                aliases.extend(zip(left, right))
                continue
            master, instance = words[0], words[1]
            if statement[0][0] != "name" or statement[1][0] != "name" or words[2] != "(":
                raise ValueError("not an instance")
            check_master(masters, master, instance, path)
            design.cells[instance] = master
            position = 3
            while statement[position] != ("symbol", ")"):
                if statement[position] == ("symbol", ","):
                    position += 1
                    continue
                if statement[position] != ("symbol", "."):
                    raise ValueError("connection by order")
                pin = statement[position + 1][1]
                position += 3
                if statement[position] == ("symbol", ")"):
                    position += 1
                    continue
                nets, position = parse_expression(statement, position, vectors)
                position += 1
                names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                for name, net in zip(names, nets):
                    if name not in masters[master].pins:
                        raise ValueError(f"pin {name} is not in the LEF of {master}")
                    if net is not None:
                        design.pins[instance][name] = net
        except (ValueError, IndexError) as error:
            fail(f"{path}: cannot parse '{' '.join(words[:6])} ...': {error}")
    if modules != 1:
        fail(f"{path}: no module found")

    # Join nets that an assign ties together
    if aliases:
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            if left is not None and right is not None:
                parent[root(left)] = root(right)
        for connections in design.pins.values():
            for pin, net in connections.items():
                connections[pin] = root(net)
        port_nets = {port: root(port) for port in design.ports}
    else:
        port_nets = {port: port for port in design.ports}
    for instance, connections in design.pins.items():
        for pin, net in connections.items():
            design.nets[net].append((instance, pin))
    for port, net in port_nets.items():
        design.nets[net].append((None, port))
    progress(f"{len(design.cells)} instances, {len(design.nets)} nets in {path}")
    return design


# DEF

def def_statements(lines):
    statement = None
    for line in lines:
        if statement is None and line.startswith("END "):
            return
        words = line.split()
        if not words:
            continue
        if statement is None:
            statement = words
        else:
            statement.extend(words)
        if statement and statement[-1] == ";":
            yield statement
            statement = None


def read_def(path, masters):
    design = Design(path)
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    with lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                for words in def_statements(lines):
                    if words[0] != "-" or len(words) < 3:
                        fail(f"{path}: cannot parse component '{' '.join(words[:6])}'")
                    instance, master = words[1].replace("\\", ""), words[2]
                    check_master(masters, master, instance, path)
                    if "PLACED" not in words and "FIXED" not in words:
                        design.unplaced += 1
                    if FILL_MASTER.match(master):
                        design.fill[master] += 1
                    else:
                        design.cells[instance] = master
                progress(f"{len(design.cells)} cells and {sum(design.fill.values())} fill and decap in {path}")
            elif line.startswith("PINS "):
                for words in def_statements(lines):
                    port = words[1].replace("\\", "")
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INOUT"
                    design.ports[port] = direction
            elif line.startswith("NETS "):
                read_def_nets(lines, design, path)
    if not design.cells:
        fail(f"{path}: no COMPONENTS section")
    if not design.nets:
        fail(f"{path}: no NETS section")
    progress(f"{len(design.nets)} nets, {len(design.ports)} ports in {path}")
    return design


def read_def_nets(lines, design, path):
    # Read the connections of each net and skip its routing
    net = None
    connecting = False
    for line in lines:
        if line.startswith("END NETS"):
            return
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            net = words[1].replace("\\", "")
            words = words[2:]
            connecting = True
        elif not connecting or words[0] != "(":
            connecting = False
            continue
        position = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                instance, pin = words[position + 1].replace("\\", ""), words[position + 2].replace("\\", "")
                if words[position + 3] != ")":
                    fail(f"{path}: cannot parse a connection of net {net}")
                if instance == "PIN":
                    design.nets[net].append((None, pin))
                elif instance != "*":
                    design.nets[net].append((instance, pin))
                    design.pins[instance][pin] = net
                position += 4
            elif word in ("+", ";"):
                connecting = False
                break
            else:
                fail(f"{path}: cannot parse '{word}' in net {net}")
    fail(f"{path}: NETS section without END NETS")


# Connectivity

class Graph:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.driver = {}
        self.sinks = defaultdict(list)
        self.port_net = {}
        for net, terms in design.nets.items():
            for instance, pin in terms:
                if instance is None:
                    self.port_net[pin] = net
                    direction = design.ports.get(pin)
                    if direction is None:
                        fail(f"{design.source}: net {net} names an unknown port {pin}")
                    if direction == "INPUT":
                        self.driver[net] = (None, pin)
                    else:
                        self.sinks[net].append((None, pin))
                    continue
                master = design.cells.get(instance)
                if master is None:
                    fail(f"{design.source}: net {net} names an unknown instance {instance}")
                direction = self.masters[master].pins.get(pin)
                if direction is None:
                    fail(f"{design.source}: pin {pin} of {instance} is not in the LEF of {master}")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction != "SUPPLY":
                    self.sinks[net].append((instance, pin))

    def inputs(self, instance):
        master = self.masters[self.design.cells[instance]]
        return [net for pin, net in self.design.pins.get(instance, {}).items() if master.pins[pin] == "INPUT"]

    def outputs(self, instance):
        master = self.masters[self.design.cells[instance]]
        return [net for pin, net in self.design.pins.get(instance, {}).items() if master.pins[pin] == "OUTPUT"]


# Kinds

def added_kind(instance, master, netlist):
    if TAP_MASTER.match(master):
        return TAP
    if CONSTANT_MASTER.search(master):
        stem = re.match(r"^(.*)_\d+$", instance)
        if stem and stem.group(1) in netlist.cells:
            return TIE
    for prefix, kind in ADDED_PREFIXES:
        if instance.startswith(prefix):
            return kind
    return None


def unknown_prefix(instance):
    return re.sub(r"[\d_]+$", "", re.sub(r"\[.*", "", instance))[:24] or instance[:24]


def scan_twin(netlist_master, layout_master, masters):
    # Return the master that the scan swap alone would give, or None
    plain = FLOP_MASTER.match(netlist_master)
    if plain is None:
        return None
    if not re.match(rf"^{re.escape(plain.group('library'))}__s{re.escape(plain.group('kind'))}_\d+$", layout_master):
        return None
    twin = f"{plain.group('library')}__s{plain.group('kind')}_{plain.group('drive')}"
    if twin not in masters:
        twin = f"{plain.group('library')}__s{plain.group('kind')}_1"
    return twin if twin in masters else layout_master


def classify(layout, netlist, masters):
    kinds = {}
    unknown = Counter()
    for instance, master in layout.cells.items():
        if masters[master].block:
            kind = MACRO
        # Look names up in the netlist first, because the synthesized register hold_register starts
        # with a repair prefix
        elif instance in netlist.cells:
            original = netlist.cells[instance]
            if original == master:
                kind = SAME
            elif scan_twin(original, master, masters):
                kind = SCAN_SWAP
            else:
                kind = RESIZED
        else:
            kind = added_kind(instance, master, netlist)
            if kind is None:
                kind = f"unclassified ({unknown_prefix(instance)})"
                unknown[kind] += 1
        kinds[instance] = kind
    return kinds, unknown


def kind_table(layout, kinds, masters):
    counts = Counter()
    areas = Counter()
    for instance, kind in kinds.items():
        counts[kind] += 1
        areas[kind] += masters[layout.cells[instance]].area
    for master, count in layout.fill.items():
        counts[FILL] += count
        areas[FILL] += count * masters[master].area
    return counts, areas


def growth(layout, netlist, kinds, masters):
    # Split the change from the netlist into removed cells, swaps, resizes and added cells
    rows = []
    logic = [name for name, master in netlist.cells.items() if not masters[master].block]
    start = sum(masters[netlist.cells[name]].area for name in logic)
    rows.append(("synthesized logic", len(logic), start))
    removed = [name for name in logic if name not in layout.cells]
    removed_buffers = [name for name in removed if BUFFER_MASTER.search(netlist.cells[name])]
    rows.append(("synthesized buffers and inverters removed", -len(removed_buffers),
                 -sum(masters[netlist.cells[name]].area for name in removed_buffers)))
    removed_logic = sorted(set(removed) - set(removed_buffers))
    rows.append(("other synthesized cells removed", -len(removed_logic),
                 -sum(masters[netlist.cells[name]].area for name in removed_logic)))
    swap = resize = scan_resize = 0.0
    for name, kind in kinds.items():
        if kind == SCAN_SWAP:
            twin = scan_twin(netlist.cells[name], layout.cells[name], masters)
            swap += masters[twin].area - masters[netlist.cells[name]].area
            scan_resize += masters[layout.cells[name]].area - masters[twin].area
        elif kind == RESIZED:
            resize += masters[layout.cells[name]].area - masters[netlist.cells[name]].area
    rows.append(("scan swap at the same drive", 0, swap))
    rows.append(("resizes of scan flops", 0, scan_resize))
    rows.append(("resizes and swaps of other cells", 0, resize))
    counts, areas = kind_table(layout, kinds, masters)
    for kind in KINDS[3:] + sorted(kind for kind in counts if kind.startswith("unclassified")):
        if counts[kind]:
            rows.append((f"added: {kind}", counts[kind], areas[kind]))
    total = sum(area for _, _, area in rows)
    measured = sum(areas[kind] for kind in counts if kind not in LEFT_OUT)
    if abs(total - measured) > 1.0:
        fail(f"area account does not close: {total:.1f} against {measured:.1f} um2 of cells")
    return rows, measured


# Units

def name_unit(instance):
    match = NAMED_UNIT.match(instance)
    if match is None:
        return "other"
    unit = match.group(1)
    if unit.startswith("g_page["):
        return "g_page[*]"
    if unit in RESET_SYNCS:
        return "reset synchronizers"
    return unit if unit in UNITS else "other"


def port_unit(port):
    group = GROUP_PORT.match(port)
    if group:
        index = int(group.group(2))
        if group.group(1) == "data":
            index //= 32
        return f"g_group[{index}].u_ingress"
    base = port.split("[")[0]
    if base.startswith("frame_"):
        return "output register"
    if base in ("prdata", "pready", "pslverr", "paddr", "psel", "penable", "pwrite", "pwdata", "presetn"):
        return "u_apb_regs"
    if base in ("scan_in", "scan_out", "scan_en", "test_mode"):
        return "scan"
    if base in ("clk", "pclk"):
        return "clock tree"
    if base == "rst_n":
        return "reset synchronizers"
    if base == "bcr":
        return "u_bunch_counter"
    return "other"


def output_registers(graph):
    # Find the registers that drive frame_* through buffers and inverters alone
    found = set()
    for port, direction in graph.design.ports.items():
        if direction != "OUTPUT" or not port.startswith("frame_"):
            continue
        net = graph.port_net.get(port)
        for _ in range(8):
            if net is None or net not in graph.driver:
                break
            instance, _pin = graph.driver[net]
            if instance is None:
                break
            master = graph.design.cells[instance]
            if SEQUENTIAL.search(master):
                found.add(instance)
                break
            if not BUFFER_MASTER.search(master):
                break
            inputs = graph.inputs(instance)
            net = inputs[0] if len(inputs) == 1 else None
    return found


def is_named(instance, netlist):
    return instance in netlist.cells and not UNNAMED.match(instance)


def attribute(graph, netlist, kinds):
    # Fixed units, named cells and ports seed the search
    design = graph.design
    units = {}
    fixed = {}
    for instance, master in design.cells.items():
        kind = kinds.get(instance)
        if kind == TAP:
            fixed[instance] = TAP
        elif kind == CLOCK:
            fixed[instance] = "clock tree"
        elif kind == SCAN_LOGIC:
            fixed[instance] = "scan"
        elif graph.masters[master].block:
            fixed[instance] = "g_page[*]"
        elif is_named(instance, netlist):
            fixed[instance] = name_unit(instance)
    for instance in output_registers(graph):
        fixed[instance] = "output register"
    units.update(fixed)

    # Walk back from the seeds one gate level at a time. An unnamed cell takes the unit that most of
    # its loads hold at the first level where any load has one, and a tie goes to the unit listed first.
    order = {unit: index for index, unit in enumerate(UNITS)}
    frontier = {instance: unit for instance, unit in fixed.items() if unit != TAP and unit != "clock tree"}
    for port, direction in design.ports.items():
        if direction == "OUTPUT":
            frontier[("port", port)] = port_unit(port)
    while frontier:
        candidates = set()
        for node in frontier:
            if isinstance(node, tuple):
                nets = [graph.port_net[node[1]]] if node[1] in graph.port_net else []
            else:
                nets = graph.inputs(node)
            for net in nets:
                instance = graph.driver.get(net, (None, None))[0]
                if instance is not None and instance not in units:
                    candidates.add(instance)
        following = {}
        for instance in candidates:
            votes = Counter()
            for net in graph.outputs(instance):
                for sink, pin in graph.sinks.get(net, []):
                    key = ("port", pin) if sink is None else sink
                    if key in frontier:
                        votes[frontier[key]] += 1
            if votes:
                best = max(votes.items(), key=lambda item: (item[1], -order.get(item[0], len(order))))
                following[instance] = best[0]
        units.update(following)
        frontier = following
    for instance in design.cells:
        units.setdefault(instance, "other")

    # Give inserted buffers and diodes the unit of the original driver of their net, or scan when
    # every load behind them is a scan input. A port other than a scan or clock port leaves the
    # unit of the cone.
    for instance, kind in kinds.items():
        if kind not in INSERTED:
            continue
        origin = trace_origin(graph, kinds, instance)
        if origin is None:
            unit = units[instance]
        elif origin[0] is None:
            unit = port_unit(origin[1])
            if unit not in ("scan", "clock tree"):
                unit = units[instance]
        else:
            unit = units[origin[0]]
        if scan_only(graph, kinds, instance):
            unit = "scan"
        units[instance] = unit
    return units


def trace_origin(graph, kinds, instance):
    # Follow the first input back through inserted buffers to the original driver
    seen = set()
    while instance not in seen:
        seen.add(instance)
        inputs = graph.inputs(instance)
        if not inputs:
            return None
        driver = graph.driver.get(inputs[0])
        if driver is None:
            return None
        if driver[0] is None or kinds.get(driver[0]) not in INSERTED:
            return driver
        instance = driver[0]
    return None


def scan_only(graph, kinds, instance):
    loads = []
    stack = [instance]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for net in graph.outputs(current):
            for sink, pin in graph.sinks.get(net, []):
                if sink is not None and kinds.get(sink) in INSERTED and graph.outputs(sink):
                    stack.append(sink)
                elif sink is None or graph.outputs(sink):
                    loads.append((sink, pin))
    if not loads:
        return False
    for sink, pin in loads:
        if sink is None:
            if not pin.startswith("scan_out"):
                return False
        elif pin not in ("SCD", "SCE") and kinds.get(sink) != SCAN_LOGIC:
            return False
    return True


def unit_table(design, units, masters):
    counts = Counter()
    areas = Counter()
    for instance, master in design.cells.items():
        if masters[master].block:
            continue
        counts[units[instance]] += 1
        areas[units[instance]] += masters[master].area
    return counts, areas


def layout_loads(graph, kinds, origin):
    # Count the loads that a driver reaches through inserted buffers
    instance, pin = origin
    nets = [graph.port_net[pin]] if instance is None else [graph.design.pins[instance][pin]]
    loads = 0
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for sink, _pin in graph.sinks.get(net, []):
            if sink is not None and kinds.get(sink) in INSERTED:
                nets.extend(graph.outputs(sink))
            elif sink is None or graph.outputs(sink):
                loads += 1
    return loads


def top_nets(graph, netlist_graph, kinds, units, count):
    groups = defaultdict(lambda: {"count": 0, "area": 0.0, "kinds": Counter()})
    for instance, kind in kinds.items():
        if kind not in REPAIR or not graph.outputs(instance):
            continue
        origin = trace_origin(graph, kinds, instance)
        if origin is None:
            fail(f"repair buffer {instance} has no driver to trace back to")
        group = groups[origin]
        group["count"] += 1
        group["area"] += graph.masters[graph.design.cells[instance]].area
        group["kinds"][kind] += 1
    rows = []
    for (instance, pin), group in groups.items():
        if instance is None:
            driver, net = f"port {pin}", pin
            unit = port_unit(pin)
        else:
            driver = f"{instance}/{pin}"
            net = netlist_graph.design.pins.get(instance, {}).get(pin) or graph.design.pins[instance][pin]
            unit = units.get(instance, "other")
        if net in netlist_graph.design.nets:
            loads = len(netlist_graph.sinks.get(net, []))
        else:
            net, loads = f"{net} (new)", None
        rows.append({"driver": driver, "net": net, "unit": unit, "loads": loads,
                     "layout_loads": layout_loads(graph, kinds, (instance, pin)), "buffers": group["count"],
                     "area": group["area"], "kinds": dict(group["kinds"])})
    rows.sort(key=lambda row: (-row["buffers"], -row["area"], row["driver"]))
    return rows[:count], len(groups)


# Reports

NUMBER = re.compile(r"^[-+]?[\d,.]*\d$|^-$")


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    numeric = [all(NUMBER.match(str(row[index])) or not str(row[index]) for row in rows)
               for index in range(len(header))]
    line = "  ".join("-" * width for width in widths)

    def format_row(row):
        return "  ".join(str(cell).rjust(widths[index]) if numeric[index] else str(cell).ljust(widths[index])
                         for index, cell in enumerate(row)).rstrip()

    print(line)
    print(format_row(header))
    print(line)
    for row in rows:
        print(format_row(row))
    print(line, flush=True)


def main():
    parser = argparse.ArgumentParser(description="Account for the cell area of a layout against its netlist.")
    parser.add_argument("--def", dest="def_path", help="layout DEF; without it the netlist alone is read")
    parser.add_argument("--lef", action="append", required=True, help="LEF file with cell sizes, repeated")
    parser.add_argument("--netlist", required=True, help="synthesized flat Verilog netlist")
    parser.add_argument("--by-unit", action="store_true", help="attribute every cell to a unit")
    parser.add_argument("--top-nets", type=int, default=0, metavar="N", help="list the N nets with most repair buffers")
    parser.add_argument("--max-unclassified", type=int, default=5, metavar="N",
                        help="fail when more instances than this match no kind (default 5)")
    parser.add_argument("--json", help="write the figures to this file")
    arguments = parser.parse_args()
    if arguments.top_nets and not arguments.def_path:
        parser.error("--top-nets needs --def")

    # Read the cell sizes and the netlist
    masters = read_lef(arguments.lef)
    progress(f"reading netlist {arguments.netlist}")
    netlist = read_verilog(arguments.netlist, masters)
    netlist_graph = Graph(netlist, masters) if arguments.by_unit or arguments.top_nets else None
    result = {"netlist": arguments.netlist, "def": arguments.def_path}

    # Sort the layout by kind and account for its growth
    if arguments.def_path:
        progress(f"reading DEF {arguments.def_path}")
        layout = read_def(arguments.def_path, masters)
        if layout.unplaced:
            progress(f"{layout.unplaced} instances are not placed")
        progress("classifying instances by kind")
        kinds, unknown = classify(layout, netlist, masters)
        counts, areas = kind_table(layout, kinds, masters)
        names = KINDS + sorted(unknown)
        rows = [(kind, f"{counts[kind]:,}", f"{areas[kind]:,.1f}") for kind in names if counts[kind]]
        cell_count = sum(counts[kind] for kind in names)
        cell_area = sum(areas[kind] for kind in names)
        rows.append(("cells", f"{cell_count:,}", f"{cell_area:,.1f}"))
        rows.append(("cells less taps", f"{cell_count - counts[TAP]:,}", f"{cell_area - areas[TAP]:,.1f}"))
        rows += [(kind, f"{counts[kind]:,}", f"{areas[kind]:,.1f}") for kind in LEFT_OUT if counts[kind]]
        print_table(f"Instances by kind in {arguments.def_path}", ("kind", "count", "area um2"), rows)
        account, measured = growth(layout, netlist, kinds, masters)
        rows = [(step, f"{number:+,}" if index else f"{number:,}", f"{area:+,.1f}" if index else f"{area:,.1f}")
                for index, (step, number, area) in enumerate(account)]
        rows.append(("layout cells", "", f"{measured:,.1f}"))
        print_table("Cell area from the netlist to the layout", ("step", "cells", "area um2"), rows)
        result["kinds"] = {kind: {"count": counts[kind], "area": round(areas[kind], 1)} for kind in counts}
        result["account"] = [{"step": step, "cells": number, "area": round(area, 1)} for step, number, area in account]
        for kind, number in sorted(unknown.items()):
            print(f"cell_area: {number} instances in {kind}", flush=True)

    # Attribute the netlist and the layout to units
    if arguments.by_unit:
        progress("attributing synthesized cells to units")
        netlist_units = attribute(netlist_graph, netlist, {})
        netlist_counts, netlist_areas = unit_table(netlist, netlist_units, masters)
        header = ["unit", "synthesized", "um2"]
        if arguments.def_path:
            progress("attributing layout cells to units")
            layout_graph = Graph(layout, masters)
            layout_units = attribute(layout_graph, netlist, kinds)
            layout_counts, layout_areas = unit_table(layout, layout_units, masters)
            header += ["layout", "um2", "growth"]
        rows = []
        for unit in UNITS + ([TAP] if arguments.def_path else []):
            row = [unit, f"{netlist_counts[unit]:,}", f"{netlist_areas[unit]:,.1f}"]
            if arguments.def_path:
                grown = layout_areas[unit] / netlist_areas[unit] if netlist_areas[unit] else 0.0
                row += [f"{layout_counts[unit]:,}", f"{layout_areas[unit]:,.1f}", f"{grown:.2f}" if grown else "-"]
            rows.append(row)
        total = ["total", f"{sum(netlist_counts.values()):,}", f"{sum(netlist_areas.values()):,.1f}"]
        if arguments.def_path:
            total += [f"{sum(layout_counts.values()):,}", f"{sum(layout_areas.values()):,.1f}",
                      f"{sum(layout_areas.values()) / sum(netlist_areas.values()):.2f}"]
        rows.append(total)
        print_table("Cells by unit, page memories left out", header, rows)
        if arguments.def_path:
            matrix = defaultdict(Counter)
            for instance, master in layout.cells.items():
                if not masters[master].block:
                    matrix[layout_units[instance]][GROUPS.get(kinds[instance], "logic")] += masters[master].area
            columns = ["logic", "design", "setup", "hold", "antenna", "port", "clock", "taps"]
            rows = [[unit] + [f"{matrix[unit][column]:,.0f}" for column in columns]
                    for unit in UNITS + [TAP] if unit in matrix]
            rows.append(["total"] + [f"{sum(matrix[unit][column] for unit in matrix):,.0f}" for column in columns])
            print_table("Layout area by unit and kind (um2), logic being all synthesized, rebuilt and tie cells",
                        ["unit"] + columns, rows)
            result["unit_kinds"] = {unit: {column: round(area, 1) for column, area in matrix[unit].items()}
                                    for unit in matrix}
        result["units"] = {unit: {"synthesized": netlist_counts[unit],
                                  "synthesized_area": round(netlist_areas[unit], 1)} for unit in UNITS}
        if arguments.def_path:
            for unit in UNITS + [TAP]:
                result["units"].setdefault(unit, {}).update(
                    {"layout": layout_counts[unit], "layout_area": round(layout_areas[unit], 1)})

    # Trace repair buffers to the nets they serve
    if arguments.top_nets and arguments.def_path:
        progress("tracing repair buffers back to their drivers")
        if not arguments.by_unit:
            layout_graph = Graph(layout, masters)
            layout_units = attribute(layout_graph, netlist, kinds)
        nets, driven = top_nets(layout_graph, netlist_graph, kinds, layout_units, arguments.top_nets)
        rows = []
        for row in nets:
            mix = ", ".join(f"{number} {kind.split()[0]}" for kind, number in sorted(row["kinds"].items()))
            loads = "-" if row["loads"] is None else f"{row['loads']:,}"
            rows.append((row["driver"], row["net"], row["unit"], loads, f"{row['layout_loads']:,}",
                         f"{row['buffers']:,}", f"{row['area']:,.1f}", mix))
        print_table(f"Nets with the most repair buffers, top {arguments.top_nets} of {driven:,}",
                    ("original driver", "synthesized net", "unit", "loads", "now", "buffers", "area um2", "kinds"),
                    rows)
        result["top_nets"] = nets

    # Write the figures and judge the unclassified count
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump(result, output, indent=1)
        progress(f"wrote {arguments.json}")

    if arguments.def_path and sum(unknown.values()) > arguments.max_unclassified:
        fail(f"{sum(unknown.values())} instances match no kind (at most {arguments.max_unclassified})")
    progress("done")


if __name__ == "__main__":
    main()
