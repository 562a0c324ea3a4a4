#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one block, called by eco/release_1_2.tcl.

Compares the regular nets' pins and wiring, and sorts the nets that differ into the ECO's new nets
(listed in --new) and the nets that the router rerouted on its own, with the clock nets among them
named. Special nets (the supply grid) are compared as a whole.
"""
import argparse
import re
import sys


def nets(path, section):
    """Net name to (pins, wiring, use) of one DEF section"""
    text = open(path).read()
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"reroutes: {path} has no {section} section")
    result = {}
    for entry in re.split(r"^\s*- ", match.group(1), flags=re.M):
        entry = " ".join(entry.split())
        if not entry:
            continue
        if not entry.endswith(";"):
            sys.exit(f"reroutes: {path}: entry not understood: {entry[:80]}")
        name, _, rest = entry[:-1].partition(" ")
        head, plus, attributes = rest.partition(" + ")
        pins = tuple(sorted(re.findall(r"\( (\S+ \S+) \)", head)))
        wiring = ""
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*)", plus + attributes)
        if routed:
            # Segments in any order: the same wiring written in another order is not a reroute.
            wiring = " | ".join(sorted(segment.strip() for segment in re.split(r" NEW |\+ (?:ROUTED|FIXED|COVER) ", " " + routed.group(0))
                                       if segment.strip()))
        use = re.search(r"\+ USE (\w+)", plus + attributes)
        result[name] = (pins, wiring, use.group(1) if use else "SIGNAL")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--new", required=True, help="the ECO's new nets, one a line")
    parser.add_argument("--cells", help="the ECO's new cells, first word of a line; a start net may gain their pins")
    parser.add_argument("--out", required=True, help="every net that differs, with its kind")
    args = parser.parse_args()

    new = {line.strip() for line in open(args.new) if line.strip() and not line.startswith("#")}
    before = nets(args.before, "NETS")
    after = nets(args.after, "NETS")
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    if removed:
        sys.exit(f"reroutes: {len(removed)} nets of the start are gone: {removed[:10]}")
    unexpected = sorted(set(added) - new)
    if unexpected:
        sys.exit(f"reroutes: {len(unexpected)} nets are new but not the ECO's: {unexpected[:10]}")
    missing = sorted(new - set(after))
    if missing:
        sys.exit(f"reroutes: {len(missing)} of the ECO's nets are missing: {missing[:10]}")
    # The spares' supply pins join the supply nets, which are therefore left out here. A start net may
    # gain pins of the ECO's new cells (antenna diodes) and nothing else.
    cells = set()
    if args.cells:
        cells = {line.split()[0] for line in open(args.cells) if line.strip() and not line.startswith("#")}
    repinned = []
    gained = []
    for name in before:
        if before[name][0] == after[name][0] or after[name][2] in ("POWER", "GROUND"):
            continue
        old_pins = set(before[name][0])
        new_pins = set(after[name][0])
        if old_pins <= new_pins and all(pin.split()[0] in cells for pin in new_pins - old_pins):
            gained.append(name)
        else:
            repinned.append(name)
    if repinned:
        sys.exit(f"reroutes: {len(repinned)} nets of the start changed pins: {repinned[:10]}")
    rerouted = sorted(name for name in before if before[name][1] != after[name][1])
    clocks = [name for name in rerouted if after[name][2] == "CLOCK"]
    special_before = nets(args.before, "SPECIALNETS")
    special_after = nets(args.after, "SPECIALNETS")
    special = sorted(name for name in special_before if special_before[name] != special_after.get(name))

    with open(args.out, "w") as out:
        out.write("# nets routed by the ECO, written by eco/reroutes.py: name and kind (new, rerouted, rerouted clock)\n")
        for name in added:
            out.write(f"{name} new\n")
        for name in rerouted:
            out.write(f"{name} rerouted{' clock' if name in clocks else ''}\n")
    print(f"reroutes: {len(added)} new nets routed, {len(rerouted)} other nets rerouted by the router, "
          f"{len(clocks)} of them clock nets{': ' + ' '.join(clocks) if clocks else ''}")
    print(f"reroutes: {len(gained)} of them gained pins of new cells{': ' + ' '.join(gained) if gained else ''}")
    print(f"reroutes: {len(special)} supply nets changed{': ' + ' '.join(special) if special else ''}")


if __name__ == "__main__":
    main()
