#!/usr/bin/env python3
"""Pin order of a routed block"""

import argparse
import csv
import re
import sys

EDGES = ("north", "west", "south", "east")
COLUMNS = ("port", "direction", "edge", "order", "layer", "x", "y", "x_low", "y_low", "x_high", "y_high")
SUPPLY_USES = {"POWER", "GROUND"}

# DEF orientations as (x, y) -> (x', y')
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def def_statements(path, section):
    """Yield the statements of one section of a DEF, and the header's die and units."""
    header = {}
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise DefError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    header["die"] = (min(points[0], points[2]), min(points[1], points[3]),
                                     max(points[0], points[2]), max(points[1], points[3]))
                elif words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and words[1:2] == [section]:
                return header
            statement.extend(words)
            if words[-1].endswith(";"):
                yield header, statement
                statement = []
    raise DefError(f"{path}: no complete {section} section")


def parse_pin(words):
    """Name, net, direction, use and placed shapes of one DEF pin statement."""
    if words[0] != "-" or len(words) < 2:
        raise DefError(f"pin statement does not start with '- NAME': {' '.join(words[:6])}")
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
    ports = [[]]
    index = 2
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "+" and following == "PORT":
            if ports[-1]:
                ports.append([])
            index += 2
        elif word == "+" and following == "DIRECTION":
            pin["direction"] = words[index + 2]
            index += 3
        elif word == "+" and following == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif word == "+" and following == "LAYER":
            numbers = words[index + 3:index + 13]
            if numbers[0] == "MASK" or numbers[0] == "SPACING" or numbers[0] == "DESIGNRULEWIDTH":
                numbers = words[index + 5:index + 15]
                index += 2
            if numbers[0] != "(" or numbers[3] != ")" or numbers[4] != "(" or numbers[7] != ")":
                raise DefError(f"pin {pin['name']}: unparsed shape {' '.join(words[index:index + 13])}")
            values = [int(numbers[i]) for i in (1, 2, 5, 6)]
            ports[-1].append(("shape", words[index + 2], values))
            index += 11
        elif word == "+" and following in ("POLYGON", "VIA"):
            raise DefError(f"pin {pin['name']}: {following} shapes are not read")
        elif word == "+" and following in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise DefError(f"pin {pin['name']}: unparsed placement {' '.join(words[index:index + 7])}")
            ports[-1].append(("place", int(words[index + 3]), int(words[index + 4]), words[index + 6]))
            index += 7
        else:
            index += 1
    for port in ports:
        places = [item for item in port if item[0] == "place"]
        shapes = [item for item in port if item[0] == "shape"]
        if not shapes:
            continue
        if len(places) != 1:
            raise DefError(f"pin {pin['name']}: a port with {len(places)} placements")
        _, origin_x, origin_y, orientation = places[0]
        if orientation not in ORIENTATIONS:
            raise DefError(f"pin {pin['name']}: unknown orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for _, layer, (x1, y1, x2, y2) in shapes:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return pin


def read_def_pins(path):
    """Die box, database units and placed pins of a DEF."""
    pins = []
    header = {}
    for header, words in def_statements(path, "PINS"):
        pins.append(parse_pin(words))
    if "die" not in header or "units" not in header:
        raise DefError(f"{path}: no DIEAREA or UNITS ahead of PINS")
    return header["die"], header["units"], pins


def pin_edge(box, die):
    """The die edge that a pin box touches; an error for none or several."""
    touched = []
    if box[3] == die[3]:
        touched.append("north")
    if box[1] == die[1]:
        touched.append("south")
    if box[0] == die[0]:
        touched.append("west")
    if box[2] == die[2]:
        touched.append("east")
    if len(touched) != 1:
        raise DefError(f"pin box {box} touches {len(touched)} die edges")
    return touched[0]


def pin_table(die, units, pins):
    """Rows of the signal pins, ordered by edge and along it."""
    rows = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if not pin["shapes"]:
            raise DefError(f"pin {pin['name']} is not placed")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = [box for _, box in pin["shapes"]]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        rows.append({
            "port": pin["name"],
            "direction": pin["direction"].lower(),
            "edge": pin_edge(box, die),
            "layer": "+".join(layers),
            "box": box,
        })

    # Number each edge: north and south by x, west and east by y
    ordered = []
    for edge in EDGES:
        along = 0 if edge in ("north", "south") else 1
        members = [row for row in rows if row["edge"] == edge]
        members.sort(key=lambda row: (row["box"][along] + row["box"][along + 2], row["port"]))
        for order, row in enumerate(members, 1):
            row["order"] = order
            ordered.append(row)
    for row in ordered:
        x_low, y_low, x_high, y_high = (value / units for value in row["box"])
        row.update(x=(x_low + x_high) / 2, y=(y_low + y_high) / 2,
                   x_low=x_low, y_low=y_low, x_high=x_high, y_high=y_high)
    return ordered


def write_csv(rows, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([row["port"], row["direction"], row["edge"], row["order"], row["layer"]]
                            + [f"{row[name]:.3f}" for name in COLUMNS[5:]])


def split_bit(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def runs(members):
    """Group consecutive bits of one bus that step by one along the edge."""
    groups = []
    for row in members:
        base, bit = split_bit(row["port"])
        if groups:
            last = groups[-1]
            step = None if bit is None or last["bit"] is None else bit - last["bit"]
            if (base == last["base"] and last["layer"] == row["layer"] and step in (1, -1)
                    and last["step"] in (None, step)):
                last.update(bit=bit, step=step, last=row)
                continue
        groups.append({"base": base, "bit": bit, "first_bit": bit, "step": None, "layer": row["layer"],
                       "first": row, "last": row})
    return groups


def write_rst(rows, path, outline, source):
    title = f"Pin order of the {outline} outline"
    lines = [
        f".. Generated by scripts/pin_order.py from {source}",
        "",
        title,
        "=" * len(title),
        "",
        "North and south pins are numbered from west to east, west and east pins from south to north.",
        "Positions are pin centers in um from the die origin, x on the north and south edges and y",
        "on the west and east edges. The full table, with the pin boxes, is evb_pins.csv.",
        "",
    ]
    for edge in EDGES:
        members = [row for row in rows if row["edge"] == edge]
        if not members:
            continue
        along = "x" if edge in ("north", "south") else "y"
        lines += [f".. list-table:: {edge.capitalize()} edge, {len(members)} pins", "   :header-rows: 1", "",
                  "   * - order", "     - ports", "     - layer", f"     - first {along}", f"     - last {along}"]
        for group in runs(members):
            first, last = group["first"], group["last"]
            if first is last:
                ports = f"``{first['port']}``"
                orders = str(first["order"])
            else:
                ports = f"``{first['port']}`` to ``{last['port']}``"
                orders = f"{first['order']} to {last['order']}"
            lines += [f"   * - {orders}", f"     - {ports}", f"     - {group['layer']}",
                      f"     - {first[along]:.3f}", f"     - {last[along]:.3f}"]
        lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("rst_file")
    parser.add_argument("--outline", default="base")
    args = parser.parse_args()

    # Read the pins and order them
    try:
        die, units, pins = read_def_pins(args.def_file)
        rows = pin_table(die, units, pins)
    except (DefError, ValueError, IndexError) as error:
        print(f"pin_order: FAIL {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"pin_order: FAIL no signal pins in {args.def_file}", file=sys.stderr)
        return 1

    # Write the table and its rendering
    write_csv(rows, args.csv_file)
    write_rst(rows, args.rst_file, args.outline, args.def_file)
    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES)
    print(f"pin_order: {len(rows)} pins ({counts}) to {args.csv_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
