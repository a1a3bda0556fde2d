"""Finish the flow's GDS: pin shapes on their metals and the DEF's metal fill."""

import re
import sys

import klayout.db as db

# sky130 metal layers with their pin (16) and drawing (20) datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20

# Metal fill goes on the fill datatype of each metal's mask layer
FILL_LAYERS = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}

FILL_RECT = re.compile(r"^\s*-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")


def copy_pins(layout, top):
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1
        print(f"gds_finish: {name} {top.shapes(pin).size()} pin shapes")
    return copied


def add_fill(layout, top, def_path):
    units = None
    in_fills = False
    counts = {}
    with open(def_path) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("FILLS "):
                in_fills = True
                continue
            if line.startswith("END FILLS"):
                break
            if not in_fills:
                continue
            match = FILL_RECT.match(line)
            if match is None:
                sys.exit(f"gds_finish: FAIL, fill line not read: {line.strip()}")
            name = match.group(1)
            if name not in FILL_LAYERS:
                sys.exit(f"gds_finish: FAIL, fill on unknown layer {name}")
            x1, y1, x2, y2 = (int(value) for value in match.group(2, 3, 4, 5))
            box = db.DBox(x1 / units, y1 / units, x2 / units, y2 / units)
            top.shapes(layout.layer(*FILL_LAYERS[name])).insert(box)
            counts[name] = counts.get(name, 0) + 1
    if units is None:
        sys.exit(f"gds_finish: FAIL, no units in {def_path}")
    for name, count in sorted(counts.items()):
        print(f"gds_finish: {name} {count} fill shapes on {FILL_LAYERS[name][0]}/{FILL_LAYERS[name][1]}")
    return sum(counts.values())


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: gds_finish.py IN.gds IN.def OUT.gds TOP")
    source, def_path, target, top_name = sys.argv[1:]

    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_finish: FAIL, no cell {top_name} in {source}")

    # Copy the top cell's pin shapes only; the memories keep their own
    copied = copy_pins(layout, top)
    if copied == 0:
        sys.exit(f"gds_finish: FAIL, {top_name} has no pin shapes on datatype {PIN}")
    print(f"gds_finish: copied {copied} pin shapes of {top_name} to datatype {DRAWING}")

    # Add the metal fill that the flow's GDS writer leaves out
    filled = add_fill(layout, top, def_path)
    print(f"gds_finish: added {filled} fill shapes from {def_path}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target, options)
    print(f"gds_finish: wrote {target}")


if __name__ == "__main__":
    main()
