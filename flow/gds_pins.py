#!/usr/bin/env python3
# ==========================================================================
# gds_pins.py : pin shapes and labels of the streamed block
# ==========================================================================

"""Copies the top cell of a streamed GDS and makes sure that every port
stands on the PDK's pin and text datatypes of its metal. Pin shapes that
the stream left on the flow's generic pin datatype are copied over. The
script fails when a port has no label, because layout-versus-schematic
then loses the port."""

import sys

import klayout.db as db

# IHP SG13G2: metal layer numbers, and the pin and text datatypes
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
          126: "TopMetal1", 134: "TopMetal2"}
PIN = 2
TEXT = 25
GENERIC_PIN = 16


def main(source, target, def_file=None):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    copied = 0
    labels = set()
    for number in METALS:
        generic = layout.find_layer(number, GENERIC_PIN)
        pin = layout.layer(number, PIN)
        if generic is not None:
            for shape in top.shapes(generic).each():
                top.shapes(pin).insert(shape)
                copied += 1
        text = layout.find_layer(number, TEXT)
        if text is not None:
            for shape in top.shapes(text).each():
                if shape.is_text():
                    labels.add(shape.text_string)

    ports = []
    if def_file:
        with open(def_file) as handle:
            inside = False
            for line in handle:
                if line.startswith("PINS"):
                    inside = True
                elif line.startswith("END PINS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    ports.append(line.split()[1].replace("\\", ""))

    missing = [port for port in ports if port not in labels]
    print(f"gds_pins: {copied} pin shapes copied, {len(labels)} labels, "
          f"{len(ports)} ports, {len(missing)} without a label")
    for port in missing[:20]:
        print(f"gds_pins: no label for port {port}")
    if missing or (def_file and not ports):
        sys.exit(1)
    layout.write(target)


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: gds_pins.py IN.gds OUT.gds [BLOCK.def]")
    main(*sys.argv[1:])
