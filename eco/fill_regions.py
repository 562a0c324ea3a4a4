#!/usr/bin/env python3
"""Where release 1.4's fill differs from release 1.3's, called by eco/eco4.mk.

The fill is made again over the whole die by eco/fill.py, whose tiles sit on a grid fixed to the die,
so it equals the old fill wherever the layout is as it was. Every shape that differs must lie within
the given distance of a wire of a changed net, old or new, on any layer, since a guarded net keeps fill
off the layers around it too. A difference farther away fails.
"""
import argparse
import re
import sys

from hold_nets import entries, layer_widths, sections

POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)"
VIA_HALF = 300


def fail(message):
    sys.exit(f"fill-regions: {message}")


def via_layers(lef_path):
    """Via name to the metal layers it joins, from the technology LEF's fixed vias"""
    text = open(lef_path).read()
    result = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^\s*END \1", text, re.S | re.M | re.I):
        layers = re.findall(r"^\s*LAYER\s+(\S+)", match.group(2), re.M)
        result[match.group(1)] = [layer for layer in layers if layer.startswith(("Metal", "TopMetal"))]
    return result


def wire_boxes(path, names, widths, vias):
    """Layer to the boxes of the named nets' wiring in a DEF"""
    text = open(path).read()
    nets = entries(sections(text)["NETS"][3])
    vias = dict(vias)
    for name, bottom, top in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+) \S+ (\S+)", text, re.M):
        vias[name] = [bottom, top]
    boxes = {}
    for name in names:
        if name not in nets:
            continue
        _, plus, routing = nets[name].partition("+ ROUTED")
        if not plus:
            continue
        routing = routing.rpartition(";")[0]
        for statement in re.split(r"\bNEW\b", routing):
            statement = " ".join(statement.split())
            if not statement:
                continue
            layer, _, rest = statement.partition(" ")
            points = re.findall(POINT, rest)
            remainder = re.sub(POINT, "", rest).split()
            x, y = int(points[0][0]), int(points[0][1])
            if len(points) == 2:
                x2 = x if points[1][0] == "*" else int(points[1][0])
                y2 = y if points[1][1] == "*" else int(points[1][1])
                half = widths[layer][0] // 2 + widths[layer][1]
                boxes.setdefault(layer, []).append((min(x, x2) - half, min(y, y2) - half,
                                                    max(x, x2) + half, max(y, y2) + half))
            elif remainder and remainder[0] == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in re.findall(r"-?\d+", " ".join(remainder)))
                boxes.setdefault(layer, []).append((x + dx1, y + dy1, x + dx2, y + dy2))
            elif len(remainder) == 1:
                if remainder[0] not in vias:
                    fail(f"{name}: via {remainder[0]} is neither in the technology LEF nor in the DEF")
                for metal in vias[remainder[0]]:
                    boxes.setdefault(metal, []).append((x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF))
            else:
                fail(f"{name}: wiring not understood: {statement}")
    return boxes


def read_fill(path):
    with open(path) as stream:
        return {tuple(line.split()) for line in stream if line.strip()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new-def", required=True)
    parser.add_argument("--changed", required=True, help="the changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--old-fill", nargs="+", required=True)
    parser.add_argument("--new-fill", nargs="+", required=True)
    parser.add_argument("--distance", type=float, required=True, help="um from a changed wire")
    parser.add_argument("--units", type=int, default=1000, help="DEF units per um")
    args = parser.parse_args()

    names = [line.split()[0] for line in open(args.changed) if line.strip() and not line.startswith("#")]
    widths = layer_widths(args.tech_lef)
    vias = via_layers(args.tech_lef)
    wires = {}
    for path in (args.old_def, args.new_def):
        for layer, boxes in wire_boxes(path, names, widths, vias).items():
            wires.setdefault(layer, []).extend(boxes)
    reach = round(args.distance * args.units)
    old = set().union(*(read_fill(path) for path in args.old_fill))
    new = set().union(*(read_fill(path) for path in args.new_fill))
    if not old or not new:
        fail("a fill file is empty")

    far = []
    counts = {}
    for shape in sorted(old ^ new):
        layer, x1, y1, x2, y2 = shape[0], *(int(value) for value in shape[1:])
        kind = "removed" if shape in old else "added"
        counts[(layer, kind)] = counts.get((layer, kind), 0) + 1
        near = any(x1 - reach < bx2 and bx1 < x2 + reach and y1 - reach < by2 and by1 < y2 + reach
                   for boxes in wires.values() for bx1, by1, bx2, by2 in boxes)
        if not near:
            far.append(f"{kind} {' '.join(shape)}")
    for layer in sorted({layer for layer, _ in counts}):
        print(f"fill-regions: {layer} {counts.get((layer, 'removed'), 0)} shapes removed, "
              f"{counts.get((layer, 'added'), 0)} added, {sum(1 for shape in new if shape[0] == layer)} in all")
    if far:
        print("\n".join(far[:10]))
        fail(f"{len(far)} shapes differ farther than {args.distance} um from every changed wire")
    print(f"fill-regions: every difference lies within {args.distance} um of a changed wire, "
          f"{len(old & new)} shapes as in the old fill")


if __name__ == "__main__":
    main()
