#!/usr/bin/env python3
"""The boxes of the changed nets' wires in a DEF, one "x1 y1 x2 y2" line each in database units, for a
picture of a fix."""
import argparse

from fill_regions import layer_widths, via_layers, wire_boxes

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("changed", help="the changed nets, one a line")
parser.add_argument("out")
parser.add_argument("--tech-lef", required=True)
args = parser.parse_args()

names = [line.split()[0] for line in open(args.changed) if line.strip() and not line.startswith("#")]
boxes = wire_boxes(args.def_file, names, layer_widths(args.tech_lef), via_layers(args.tech_lef))
with open(args.out, "w") as stream:
    for layer_boxes in boxes.values():
        stream.write("".join(f"{x1} {y1} {x2} {y2}\n" for x1, y1, x2, y2 in layer_boxes))
print(f"fix-boxes: {sum(len(layer_boxes) for layer_boxes in boxes.values())} boxes of {len(names)} nets")
