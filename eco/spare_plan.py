#!/usr/bin/env python3
"""Spare cluster plan for release 1.2, called by eco/release_1_2.tcl.

Reads the start database's regions, registers, logic cells and fill cells (written by the stage) and
writes one anchor for each spare cluster. Anchors lie on fill runs that take the widest spare, with room for a whole
cluster, and they are chosen in two passes:

1. Reach: a greedy cover picks, one at a time, the anchor that brings the most registers not yet
   covered within the cover radius (the reach less the spread of a cluster around its anchor), until
   every register is covered.
2. Share: each region needs at least the customary share of its logic cells as spare gates, in whole
   clusters. A region with fewer clusters gets more, each at the anchor nearest to the logic cell of the
   region that lies farthest from its clusters.

Anchors keep a minimum distance from each other, so that no two clusters take fill from the same window.
"""
import argparse
import bisect
import collections
import math
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placement", help="regions, registers, logic and fill, written by the stage")
    parser.add_argument("plan", help="the anchors, one cluster a line")
    parser.add_argument("--reach", type=float, required=True, help="um, register to the farthest spare of its cluster")
    parser.add_argument("--spread", type=float, required=True, help="um, farthest spare from its anchor")
    parser.add_argument("--share", type=float, required=True, help="spare gates per logic cell")
    parser.add_argument("--gates", type=int, required=True, help="spare gates in one cluster, ties aside")
    parser.add_argument("--area", type=float, required=True, help="um2 of one cluster's gates and ties, register aside")
    parser.add_argument("--min-run", type=float, required=True, help="um, widest spare gate or tie")
    parser.add_argument("--register-width", type=float, required=True, help="um, the spare register")
    parser.add_argument("--site", type=float, required=True, help="um, site width")
    parser.add_argument("--window-x", type=float, required=True, help="um, half width of a cluster's window")
    parser.add_argument("--window-y", type=float, required=True, help="um, half height of a cluster's window")
    parser.add_argument("--min-cells", type=int, default=100, help="regions with fewer logic cells get no share")
    args = parser.parse_args()

    regions = {}
    registers = []
    logic = []
    fills = collections.defaultdict(list)
    row_height = None
    with open(args.placement) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "region":
                regions[fields[1]] = tuple(float(value) for value in fields[2:6])
            elif kind == "reg":
                registers.append((float(fields[1]), float(fields[2]), fields[3]))
            elif kind == "logic":
                logic.append((float(fields[1]), float(fields[2]), fields[3]))
            elif kind == "fill":
                x_low, x_high, y_low, y_high = (float(value) for value in fields[1:5])
                fills[y_low].append((x_low, x_high))
                row_height = y_high - y_low
            else:
                sys.exit(f"spare-plan: line {number} of {args.placement} not understood: {line.strip()}")
    if not regions or not registers or not logic or not fills:
        sys.exit("spare-plan: the placement file lacks regions, registers, logic or fill")

    # fill runs: abutting fill cells of a row form one run of free sites
    runs = collections.defaultdict(list)
    for y, spans in fills.items():
        spans.sort()
        start, end = spans[0]
        for low, high in spans[1:]:
            if abs(low - end) < 1e-3:
                end = high
            else:
                runs[y].append((start, end))
                start, end = low, high
        runs[y].append((start, end))
    rows = sorted(runs)
    row_starts = {y: [run[0] for run in runs[y]] for y in rows}

    def free_area(x, y):
        """Fill area within the window around (x, y)"""
        area = 0.0
        x_low, x_high = x - args.window_x, x + args.window_x
        for row in rows[bisect.bisect_left(rows, y - args.window_y - row_height):
                        bisect.bisect_right(rows, y + args.window_y)]:
            if row + row_height <= y - args.window_y or row >= y + args.window_y:
                continue
            index = max(0, bisect.bisect_right(row_starts[row], x_low) - 1)
            for low, high in runs[row][index:]:
                if low >= x_high:
                    break
                area += max(0.0, min(high, x_high) - max(low, x_low)) * row_height
        return area

    def region_of(x, y):
        for name, (x_low, y_low, x_high, y_high) in regions.items():
            if x_low <= x < x_high and y_low <= y < y_high:
                return name
        return None

    # anchors: points of each run that takes the widest gate, every 8 um, with room for the cluster's gates
    # and ties around them
    candidates = []
    for y in rows:
        for low, high in runs[y]:
            if high - low < args.min_run:
                continue
            half = args.min_run / 2
            for x in np.unique(np.append(np.arange(low + half, high - half, 8.0), (low + high) / 2)):
                region = region_of(x, y)
                if region is None:
                    continue
                area = free_area(x, y)
                if area >= 1.2 * args.area:
                    candidates.append((float(x), y, region, area))
    if not candidates:
        sys.exit("spare-plan: no fill run has room for a cluster")
    points = np.array([(x, y) for x, y, _, _ in candidates])
    areas = np.array([area for _, _, _, area in candidates])
    register_points = np.array([(x, y) for x, y, _ in registers])

    # register slots: the spare register needs a run of its own width, which the dense channels lack
    # within a cluster's window, so it takes the nearest free slot of such a run
    slots = []
    for y in rows:
        for low, high in runs[y]:
            x = low
            while x + args.register_width <= high + 1e-6:
                slots.append((x, y))
                x += math.ceil(args.register_width / args.site - 1e-6) * args.site
    slots = np.array(slots)
    slot_centres = slots + np.array([args.register_width / 2, row_height / 2])
    slot_free = np.ones(len(slots), dtype=bool)
    register_half = args.register_width / 2 + row_height / 2

    def nearest_slot(index):
        distance = np.abs(slot_centres[:, 0] - points[index, 0]) + np.abs(slot_centres[:, 1] - points[index, 1])
        distance[~slot_free] = np.inf
        return int(distance.argmin())

    radius = args.reach - args.spread
    print(f"spare-plan: {len(candidates)} anchor sites, {len(slots)} register slots, {len(registers)} registers, "
          f"cover radius {radius:.1f} um for gates and {args.reach - register_half:.1f} um for the register")

    slot_of = np.zeros(len(candidates), dtype=int)
    covers = np.zeros((len(candidates), len(registers)), dtype=bool)

    def evaluate(index):
        slot = nearest_slot(index)
        slot_of[index] = slot
        x, y = points[index]
        sx, sy = slot_centres[slot]
        covers[index] = ((np.abs(register_points[:, 0] - x) + np.abs(register_points[:, 1] - y) <= radius)
                         & (np.abs(register_points[:, 0] - sx) + np.abs(register_points[:, 1] - sy) + register_half <= args.reach))

    for index in range(len(candidates)):
        evaluate(index)

    chosen = []
    available = np.ones(len(candidates), dtype=bool)

    def take(index):
        chosen.append(index)
        slot_free[slot_of[index]] = False
        x, y = points[index]
        near = (np.abs(points[:, 0] - x) < 2 * args.window_x + 1) & (np.abs(points[:, 1] - y) < 2 * args.window_y + 1)
        available[near] = False
        for other in np.flatnonzero(available & (slot_of == slot_of[index])):
            evaluate(other)

    # 1. reach
    # The register with the fewest free anchors in reach goes first, and takes the anchor among them that
    # covers the most registers still uncovered, so that no register is left between taken windows.
    uncovered = np.ones(len(registers), dtype=bool)
    while uncovered.any():
        options = covers[available][:, uncovered].sum(axis=0)
        hardest = int(np.flatnonzero(uncovered)[options.argmin()])
        if options.min() == 0:
            x, y, region = registers[hardest]
            sys.exit(f"spare-plan: {int((options == 0).sum())} registers out of reach of any free anchor, "
                     f"first at {x:.1f} {y:.1f} in {region}")
        gain = covers[:, uncovered].sum(axis=1) + areas / 1e6
        gain[~(available & covers[:, hardest])] = -1
        best = int(gain.argmax())
        take(best)
        uncovered &= ~covers[best]
    by_reach = len(chosen)

    # 2. share
    logic_count = collections.Counter(region for _, _, region in logic)
    share = {}
    for region, count in logic_count.items():
        share[region] = math.ceil(args.share * count / args.gates) if count >= args.min_cells else 0
    logic_points = collections.defaultdict(list)
    for x, y, region in logic:
        logic_points[region].append((x, y))
    for region in sorted(share):
        cells = np.array(logic_points[region])
        while sum(1 for index in chosen if candidates[index][2] == region) < share[region]:
            anchors = points[chosen]
            distance = (np.abs(cells[:, None, 0] - anchors[None, :, 0]) + np.abs(cells[:, None, 1] - anchors[None, :, 1])).min(axis=1)
            far = cells[int(distance.argmax())]
            mask = available & np.array([candidate[2] == region for candidate in candidates])
            if not mask.any():
                sys.exit(f"spare-plan: region {region} has no free anchor left for its share")
            to_far = np.abs(points[:, 0] - far[0]) + np.abs(points[:, 1] - far[1])
            to_far[~mask] = np.inf
            take(int(to_far.argmin()))

    count = collections.Counter(candidates[index][2] for index in chosen)
    with open(args.plan, "w") as plan:
        plan.write("# spare clusters, written by eco/spare_plan.py: region, number, anchor x y, register x y (um)\n")
        number = collections.Counter()
        for index in sorted(chosen, key=lambda index: (candidates[index][2], -candidates[index][1], candidates[index][0])):
            x, y, region, _ = candidates[index]
            number[region] += 1
            register_x, register_y = slots[slot_of[index]]
            plan.write(f"cluster {region} {number[region]} {x:.3f} {y:.3f} {register_x:.3f} {register_y:.3f}\n")
    for region in sorted(regions):
        print(f"spare-plan: region {region:22s} {logic_count.get(region, 0):6d} logic cells, share {share.get(region, 0):2d}, "
              f"{count.get(region, 0):2d} clusters")
    print(f"spare-plan: {len(chosen)} clusters, {by_reach} for the reach and {len(chosen) - by_reach} more for the share")


if __name__ == "__main__":
    main()
