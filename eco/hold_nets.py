#!/usr/bin/env python3
"""Routing of a metal-only fix with every other net held, called by eco/release_1_4.tcl.

split: writes a scratch DEF in which every routed net that the fix leaves alone is a special net whose
wiring is special wiring, so that the router keeps it as it is and routes the fix's nets alone. Fill is
left out, since it is made again around the new wires.
splice: puts the fix's nets, as routed in the scratch DEF, into the patched DEF, and checks that every
other net is as it was.
held: the held nets that the router's violations name, which the next round routes too.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"hold-nets: {message}")


def sections(text):
    """Section name to (start, end) character offsets of its body, for NETS, SPECIALNETS and FILLS"""
    found = {}
    for name in ("NETS", "SPECIALNETS", "FILLS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if match:
            found[name] = (match.start(), match.end(), int(match.group(1)), match.group(2))
    return found


def entries(body):
    """Net name to its entry text ('- name ... ;'), in order"""
    result = {}
    for entry in re.split(r"^(?=\s*- )", body, flags=re.M):
        if not entry.strip():
            continue
        stripped = entry.strip()
        if not stripped.endswith(";"):
            fail(f"entry not understood: {stripped[:80]}")
        name = stripped[2:].split(None, 1)[0]
        result[name] = entry
    return result


SEGMENT = re.compile(r"^(\S+) \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)$")


def merge_segments(entry):
    """The entry with each pair of collinear wires of one layer that meet end to end made one wire.
    The database's wire ordering leaves such a pair in two pieces where several wires meet at that end,
    and the extraction then sees an open (run 21's trial of release 1.4)."""
    head, found, routing = entry.partition("+ ROUTED ")
    if not found:
        return entry, 0
    routing, semicolon, tail = routing.rpartition(";")
    elements = [element.strip() for element in re.split(r"\s+NEW\s+", routing.strip())]
    segments = {}
    for index, element in enumerate(elements):
        match = SEGMENT.match(element)
        if match:
            layer, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            segments[index] = (layer, (int(x1), int(y1)), (int(x2), int(y2)))
    merged = 0
    joined = True
    while joined:
        joined = False
        for first in sorted(segments):
            for second in sorted(segments):
                if second == first or segments[first][0] != segments[second][0]:
                    continue
                layer, a1, a2 = segments[first]
                _, b1, b2 = segments[second]
                points = {a1, a2} & {b1, b2}
                if len(points) != 1:
                    continue
                vertical = a1[0] == a2[0] == b1[0] == b2[0]
                horizontal = a1[1] == a2[1] == b1[1] == b2[1]
                if not (vertical or horizontal):
                    continue
                ends = sorted({a1, a2, b1, b2} - points)
                if len(ends) != 2:
                    continue
                segments[first] = (layer, ends[0], ends[1])
                del segments[second]
                elements[second] = None
                merged += 1
                joined = True
                break
            if joined:
                break
    for index, (layer, (x1, y1), (x2, y2)) in segments.items():
        elements[index] = f"{layer} ( {x1} {y1} ) ( {x2} {y2} )"
    kept = [element for element in elements if element is not None]
    routing = "\n      NEW ".join(kept)
    return f"{head}+ ROUTED {routing} ;{tail}", merged


def layer_widths(lef_path):
    """Routing layer to its default width and wire extension in DEF units"""
    text = open(lef_path).read()
    units = re.search(r"^\s*DATABASE MICRONS (\d+)", text, re.M)
    scale = int(units.group(1)) if units else 1000
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
        extension = re.search(r"^\s*WIREEXTENSION\s+([\d.]+)", body, re.M)
        if not width:
            fail(f"routing layer {match.group(1)} has no width in {lef_path}")
        half = round(float(width.group(1)) * scale / 2)
        widths[match.group(1)] = (2 * half, round(float(extension.group(1)) * scale) if extension else half)
    return widths


POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)"


def special_entry(name, entry, widths):
    """A regular net's entry rewritten as a special net with the same pins and its wiring as special wiring"""
    head, plus, routing = entry.partition("+ ROUTED")
    if not plus:
        return None
    routing, _, tail = routing.rpartition(";")
    use = re.search(r"\+ USE (\S+)", head)
    pins = head.split("+")[0].strip()
    lines = []
    for statement in re.split(r"\bNEW\b", routing):
        statement = " ".join(statement.split())
        if not statement:
            continue
        layer, _, rest = statement.partition(" ")
        if layer not in widths:
            fail(f"{name}: wiring on {layer}, which is no routing layer")
        width, default_extension = widths[layer]
        points = re.findall(POINT, rest)
        remainder = re.sub(POINT, "", rest).split()
        if len(points) == 2 and not remainder:
            (x1, y1, e1), (x2, y2, e2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            e1 = default_extension if e1 == "" else int(e1)
            e2 = default_extension if e2 == "" else int(e2)
            lines.append(f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
        elif len(points) == 1 and len(remainder) == 1:
            (x, y, _), via = points[0], remainder[0]
            lines.append(f"{layer} 0 ( {x} {y} ) {via}")
        elif len(points) == 1 and remainder[:1] == ["RECT"]:
            match = re.fullmatch(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", " ".join(remainder))
            if not match:
                fail(f"{name}: patch not understood: {statement}")
            x, y = int(points[0][0]), int(points[0][1])
            dx1, dy1, dx2, dy2 = (int(value) for value in match.groups())
            # a path's width may be either side of the patch, so take the side whose centre line
            # lies on the grid
            upright = (dx1 + dx2) % 2 == 0
            if not upright and (dy1 + dy2) % 2:
                fail(f"{name}: patch without a whole centre line: {statement}")
            if upright:
                centre = x + (dx1 + dx2) // 2
                lines.append(f"{layer} {dx2 - dx1} ( {centre} {y + dy1} 0 ) ( {centre} {y + dy2} 0 )")
            else:
                centre = y + (dy1 + dy2) // 2
                lines.append(f"{layer} {dy2 - dy1} ( {x + dx1} {centre} 0 ) ( {x + dx2} {centre} 0 )")
        else:
            fail(f"{name}: wiring not understood: {statement}")
    if tail.strip() or set(re.findall(r"\+ (\S+)", head)) - {"USE"}:
        fail(f"{name}: attributes not understood around its wiring")
    text = f"    {pins}"
    if use:
        text += f" + USE {use.group(1)}"
    text += "\n      + ROUTED " + "\n      NEW ".join(lines) + " ;\n"
    return text


def split(args):
    text = open(args.patched).read()
    parts = sections(text)
    if "NETS" not in parts or "SPECIALNETS" not in parts:
        fail(f"{args.patched} lacks its NETS or SPECIALNETS section")
    changed = {line.split()[0] for line in open(args.changed) if line.strip() and not line.startswith("#")}
    widths = layer_widths(args.tech_lef)
    nets = entries(parts["NETS"][3])
    missing = changed - set(nets)
    if missing:
        fail(f"changed nets not in {args.patched}: {sorted(missing)[:10]}")
    special = entries(parts["SPECIALNETS"][3])
    regular = []
    held = 0
    for name, entry in nets.items():
        if name in changed:
            if "+ ROUTED" in entry:
                fail(f"changed net {name} still has wiring")
            regular.append(entry)
        elif name in special:
            continue
        else:
            converted = special_entry(name, entry, widths)
            if converted is not None:
                special[name] = converted
                held += 1
    start, end = parts["NETS"][0], parts["NETS"][1]
    nets_text = f"NETS {len(regular)} ;\n" + "".join(regular) + "END NETS\n"
    sstart, send = parts["SPECIALNETS"][0], parts["SPECIALNETS"][1]
    special_text = f"SPECIALNETS {len(special)} ;\n" + "".join(special.values()) + "END SPECIALNETS\n"
    pieces = [(sstart, send, special_text), (start, end, nets_text)]
    if "FILLS" in parts:
        pieces.append((parts["FILLS"][0], parts["FILLS"][1], ""))
    output = text
    for begin, finish, replacement in sorted(pieces, reverse=True):
        output = output[:begin] + replacement + output[finish:]
    open(args.scratch, "w").write(output)
    print(f"hold-nets: {held} nets held as special wiring, {len(regular)} nets to route, fill left out")


def splice(args):
    text = open(args.patched).read()
    parts = sections(text)
    changed = {line.split()[0] for line in open(args.changed) if line.strip() and not line.startswith("#")}
    nets = entries(parts["NETS"][3])
    routed = entries(sections(open(args.routed).read())["NETS"][3])
    if not changed <= set(routed):
        fail(f"the scratch DEF lacks {len(changed - set(routed))} changed nets")
    # Nets that join a port alone and carry no wire come back from the scratch DEF as new nets; any
    # other net there is a fault.
    extra = [name for name in set(routed) - changed if "+ ROUTED" in routed[name] or name not in nets]
    if extra:
        fail(f"the scratch DEF routes {len(extra)} nets that did not change: {sorted(extra)[:10]}")
    # a net left with one pin, such as a tie net that gave every input to the fix, has no wire
    unrouted = [name for name in changed if "+ ROUTED" not in routed[name] and routed[name].count("( ") > 1]
    if unrouted:
        fail(f"{len(unrouted)} changed nets have no wiring: {unrouted[:10]}")
    merged = 0
    for name in changed:
        routed[name], count = merge_segments(routed[name])
        merged += count
    body = "".join(routed[name] if name in changed else entry for name, entry in nets.items())
    pieces = [(parts["NETS"][0], parts["NETS"][1], f"NETS {len(nets)} ;\n" + body + "END NETS\n")]
    if args.no_fill and "FILLS" in parts:
        pieces.append((parts["FILLS"][0], parts["FILLS"][1], ""))
    output = text
    for begin, finish, replacement in sorted(pieces, reverse=True):
        output = output[:begin] + replacement + output[finish:]
    open(args.out, "w").write(output)
    print(f"hold-nets: {len(changed)} routed nets spliced into {args.out}, {len(nets) - len(changed)} nets as they were, "
          f"{merged} pairs of wires joined end to end")


def held(args):
    """Held nets that the router's violations name, one a line"""
    changed = {line.split()[0] for line in open(args.changed) if line.strip() and not line.startswith("#")}
    names = set()
    for sources in re.findall(r"^\s*srcs: (.*)$", open(args.report).read(), re.M):
        for name in re.findall(r"\bnet:(\S+)", sources):
            if name not in changed and name not in ("VDD", "VSS"):
                names.add(name)
    for name in sorted(names):
        print(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("split")
    first.add_argument("patched")
    first.add_argument("changed")
    first.add_argument("scratch")
    first.add_argument("--tech-lef", required=True)
    second = commands.add_parser("splice")
    second.add_argument("patched")
    second.add_argument("changed")
    second.add_argument("routed")
    second.add_argument("out")
    second.add_argument("--no-fill", action="store_true", help="leave the fill out")
    third = commands.add_parser("held")
    third.add_argument("report", help="the router's violation report")
    third.add_argument("changed")
    args = parser.parse_args()
    {"split": split, "splice": splice, "held": held}[args.command](args)


if __name__ == "__main__":
    main()
