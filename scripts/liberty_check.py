#!/usr/bin/env python3
"""Port timing of the Liberty views against the macro's own STA, within 2% of each clock's period."""

import argparse
import bisect
import glob
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow", "typical": "typ", "fast": "fast"}
TOLERANCE = 0.02
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty at offset {position}")
            return
        position = match.end()
        comment, string, mark, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            value = []
            position += 1
            while stream[position] != ";":
                value.append(stream[position])
                position += 1
            position += 1
            parent.attributes[name] = " ".join(value)
            return
        if stream[position] != "(":
            raise ValueError(f"unexpected {stream[position]} after {name}")
        position += 1
        args = []
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(stream[position])
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, args)
            while stream[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                position += 1
            parent.attributes[name] = args

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    return root


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace('"', "").split(",") if item.strip()]


def table_value(table, load):
    values = numbers(table.attributes["values"])
    if len(values) == 1:
        return values[0]
    axis = numbers(table.attributes["index_1"])
    if len(axis) != len(values):
        raise ValueError("only one-dimensional tables against load are read")
    # linear, and extrapolated past either end as OpenSTA does
    index = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


pin_load = {}


def view_arcs(path):
    pin_load.clear()
    with open(path) as handle:
        library = parse(handle.read()).groups[0]
    unit = library.attributes.get("capacitive_load_unit", ["1", "pf"])
    load_scale = {"pf": 1.0, "ff": 1e-3}[unit[1].lower()] * float(unit[0])
    if library.attributes.get("time_unit", "1ns").strip('"').lower() != "1ns":
        raise ValueError(f"{path}: time unit is not 1ns")
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))
    arcs = {}
    for pin in pins:
        # A chip's STA adds an output pin's own capacitance (the macro's wire to the port) to the load
        # that indexes its tables, so the comparison does the same.
        capacitance = pin.attributes.get("capacitance", "0")
        pin_load[pin.args[0]] = float(capacitance[0] if isinstance(capacitance, list) else capacitance)
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            # An inverted clock tree path is kept apart and left out of the comparison.
            if kind.endswith("_clock_tree_path") and timing.attributes.get("timing_sense") == "negative_unate":
                kind += "_inverted"
            clock = timing.attributes.get("related_pin", "").strip('"')
            arcs[(pin.args[0], kind, clock)] = timing
    return arcs, load_scale


def read_figures(path):
    periods = {}
    figures = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            kind, port, clock, edge, value, load = line.split()
            if kind == "period":
                periods[clock] = float(value)
            else:
                figures.append((kind, port, clock, edge, float(value), None if load == "-" else float(load)))
    return periods, figures


def compare(corner, view, figures_path):
    periods, figures = read_figures(figures_path)
    arcs, load_scale = view_arcs(view)
    kinds = {"setup": "setup_{}", "hold": "hold_{}", "output": "{}_edge"}
    edges = {"rise": "rising", "fall": "falling"}
    misses = 0
    shown = 20
    worst = {}
    used = set()
    for kind, port, clock, edge, expected, load in figures:
        if kind.startswith("insertion_"):
            key = (port, f"{kind[len('insertion_'):]}_clock_tree_path", "")
        else:
            key = (port, kinds[kind].format(edges[edge]), clock)
        timing = arcs.get(key)
        if timing is None:
            misses += 1
            if misses <= shown:
                print(f"liberty-check: FAIL {corner} {port} has no {key[1]} arc to {clock or 'itself'} in the view")
            continue
        used.add(key)
        if kind.startswith("insertion_"):
            table = timing.find(f"cell_{edge}")
            if not table:
                raise ValueError(f"{port} has no {edge} table in its {key[1]} arc")
            found = table_value(table[0], 0.0)
        elif kind == "output":
            tables = [timing.find(name)[0] for name in ("cell_rise", "cell_fall") if timing.find(name)]
            found = max(table_value(table, load / load_scale + pin_load.get(port, 0.0)) for table in tables)
        else:
            tables = [timing.find(name)[0] for name in ("rise_constraint", "fall_constraint") if timing.find(name)]
            found = max(table_value(table, 0.0) for table in tables)
        difference = found - expected
        limit = TOLERANCE * periods[clock]
        if abs(difference) > worst.get(kind, (-1.0,))[0]:
            worst[kind] = (abs(difference), f"{port} {edge}" if kind.startswith("insertion_") else port, found, expected)
        if abs(difference) > limit:
            misses += 1
            if misses <= shown:
                print(f"liberty-check: FAIL {corner} {kind} {port} to {clock}: view {found:.4f} ns, "
                      f"STA {expected:.4f} ns, {difference:+.4f} ns against {limit:.4f} ns")
    compared = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge",
                "min_clock_tree_path", "max_clock_tree_path"}
    for key in sorted(set(arcs) - used):
        if key[1] in compared:
            misses += 1
            if misses <= shown:
                print(f"liberty-check: FAIL {corner} {key[0]} has a {key[1]} arc to {key[2]} that STA does not see")
    for kind, (difference, port, found, expected) in sorted(worst.items()):
        print(f"liberty-check: {corner} {kind} largest difference {difference:.4f} ns at {port} "
              f"(view {found:.4f}, STA {expected:.4f})")
    if misses > shown:
        print(f"liberty-check: FAIL {corner}, {misses} misses in all")
    others = sorted({key[1] for key in arcs} - compared)
    print(f"liberty-check: {corner} {len(figures)} arcs compared in {os.path.basename(view)}; "
          f"not compared: {', '.join(others) or 'none'}")
    return misses


def shift(view, out, port, percent, period):
    """Copy a view with the setup arc of one port moved by a share of the period."""
    with open(view) as handle:
        lines = handle.readlines()
    delta = percent / 100.0 * period
    start = next(number for number, line in enumerate(lines) if f'pin("{port}")' in line)
    arc = next(number for number in range(start, len(lines)) if "timing_type : setup_rising" in lines[number])
    changed = 0
    for number in range(arc, len(lines)):
        match = re.match(r'(\s*values\(")([-0-9.]+)("\);\s*)$', lines[number])
        if match:
            lines[number] = f"{match.group(1)}{float(match.group(2)) + delta:.5f}{match.group(3)}"
            changed += 1
            if changed == 2:
                break
    with open(out, "w") as handle:
        handle.writelines(lines)
    print(f"liberty-check: {out} has the setup of {port} moved by {delta:.4f} ns")


def tree(view, out, port, percent, period):
    """Copy a view with the latest clock tree path of one clock port moved by a share of the period."""
    with open(view) as handle:
        lines = handle.readlines()
    delta = percent / 100.0 * period
    start = next(number for number, line in enumerate(lines) if f'pin("{port}")' in line)
    arc = next(number for number in range(start, len(lines)) if "timing_type : max_clock_tree_path" in lines[number])
    changed = 0
    for number in range(arc, len(lines)):
        match = re.match(r'(\s*values\(")([-0-9.]+)("\);\s*)$', lines[number])
        if match:
            lines[number] = f"{match.group(1)}{float(match.group(2)) + delta:.5f}{match.group(3)}"
            changed += 1
            if changed == 2:
                break
    with open(out, "w") as handle:
        handle.writelines(lines)
    print(f"liberty-check: {out} has the latest clock tree path of {port} moved by {delta:.4f} ns")


def unload(view, out):
    """Copy a view with the capacitance of its most loaded output pin set to zero."""
    with open(view) as handle:
        lines = handle.readlines()
    best = None
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("(.*)"\)\s*\{', line)
        if not match or "direction : output;" not in lines[number + 1]:
            continue
        capacitance = re.match(r'(\s*capacitance : )([0-9.]+)(;\s*)$', lines[number + 2])
        if capacitance and (best is None or float(capacitance.group(2)) > best[2]):
            best = (number + 2, match.group(1), float(capacitance.group(2)), capacitance)
    if best is None:
        raise ValueError(f"{view}: no output pin with a capacitance")
    number, port, value, capacitance = best
    lines[number] = f"{capacitance.group(1)}0.0000{capacitance.group(3)}"
    with open(out, "w") as handle:
        handle.writelines(lines)
    print(f"liberty-check: {out} has the capacitance of {port} ({value} pF) set to zero")
    print(port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default="build/kestrel_dbf/final/final.odb")
    parser.add_argument("--views", default="build/kestrel_dbf/views")
    parser.add_argument("--spef-dir", help="folder of *CORNER.spef files; without it parasitics are estimated")
    parser.add_argument("--out", default="build/checks/kestrel_dbf/liberty")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--write-views", action="store_true",
                        help="write a view of each corner from its STA session into --views first")
    parser.add_argument("--shift", nargs=3, metavar=("VIEW", "OUT", "PORT"),
                        help="only write a copy of VIEW with the setup of PORT moved by 3%% of 8.33 ns")
    parser.add_argument("--unload", nargs=2, metavar=("VIEW", "OUT"),
                        help="only write a copy of VIEW with its most loaded output pin's capacitance set to 0")
    parser.add_argument("--tree", nargs=3, metavar=("VIEW", "OUT", "PORT"),
                        help="only write a copy of VIEW with the max clock tree path of PORT moved by 3%% of 8.33 ns")
    args = parser.parse_args()

    if args.unload:
        unload(*args.unload)
        return 0
    if args.tree:
        tree(*args.tree, 3.0, 8.33)
        return 0
    if args.shift:
        shift(*args.shift, 3.0, 8.33)
        return 0

    os.makedirs(args.out, exist_ok=True)
    if args.write_views:
        os.makedirs(args.views, exist_ok=True)
    if not os.path.exists(args.db):
        print(f"liberty-check: FAIL, no database {args.db}")
        return 1
    misses = 0
    for corner in args.corners:
        if args.write_views:
            view = os.path.join(args.views, f"kestrel_dbf_{CORNERS[corner]}.lib")
        else:
            found = glob.glob(os.path.join(args.views, f"*{CORNERS[corner]}*.lib"))
            if len(found) != 1:
                print(f"liberty-check: FAIL {corner}, {len(found)} views in {args.views}")
                misses += 1
                continue
            view = found[0]

        figures = os.path.join(args.out, f"sta_{corner}.txt")
        env = dict(os.environ, LIBERTY_DB=args.db, LIBERTY_CORNER=corner, LIBERTY_FIGURES=figures)
        if args.spef_dir:
            spefs = glob.glob(os.path.join(args.spef_dir, f"*{corner}.spef"))
            if len(spefs) != 1:
                print(f"liberty-check: FAIL {corner}, {len(spefs)} parasitics files in {args.spef_dir}")
                misses += 1
                continue
            env["LIBERTY_SPEF"] = spefs[0]
        if args.write_views:
            env["LIBERTY_WRITE"] = view
        if os.path.exists(figures):
            os.remove(figures)
        log = os.path.join(args.out, f"sta_{corner}.log")
        with open(log, "w") as handle:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/liberty_check.tcl"],
                                 env=env, stdout=handle, stderr=subprocess.STDOUT)
        if run.returncode != 0 or not os.path.exists(figures):
            print(f"liberty-check: FAIL {corner}, the STA session stopped (see {log})")
            misses += 1
            continue
        try:
            misses += compare(corner, view, figures)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"liberty-check: FAIL {corner}, {view} could not be read: {error}")
            misses += 1

    print(f"liberty-check: {'FAIL' if misses else 'PASS'} on {args.views} against {args.db}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
