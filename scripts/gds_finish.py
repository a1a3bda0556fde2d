"""Copy the pin shapes of a GDS onto the drawing layers of their metals."""

import sys

import klayout.db as db

# sky130 metal layers with their pin (16) and drawing (20) datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gds_pins.py IN.gds OUT.gds TOP")
    source, target, top_name = sys.argv[1:]

    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_pins: FAIL, no cell {top_name} in {source}")

    # Copy the top cell's pin shapes only; the memories keep their own
    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1
        print(f"gds_pins: {name} {top.shapes(pin).size()} pin shapes")

    if copied == 0:
        sys.exit(f"gds_pins: FAIL, {top_name} has no pin shapes on datatype {PIN}")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(target, options)
    print(f"gds_pins: copied {copied} pin shapes of {top_name} to datatype {DRAWING} in {target}")


if __name__ == "__main__":
    main()
