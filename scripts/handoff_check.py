#!/usr/bin/env python3
"""Read-back checks of the hand-off views"""

import argparse
import csv
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_order  # noqa: E402

TOP = "evb"
TOLERANCE = 0.0005
EDGE_AXIS = {"north": "x", "south": "x", "west": "y", "east": "y"}
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}
CLOCK_TREE_ARCS = ("min_clock_tree_path", "max_clock_tree_path")


class CheckError(Exception):
    pass


LOG = []


def say(text):
    """Print a line at once, and keep it for the log."""
    print(text, flush=True)
    for stream in LOG:
        stream.write(text + "\n")
        stream.flush()


def expand(base, msb, lsb):
    if msb is None:
        return [base]
    low, high = sorted((msb, lsb))
    return [f"{base}[{bit}]" for bit in range(low, high + 1)]


# Verilog

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);\s*$")
NET_DECLARATION = re.compile(r"^\s*(wire|reg|tri|supply0|supply1)\b")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_verilog(path, top, instances=False):
    """Ports of the top module as {bit: direction}, in order, and its instance names if asked."""
    ports = {}
    header = []
    names = set()
    state = "before"
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if state == "before":
                match = re.match(r"module\s+(\S+?)\s*\((.*)$", text)
                if match and match.group(1) == top:
                    state = "header"
                    text = match.group(2)
                else:
                    continue
            if state == "header":
                header += [name.strip() for name in text.replace(");", "").split(",") if name.strip()]
                if text.endswith(");"):
                    state = "declarations"
                continue
            if state == "declarations":
                if not text or NET_DECLARATION.match(text):
                    continue
                match = DECLARATION.match(text)
                if match:
                    direction, msb, lsb, names_text = match.groups()
                    for name in names_text.split(","):
                        for bit in expand(name.strip(), None if msb is None else int(msb),
                                          None if lsb is None else int(lsb)):
                            ports[bit] = direction
                    continue
                if not instances:
                    break
                state = "body"
            if text.startswith("endmodule"):
                break
            match = INSTANCE.match(text)
            if match:
                names.add(match.group(2).lstrip("\\"))
    if state == "before":
        raise CheckError(f"{path}: no module {top}")
    if not ports:
        raise CheckError(f"{path}: module {top} declares no ports")
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if set(header) != declared:
        raise CheckError(f"{path}: port list and declarations differ in {sorted(set(header) ^ declared)[:5]}")
    return ports, names


# LEF

def lef_tokens(path):
    with open(path) as stream:
        for line in stream:
            for word in line.split("#")[0].split():
                if word.endswith(";") and word != ";":
                    yield word[:-1]
                    yield ";"
                else:
                    yield word


def read_lef(path, top):
    """SIZE and pins of one macro: {name: {direction, use, shapes}}."""
    try:
        return parse_lef(list(lef_tokens(path)), path, top)
    except IndexError:
        raise CheckError(f"{path}: ends inside MACRO {top}")


def parse_lef(words, path, top):
    position = 0

    def statement():
        nonlocal position
        start = position
        while words[position] != ";":
            position += 1
        position += 1
        return words[start:position - 1]

    macro = None
    while position < len(words):
        word = words[position]
        position += 1
        if word == "MACRO" and words[position] == top:
            position += 1
            macro = {"size": None, "pins": {}}
            break
    if macro is None:
        raise CheckError(f"{path}: no MACRO {top}")
    while True:
        if position >= len(words):
            raise CheckError(f"{path}: MACRO {top} has no END")
        word = words[position]
        position += 1
        if word == "END":
            if words[position] != top:
                raise CheckError(f"{path}: unexpected END {words[position]} in MACRO {top}")
            break
        if word == "SIZE":
            values = statement()
            if len(values) != 3 or values[1] != "BY":
                raise CheckError(f"{path}: unparsed SIZE {' '.join(values)}")
            macro["size"] = (float(values[0]), float(values[2]))
        elif word == "PIN":
            name = words[position]
            position += 1
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while True:
                word = words[position]
                position += 1
                if word == "END":
                    if words[position] != name:
                        raise CheckError(f"{path}: PIN {name} ends as {words[position]}")
                    position += 1
                    break
                if word == "DIRECTION":
                    pin["direction"] = statement()[0].lower()
                elif word == "USE":
                    pin["use"] = statement()[0]
                elif word == "PORT":
                    layer = None
                    while words[position] != "END":
                        word = words[position]
                        position += 1
                        values = statement()
                        if word == "LAYER":
                            layer = values[0]
                        elif word == "CLASS":
                            pass
                        elif word == "RECT":
                            if values[0] == "MASK":
                                values = values[2:]
                            if len(values) != 4 or layer is None:
                                raise CheckError(f"{path}: PIN {name} has an unparsed RECT {' '.join(values)}")
                            x1, y1, x2, y2 = (float(value) for value in values)
                            pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                        else:
                            raise CheckError(f"{path}: PIN {name} has a {word} shape, which is not read")
                    position += 1
                else:
                    statement()
            if pin["direction"] is None:
                raise CheckError(f"{path}: PIN {name} has no DIRECTION")
            macro["pins"][name] = pin
        elif word == "OBS":
            while words[position] != "END":
                position += 1
            position += 1
        else:
            statement()
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {top} has no SIZE")
    return macro


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for token in LIBERTY_TOKEN.findall(text):
        if token != "\\":
            yield token


def read_liberty(path):
    """The groups of a Liberty file as {kind, args, attributes, groups}."""
    root = {"kind": "", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    tokens = list(liberty_tokens(path))
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced closing brace")
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1]["attributes"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = {"kind": token, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            elif after == ";":
                stack[-1]["attributes"].setdefault(token, args)
                position = end + 2
            else:
                raise CheckError(f"{path}: unparsed statement at {token}({', '.join(args[:3])})")
        else:
            raise CheckError(f"{path}: unparsed token {token!r} near token {position}")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups left open")
    return root


def liberty_cell(path, top):
    """Library, cell, pins {bit: direction}, supplies and arcs of the one cell of a model."""
    root = read_liberty(path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if [cell["args"] for cell in cells] != [[top]]:
        raise CheckError(f"{path}: cells {[cell['args'] for cell in cells]}, expected only {top}")
    cell = cells[0]
    types = {group["args"][0]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    pins = {}
    arcs = []

    def add_pin(group, inherited):
        name = group["args"][0]
        direction = group["attributes"].get("direction", inherited)
        if direction is None:
            raise CheckError(f"{path}: pin {name} has no direction")
        if name in pins:
            raise CheckError(f"{path}: pin {name} is given twice")
        pins[name] = direction
        arcs.extend((name, timing["attributes"]) for timing in group["groups"] if timing["kind"] == "timing")

    for group in cell["groups"]:
        if group["kind"] == "pin":
            add_pin(group, None)
        elif group["kind"] == "bus":
            direction = group["attributes"].get("direction")
            members = [member for member in group["groups"] if member["kind"] == "pin"]
            for member in members:
                add_pin(member, direction)
            if not members:
                bus_type = types.get(group["attributes"].get("bus_type"))
                if bus_type is None or direction is None:
                    raise CheckError(f"{path}: bus {group['args'][0]} without a type or direction")
                for bit in expand(group["args"][0], int(bus_type["bit_from"]), int(bus_type["bit_to"])):
                    pins[bit] = direction
            arcs.extend((group["args"][0], timing["attributes"]) for timing in group["groups"]
                        if timing["kind"] == "timing")
    supplies = [group["args"][0] for group in cell["groups"] if group["kind"] == "pg_pin"]
    return library, cell, pins, supplies, arcs


# SPEF

def read_spef(path):
    """Design name, ports {name: direction} and net count of a SPEF file."""
    design = None
    names = {}
    ports = {}
    nets = 0
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
                section = "nets"
                continue
            if section == "nets":
                continue
            words = line.split()
            if not words:
                if section == "ports":
                    section = "after"
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*PORTS":
                section = "ports"
            elif words[0] in ("*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = "after"
            elif section == "map" and words[0].startswith("*") and len(words) == 2:
                names[words[0]] = words[1].replace("\\", "")
            elif section == "ports":
                if len(words) < 2 or words[1] not in SPEF_DIRECTIONS:
                    raise CheckError(f"{path}: unparsed port line {line.strip()}")
                ports[names.get(words[0], words[0].replace("\\", ""))] = SPEF_DIRECTIONS[words[1]]
    return design, ports, nets


# SDC

SDC_OBJECTS = re.compile(r"\[\s*(get_ports|get_pins|get_cells)\s+((?:-\S+\s+)*)(\{[^}]*\}|[^\s\]]+)")


def sdc_pattern(name):
    """A regular expression for an SDC name, with * and ? as wildcards and brackets as they stand."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in name) + r"\Z")


# GDS

def gds_top_box(path, cache={}):
    key = (os.path.realpath(path), os.path.getmtime(path))
    if key not in cache:
        import klayout.db as db
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        boxes = [(cell.name, cell.bbox()) for cell in tops]
        cache[key] = ([name for name, _ in boxes],
                      [(box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
                       for _, box in boxes], layout.dbu)
    return cache[key]


# Pin table

def read_pin_table(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if tuple(header or ()) != pin_order.COLUMNS:
            raise CheckError(f"{path}: header {header}, expected {','.join(pin_order.COLUMNS)}")
        rows = []
        for number, values in enumerate(reader, 2):
            if len(values) != len(header):
                raise CheckError(f"{path}:{number}: {len(values)} fields")
            row = dict(zip(header, values))
            try:
                row["order"] = int(row["order"])
                for name in pin_order.COLUMNS[5:]:
                    row[name] = float(row[name])
            except ValueError as error:
                raise CheckError(f"{path}:{number}: {error}")
            if row["edge"] not in EDGE_AXIS:
                raise CheckError(f"{path}:{number}: unknown edge {row['edge']}")
            rows.append(row)
    if not rows:
        raise CheckError(f"{path}: no rows")
    ports = [row["port"] for row in rows]
    if len(set(ports)) != len(ports):
        raise CheckError(f"{path}: ports listed twice")
    return rows


def edge_sequence(rows, edge):
    members = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["order"])
    return members


def boxes_differ(first, second):
    return any(abs(a - b) > TOLERANCE for a, b in zip(first, second))


def compare_tables(reference_path, other_path):
    """North, west and south pins in the same order and place; east pins in the same order."""
    reference = read_pin_table(reference_path)
    other = read_pin_table(other_path)
    problems = []
    for edge in pin_order.EDGES:
        first = edge_sequence(reference, edge)
        second = edge_sequence(other, edge)
        names = [row["port"] for row in first]
        other_names = [row["port"] for row in second]
        if names != other_names:
            index = next((i for i, (a, b) in enumerate(zip(names, other_names)) if a != b),
                         min(len(names), len(other_names)))
            problems.append(f"{edge}: {len(names)} against {len(other_names)} pins, order differs from "
                            f"position {index + 1}")
            continue
        if edge == "east":
            continue
        moved = [a["port"] for a, b in zip(first, second)
                 if a["layer"] != b["layer"] or boxes_differ([a[n] for n in pin_order.COLUMNS[5:]],
                                                              [b[n] for n in pin_order.COLUMNS[5:]])]
        if moved:
            problems.append(f"{edge}: {len(moved)} pins moved, first {moved[0]}")
    if problems:
        raise CheckError("; ".join(problems))
    counts = ", ".join(f"{edge} {len(edge_sequence(reference, edge))}" for edge in pin_order.EDGES)
    return f"same order ({counts}), north, west and south pins in place"


class Views:
    """The views of one outline and the checks that read them back."""

    def __init__(self, folder, def_file, corners, modes, top=TOP, files=None):
        self.folder = folder
        self.def_file = def_file
        self.corners = corners
        self.modes = modes
        self.top = top
        self.files = {
            "gds": f"{top}.gds", "lef": f"{top}.lef", "verilog": f"{top}.v", "verilog_pg": f"{top}.pg.v",
            "csv": f"{top}_pins.csv", "rst": f"{top}_pins.rst",
        }
        for corner in corners:
            self.files[f"lib {corner}"] = f"{top}_{corner}.lib"
            self.files[f"spef {corner}"] = f"{top}_{corner}.spef"
        for mode in modes:
            self.files[f"sdc {mode}"] = f"{top}_{mode}.sdc"
        self.files = {key: os.path.join(folder, name) for key, name in self.files.items()}
        self.files.update(files or {})
        self._ports = None
        self._supplies = None
        self._lef = None

    def ports(self):
        if self._ports is None:
            self._ports = read_verilog(self.files["verilog"], self.top)[0]
        return self._ports

    def lef(self):
        if self._lef is None:
            self._lef = read_lef(self.files["lef"], self.top)
        return self._lef

    def supplies(self):
        if self._supplies is None:
            pg_ports = read_verilog(self.files["verilog_pg"], self.top)[0]
            self._supplies = {name: direction for name, direction in pg_ports.items() if name not in self.ports()}
        return self._supplies

    def compare_ports(self, found, what):
        expected = self.ports()
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
        problems = []
        if missing:
            problems.append(f"{len(missing)} netlist ports missing from {what} (first {missing[0]})")
        if extra:
            problems.append(f"{len(extra)} {what} pins not in the netlist (first {extra[0]})")
        if turned:
            problems.append(f"{len(turned)} directions differ (first {turned[0]}: netlist "
                            f"{expected[turned[0]]}, {what} {found[turned[0]]})")
        if problems:
            raise CheckError("; ".join(problems))

    def check_files(self):
        missing = [path for path in self.files.values() if not os.path.isfile(path)]
        empty = [path for path in self.files.values() if os.path.isfile(path) and os.path.getsize(path) == 0]
        if missing or empty:
            raise CheckError(f"missing {missing}, empty {empty}")
        total = sum(os.path.getsize(path) for path in self.files.values())
        return f"{len(self.files)} files, {total / 1e6:.0f} MB"

    def check_netlists(self):
        ports = self.ports()
        pg_ports = read_verilog(self.files["verilog_pg"], self.top)[0]
        signals = {name: direction for name, direction in pg_ports.items() if name in ports}
        if signals != ports:
            turned = sorted(name for name in ports if signals.get(name) != ports[name])
            raise CheckError(f"supply netlist differs in {len(turned)} signal ports (first {turned[0]})")
        supplies = self.supplies()
        if not supplies or any(direction != "inout" for direction in supplies.values()):
            raise CheckError(f"supply ports {supplies}, expected inout ports")
        inputs = sum(direction == "input" for direction in ports.values())
        return (f"{len(ports)} ports ({inputs} in, {len(ports) - inputs} out), "
                f"supplies {', '.join(sorted(supplies))}")

    def check_lef(self):
        lef = self.lef()
        signals = {name: pin["direction"] for name, pin in lef["pins"].items()
                   if pin["use"] not in pin_order.SUPPLY_USES}
        self.compare_ports(signals, "LEF")
        supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] in pin_order.SUPPLY_USES)
        if supplies != sorted(self.supplies()):
            raise CheckError(f"LEF supply pins {supplies}, netlist supplies {sorted(self.supplies())}")
        unshaped = [name for name, pin in lef["pins"].items() if not pin["shapes"]]
        if unshaped:
            raise CheckError(f"{len(unshaped)} pins without shapes (first {unshaped[0]})")
        width, height = lef["size"]
        return f"{len(signals)} signal pins and {', '.join(supplies)}, SIZE {width} BY {height}"

    def check_liberty(self, corner):
        library, cell, pins, supplies, arcs = liberty_cell(self.files[f"lib {corner}"], self.top)
        self.compare_ports(pins, "Liberty")
        if sorted(supplies) != sorted(self.supplies()):
            raise CheckError(f"pg pins {supplies}, netlist supplies {sorted(self.supplies())}")
        comment = library["attributes"].get("comment", "")
        if "typical-only" not in comment or "estimates" not in comment:
            raise CheckError("the header does not mark the memory arcs as estimates from a typical-only view")
        unrelated = [pin for pin, timing in arcs if timing.get("related_pin", "") not in pins
                     and timing.get("timing_type") not in CLOCK_TREE_ARCS]
        if not arcs or unrelated:
            raise CheckError(f"{len(arcs)} arcs, {len(unrelated)} with a related pin that is no port")
        kinds = {}
        for _, timing in arcs:
            kind = timing.get("timing_type", "combinational")
            kinds[kind] = kinds.get(kind, 0) + 1
        listing = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        return f"{len(pins)} pins, {len(arcs)} arcs ({listing})"

    def check_gds(self):
        names, boxes, dbu = gds_top_box(self.files["gds"])
        if names != [self.top]:
            raise CheckError(f"top cells {names}, expected only {self.top}")
        width, height = self.lef()["size"]
        box = boxes[0]
        if boxes_differ(box, (0.0, 0.0, width, height)):
            raise CheckError(f"top cell box {box} differs from the LEF SIZE {width} BY {height}")
        return f"top cell {self.top} box {box[2]:.3f} x {box[3]:.3f} um equals the LEF SIZE"

    def check_spef(self, corner):
        design, ports, nets = read_spef(self.files[f"spef {corner}"])
        if design != self.top:
            raise CheckError(f"*DESIGN {design}, expected {self.top}")
        self.compare_ports(ports, "SPEF")
        if nets == 0:
            raise CheckError("no *D_NET")
        return f"{len(ports)} ports, {nets} nets"

    def check_sdc(self, mode):
        path = self.files[f"sdc {mode}"]
        with open(path) as stream:
            text = stream.read()
        commands = [line.split()[0] for line in text.splitlines() if line.strip() and not line.startswith("#")]
        outside = sorted({command for command in commands if command in ("source", "proc", "package")})
        if outside:
            raise CheckError(f"not self-contained: uses {', '.join(outside)}")
        if "create_clock" not in commands:
            raise CheckError("no create_clock")
        ports = self.ports()
        _, instances = read_verilog(self.files["verilog"], self.top, instances=True)
        referenced = set()
        unknown = []
        pins = 0
        for kind, _, names in SDC_OBJECTS.findall(text):
            for name in names.strip("{}").split():
                pattern = sdc_pattern(name)
                if kind == "get_ports":
                    matched = [port for port in ports if pattern.match(port)]
                    referenced.update(matched)
                else:
                    instance = name.rsplit("/", 1)[0] if kind == "get_pins" else name
                    matched = [instance] if instance in instances else []
                    pins += 1
                if not matched:
                    unknown.append(name)
        if unknown:
            raise CheckError(f"{len(unknown)} objects not in the netlist (first {unknown[0]})")
        unconstrained = sorted(set(ports) - referenced)
        if unconstrained:
            raise CheckError(f"{len(unconstrained)} ports never named (first {unconstrained[0]})")
        return f"{commands.count('create_clock')} clocks, every port named, {pins} pin and cell references found"

    def check_pins(self):
        rows = read_pin_table(self.files["csv"])
        die, units, def_pins = pin_order.read_def_pins(self.def_file)
        placed = {pin["name"]: pin for pin in def_pins if pin["use"] not in pin_order.SUPPLY_USES}
        by_port = {row["port"]: row for row in rows}
        if set(by_port) != set(placed) or set(by_port) != set(self.ports()):
            raise CheckError(f"table, DEF and netlist differ in {sorted(set(by_port) ^ set(placed))[:5]} "
                             f"{sorted(set(by_port) ^ set(self.ports()))[:5]}")
        lef_pins = self.lef()["pins"]
        die_um = tuple(value / units for value in die)
        for port, row in by_port.items():
            box = (row["x_low"], row["y_low"], row["x_high"], row["y_high"])
            shapes = placed[port]["shapes"]
            layers = "+".join(sorted({layer for layer, _ in shapes}))
            def_box = (min(b[0] for _, b in shapes) / units, min(b[1] for _, b in shapes) / units,
                       max(b[2] for _, b in shapes) / units, max(b[3] for _, b in shapes) / units)
            if row["layer"] != layers or boxes_differ(box, def_box):
                raise CheckError(f"{port}: table {row['layer']} {box}, DEF {layers} {def_box}")
            if boxes_differ((row["x"], row["y"]), ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)):
                raise CheckError(f"{port}: center ({row['x']}, {row['y']}) is not the middle of its box")
            lef_shapes = lef_pins[port]["shapes"]
            if len(lef_shapes) != 1 or lef_shapes[0][0] != row["layer"] or boxes_differ(lef_shapes[0][1], box):
                raise CheckError(f"{port}: table {row['layer']} {box}, LEF {lef_shapes}")
            if row["direction"] != self.ports()[port]:
                raise CheckError(f"{port}: table {row['direction']}, netlist {self.ports()[port]}")
            touched = [edge for edge, side in (("north", 3), ("south", 1), ("west", 0), ("east", 2))
                       if abs(box[side] - die_um[side]) <= TOLERANCE]
            if touched != [row["edge"]]:
                raise CheckError(f"{port}: table edge {row['edge']}, box touches {touched}")
        for edge, axis in EDGE_AXIS.items():
            members = edge_sequence(rows, edge)
            if [row["order"] for row in members] != list(range(1, len(members) + 1)):
                raise CheckError(f"{edge}: orders are not 1 to {len(members)}")
            places = [row[axis] for row in members]
            if any(later <= earlier for earlier, later in zip(places, places[1:])):
                index = next(i for i, (a, b) in enumerate(zip(places, places[1:])) if b <= a)
                raise CheckError(f"{edge}: {members[index + 1]['port']} (order {index + 2}) does not lie "
                                 f"beyond {members[index]['port']} in {axis}")
        counts = ", ".join(f"{edge} {len(edge_sequence(rows, edge))}" for edge in pin_order.EDGES)
        return f"{len(rows)} pins ({counts}) agree with the DEF and the LEF"

    def checks(self):
        listed = [("files", self.check_files), ("netlists", self.check_netlists), ("lef", self.check_lef),
                  ("gds", self.check_gds)]
        listed += [(f"liberty {corner}", lambda corner=corner: self.check_liberty(corner)) for corner in self.corners]
        listed += [(f"spef {corner}", lambda corner=corner: self.check_spef(corner)) for corner in self.corners]
        listed += [(f"sdc {mode}", lambda mode=mode: self.check_sdc(mode)) for mode in self.modes]
        listed.append(("pins", self.check_pins))
        return listed


def run_check(name, check, quiet=False):
    """Run one check; anything that stops it counts as a failure."""
    try:
        detail = check()
    except (CheckError, pin_order.DefError) as error:
        if not quiet:
            say(f"FAIL {name}: {error}")
        return False, str(error)
    except Exception as error:
        if not quiet:
            say(f"FAIL {name}: could not run: {type(error).__name__}: {error}")
        return False, f"{type(error).__name__}: {error}"
    if not quiet:
        say(f"PASS {name}: {detail}")
    return True, detail


# Bad views for the fault run

def copy_text(source, target, change):
    with open(source) as stream:
        text = stream.read()
    changed = change(text)
    if changed == text:
        raise CheckError(f"the fault left {source} unchanged")
    with open(target, "w") as stream:
        stream.write(changed)


def drop_group(text, opening):
    start = text.index(opening)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[:start] + text[index + 1:]
    raise CheckError(f"no end of {opening}")


def drop_spef_port(source, target, port):
    names = {}
    dropped = 0
    with open(source) as reading, open(target, "w") as writing:
        section = None
        for line in reading:
            words = line.split()
            if words and words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1].replace("\\", "")
            elif section == "*PORTS" and words and names.get(words[0], words[0]) == port:
                dropped += 1
                continue
            writing.write(line)
    if dropped != 1:
        raise CheckError(f"the fault dropped {dropped} SPEF port lines")


def write_small_gds(path, top):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    cell.shapes(layout.layer(235, 4)).insert(db.Box(0, 0, 100000, 100000))
    layout.write(path)


def edit_rows(source, target, change):
    rows = read_pin_table(source)
    change(rows)
    with open(target, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(pin_order.COLUMNS)
        for row in rows:
            writer.writerow([row[name] for name in pin_order.COLUMNS])


def swap_places(rows, edge):
    first, second = edge_sequence(rows, edge)[:2]
    for name in ("order",) + pin_order.COLUMNS[5:]:
        first[name], second[name] = second[name], first[name]


def swap_names(rows, edge):
    first, second = edge_sequence(rows, edge)[:2]
    first["port"], second["port"] = second["port"], first["port"]


def move_first(rows, edge, distance):
    row = edge_sequence(rows, edge)[0]
    for name in ("x", "x_low", "x_high"):
        row[name] += distance


def shift_east(rows):
    for row in edge_sequence(rows, "east"):
        for name in ("x", "x_low", "x_high"):
            row[name] -= 236.44


def run_faults(views):
    """Feed each check one bad view; the run passes only if every check fails on its own."""
    folder = os.path.join(views.folder, "faults")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    files = views.files
    slow, fast, first_mode, last_mode = views.corners[0], views.corners[-1], views.modes[0], views.modes[-1]
    middle = views.corners[len(views.corners) // 2]

    def bad(name):
        return os.path.join(folder, name)

    first_port = next(iter(views.ports()))
    faults = [
        ("empty view", "files", {"rst": bad("empty.rst")},
         lambda: open(bad("empty.rst"), "w").close()),
        ("turned supply netlist port", "netlists", {"verilog_pg": bad("turned.pg.v")},
         lambda: copy_text(files["verilog_pg"], bad("turned.pg.v"),
                           lambda text: text.replace(f"\n input {first_port};", f"\n output {first_port};", 1))),
        ("LEF with a pin removed", "lef", {"lef": bad("no_pin.lef")},
         lambda: copy_text(files["lef"], bad("no_pin.lef"),
                           lambda text: re.sub(r"\n  PIN cg_data\[7\]\n.*?\n  END cg_data\[7\]", "", text,
                                               count=1, flags=re.S))),
        ("cut-off LEF", "lef", {"lef": bad("cut.lef")},
         lambda: copy_text(files["lef"], bad("cut.lef"), lambda text: text[:len(text) // 3])),
        ("GDS of another size", "gds", {"gds": bad("small.gds")},
         lambda: write_small_gds(bad("small.gds"), views.top)),
        (f"{slow} model without frame_valid", f"liberty {slow}", {f"lib {slow}": bad("no_pin.lib")},
         lambda: copy_text(files[f"lib {slow}"], bad("no_pin.lib"),
                           lambda text: drop_group(text, 'pin("frame_valid")'))),
        (f"{middle} model without the memory note", f"liberty {middle}", {f"lib {middle}": bad("no_note.lib")},
         lambda: copy_text(files[f"lib {middle}"], bad("no_note.lib"),
                           lambda text: re.sub(r'comment : "[^"]*";', 'comment : "";', text, count=1))),
        (f"{fast} SPEF without the port bcr", f"spef {fast}", {f"spef {fast}": bad("no_port.spef")},
         lambda: drop_spef_port(files[f"spef {fast}"], bad("no_port.spef"), "bcr")),
        (f"{first_mode} SDC naming a missing port", f"sdc {first_mode}", {f"sdc {first_mode}": bad("typo.sdc")},
         lambda: copy_text(files[f"sdc {first_mode}"], bad("typo.sdc"),
                           lambda text: text.replace("[get_ports {bcr}]", "[get_ports {bcr_typo}]"))),
        (f"{last_mode} SDC that sources a helper", f"sdc {last_mode}", {f"sdc {last_mode}": bad("source.sdc")},
         lambda: copy_text(files[f"sdc {last_mode}"], bad("source.sdc"),
                           lambda text: "source /opt/signoff/sdc.tcl\n" + text)),
        ("pin table with two north pins renumbered", "pins", {"csv": bad("order.csv")},
         lambda: edit_rows(files["csv"], bad("order.csv"),
                           lambda rows: [row.update(order=3 - row["order"]) for row in rows
                                         if row["edge"] == "north" and row["order"] <= 2])),
        ("pin table with a moved west pin", "pins", {"csv": bad("moved.csv")},
         lambda: edit_rows(files["csv"], bad("moved.csv"),
                           lambda rows: edge_sequence(rows, "west")[0].update(
                               y_low=edge_sequence(rows, "west")[0]["y_low"] + 0.1))),
    ]
    comparisons = [
        ("outline with two north pins swapped", bad("north.csv"), False,
         lambda: edit_rows(files["csv"], bad("north.csv"), lambda rows: swap_places(rows, "north"))),
        ("outline with a south pin 0.46 um further east", bad("south.csv"), False,
         lambda: edit_rows(files["csv"], bad("south.csv"), lambda rows: move_first(rows, "south", 0.46))),
        ("outline with two east pins swapped", bad("east.csv"), False,
         lambda: edit_rows(files["csv"], bad("east.csv"), lambda rows: swap_names(rows, "east"))),
        ("outline with the east edge 236.44 um further west", bad("narrow.csv"), True,
         lambda: edit_rows(files["csv"], bad("narrow.csv"), shift_east)),
    ]

    # Each bad view must fail its own check
    wrong = 0
    for title, check_name, replaced, make in faults:
        try:
            make()
        except (CheckError, OSError, ValueError) as error:
            wrong += 1
            say(f"FAIL fault '{title}': the bad view could not be made: {error}")
            continue
        faulty = Views(views.folder, views.def_file, views.corners, views.modes, views.top,
                       {**files, **replaced})
        check = dict(faulty.checks())[check_name]
        passed, detail = run_check(check_name, check, quiet=True)
        if passed:
            wrong += 1
            say(f"FAIL fault '{title}': {check_name} passed: {detail}")
        else:
            say(f"PASS fault '{title}': {check_name} failed: {detail[:160]}")

    # The comparison must fail on a changed order or place, and pass on an east edge that moved
    for title, path, expected, make in comparisons:
        try:
            make()
        except (CheckError, OSError, ValueError) as error:
            wrong += 1
            say(f"FAIL fault '{title}': the bad table could not be made: {error}")
            continue
        passed, detail = run_check("compare", lambda: compare_tables(files["csv"], path), quiet=True)
        if passed != expected:
            wrong += 1
            say(f"FAIL fault '{title}': compare {'passed' if passed else 'failed'}: {detail[:160]}")
        else:
            say(f"PASS fault '{title}': compare {'passed' if passed else 'failed'}: {detail[:160]}")
    total = len(faults) + len(comparisons)
    say(f"handoff faults: {total - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("views", "compare", "faults"))
    parser.add_argument("paths", nargs="+", help="the views' folder, or two pin tables to compare")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the outline")
    parser.add_argument("--corners", nargs="+", default=[])
    parser.add_argument("--modes", nargs="+", default=[])
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--log", help="also write the results to this file")
    args = parser.parse_args()
    if args.log:
        LOG.append(open(args.log, "w"))

    # Compare the pin order of two outlines
    if args.mode == "compare":
        if len(args.paths) != 2:
            parser.error("compare takes two pin tables")
        passed, _ = run_check(f"compare {args.paths[0]} {args.paths[1]}",
                              lambda: compare_tables(*args.paths))
        return 0 if passed else 1

    if len(args.paths) != 1 or not args.def_file or not args.corners or not args.modes:
        parser.error(f"{args.mode} takes one folder, --def, --corners and --modes")
    views = Views(args.paths[0], args.def_file, args.corners, args.modes, args.top)
    if args.mode == "faults":
        return run_faults(views)

    # Read every view back once
    say(f"handoff check: views in {args.paths[0]} against {args.def_file}")
    failed = [name for name, check in views.checks() if not run_check(name, check)[0]]
    total = len(views.checks())
    say(f"handoff check: {total - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
