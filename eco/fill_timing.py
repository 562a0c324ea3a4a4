"""Release 1.3's timing with its fill joined to VSS, against the same database without fill.

Reads the flow's timing summaries of both (none/ and bound/), the clock tree check on the fill, and
the slow parasitics of both, and fails on any miss with the fill. It gives the capacitance that the
fill adds per um by layer, takes the largest that it adds to a guarded net on Metal3, which is what a
metal-only fix's new wire sees under the same guard, and works out the spare cells' reach with it
(doc/floorplan.rst, sections Spare cells and Fill).
"""
import math
import os
import re
import subprocess
import sys
from pathlib import Path

# The reach's delay model at slow, t(d) = INTERCEPT + scale x (LINEAR d + SQUARE d^2), in ns and um
INTERCEPT = 0.140
LINEAR = 1.651e-3
SQUARE = 2.93e-7
METAL3_FF_PER_UM = 0.190
FIX_KEEP_OFF = 10.0


def fail(message):
    print(f"fill-timing: FAIL, {message}")
    sys.exit(1)


def summary(path):
    if not path.exists():
        fail(f"no timing summary {path}")
    figures = {}
    corner = None
    for line in path.read_text().splitlines():
        if re.match(r"^(slow|fast|typical):$", line):
            corner = line[:-1]
            continue
        match = re.match(r"^(worst slack max|worst slack min|tns max|tns min|setup failing endpoints|"
                         r"hold failing endpoints|max slew violators|max capacitance violators|"
                         r"max fanout violators) (\S+)$", line)
        if corner and match:
            figures[(corner, match.group(1))] = float(match.group(2))
    for corner in ("slow", "fast", "typical"):
        if (corner, "worst slack max") not in figures or (corner, "worst slack min") not in figures:
            fail(f"{path} has no slack for {corner}")
    return figures


def net_caps(path):
    if not path.exists():
        fail(f"no parasitics {path}")
    names = {}
    caps = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                _, name, cap = line.split()[:3]
                caps[names.get(name, name)] = float(cap)
            elif line.startswith("*") and line[1:2].isdigit() and not caps:
                key, value = line.split(None, 1)
                names[key] = value.strip()
    if not caps:
        fail(f"no nets in {path}")
    return caps


folder = Path(sys.argv[1])
guard_nets = Path(sys.argv[2])
reach_log = Path(sys.argv[3])

none = summary(folder / "none" / "extract.rpt")
bound = summary(folder / "bound" / "extract.rpt")

print("fill-timing: corner  check            no fill   with fill bound")
misses = []
for corner in ("slow", "typical", "fast"):
    for side, key in (("setup", "worst slack max"), ("hold", "worst slack min")):
        before = none[(corner, key)]
        after = bound[(corner, key)]
        print(f"fill-timing: {corner:8s}{side:8s} slack {before:9.3f} ns {after:9.3f} ns ({after - before:+.3f})")
        if after < 0:
            misses.append(f"{corner} {side} slack {after:.3f} ns")
    for key in ("setup failing endpoints", "hold failing endpoints", "max slew violators",
                "max capacitance violators", "max fanout violators"):
        if bound.get((corner, key), 0) > 0:
            misses.append(f"{corner} {key} {bound[(corner, key)]:.0f}")

clock_log = folder / "clock_tree.log"
clock_lines = [line for line in clock_log.read_text().splitlines() if line.startswith("clock-tree:")] \
    if clock_log.exists() else []
if not clock_lines:
    fail(f"no clock tree result in {clock_log}")
for line in clock_lines:
    if "insertion" in line or "SRAM clock pins" in line or "PASS" in line or "FAIL" in line:
        print(f"fill-timing: {line}")
if not any(line.startswith("clock-tree: PASS on") for line in clock_lines):
    misses.append("the clock tree check with fill")

# added capacitance per net at slow
plain = net_caps(folder / "none" / "slow.spef")
filled = net_caps(folder / "bound" / "slow.spef")
ratios = sorted(filled[name] / plain[name] for name in plain if name in filled and plain[name] > 0)
total_before = sum(plain.values())
total_after = sum(filled[name] for name in plain if name in filled)
print(f"fill-timing: net capacitance at slow {total_before:.1f} pF without fill, {total_after:.1f} pF with "
      f"({100 * (total_after / total_before - 1):+.1f}%), per net median {ratios[len(ratios) // 2]:.3f}, "
      f"99th percentile {ratios[int(len(ratios) * 0.99)]:.3f}, largest {ratios[-1]:.3f}")

# added capacitance per um by layer, on nets that run 80% or more of at least 50 um on one layer
layers_file = folder / "net_layers.txt"
run = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "eco/net_layers.py"],
                     env=dict(os.environ, NET_DB=str(folder / "bound.odb"), NET_LAYERS=str(layers_file)),
                     capture_output=True, text=True)
if run.returncode != 0 or not layers_file.exists():
    fail(f"no wire lengths by layer: {run.stdout[-300:]} {run.stderr[-300:]}")
by_layer = {}
for line in layers_file.read_text().splitlines():
    name, *fields = line.split()
    lengths = {field.split(":")[0]: float(field.split(":")[1]) for field in fields}
    total = sum(lengths.values())
    if total < 50 or name not in plain or name not in filled:
        continue
    layer, length = max(lengths.items(), key=lambda item: item[1])
    if length >= 0.8 * total:
        by_layer.setdefault(layer, []).append((1000 * (filled[name] - plain[name]) / total,
                                               filled[name] / plain[name] - 1))
print("fill-timing: layer      nets  added fF/um median  90th pct  added share median  90th pct")
for layer in sorted(by_layer):
    added = sorted(value for value, _ in by_layer[layer])
    share = sorted(value for _, value in by_layer[layer])
    print(f"fill-timing: {layer:10s}{len(added):5d}  {added[len(added) // 2]:18.4f}  {added[int(len(added) * 0.9)]:8.4f}  "
          f"{100 * share[len(share) // 2]:17.1f}%  {100 * share[int(len(share) * 0.9)]:7.1f}%")

# A metal-only fix takes the fill out within FIX_KEEP_OFF of its new wires on every layer. The capacitance
# that the remaining fill adds to such a wire is measured on the guarded nets that run on Metal3 (the
# reach assumes Metal3): the fill within that distance of them is taken out of the bound, and the slow
# corner is extracted again.
if not guard_nets.exists():
    fail(f"no guard net list {guard_nets}")
# The upper guard leaves a net's Metal3 wires unguarded (eco/fill_guard_ports.py), so its nets are no
# measure of a guarded Metal3 wire.
guarded = {line.split()[0] for line in guard_nets.read_text().splitlines() if line.strip() and line.split()[1] != "upper"}
guard_shapes = guard_nets.with_name("guard_shapes.txt")
if not guard_shapes.exists():
    fail(f"no guard shapes {guard_shapes}")
reach_folder = folder / "fix"
reach_folder.mkdir(exist_ok=True)
keep_off = round(FIX_KEEP_OFF * 1000)
cell = 20000
grid = {}
for line in guard_shapes.read_text().splitlines():
    _, x1, y1, x2, y2 = line.split()[:5]
    box = (int(x1) - keep_off, int(y1) - keep_off, int(x2) + keep_off, int(y2) + keep_off)
    for gx in range(box[0] // cell, box[2] // cell + 1):
        for gy in range(box[1] // cell, box[3] // cell + 1):
            grid.setdefault((gx, gy), []).append(box)
kept = []
removed = 0
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
    shapes = guard_nets.with_name(f"{layer}.txt")
    if not shapes.exists():
        fail(f"no fill shapes {shapes}")
    for line in shapes.read_text().splitlines():
        _, x1, y1, x2, y2 = line.split()
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        near = any(x1 < box[2] and box[0] < x2 and y1 < box[3] and box[1] < y2
                   for gx in range(x1 // cell, x2 // cell + 1) for gy in range(y1 // cell, y2 // cell + 1)
                   for box in grid.get((gx, gy), ()))
        if near:
            removed += 1
        else:
            kept.append(line)
(reach_folder / "fill.txt").write_text("".join(line + "\n" for line in kept))
print(f"fill-timing: {removed} fill shapes within {FIX_KEEP_OFF:.1f} um of a guarded net taken out for the fix's wire")
steps = [
    (["openroad", "-no_init", "-no_splash", "-exit", "eco/fill_bound.tcl"],
     dict(FLOW_CONFIG=os.environ.get("FLOW_CONFIG", "flow/config.tcl"), FILL_DB=str(guard_nets.parent.parent / "final" / "final.odb"),
          FILL_SHAPES=str(reach_folder / "fill.txt"), FILL_BOUND_DB=str(reach_folder / "fix.odb"))),
    (["openroad", "-no_init", "-no_splash", "-exit", "flow/extract.tcl"],
     dict(FLOW_CONFIG=os.environ.get("FLOW_CONFIG", "flow/config.tcl"), EXTRACT_CORNER="slow", EXTRACT_DB=str(reach_folder / "fix.odb"), EXTRACT_OUT=str(reach_folder))),
]
for command, settings in steps:
    run = subprocess.run(command, env=dict(os.environ, **settings), capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"{' '.join(command)} failed: {run.stdout[-300:]}")
fixed = net_caps(reach_folder / "slow.spef")
guarded_metal3 = []
for line in layers_file.read_text().splitlines():
    name, *fields = line.split()
    lengths = {field.split(":")[0]: float(field.split(":")[1]) for field in fields}
    total = sum(lengths.values())
    if name in guarded and name in plain and name in fixed and total >= 50 and lengths.get("Metal3", 0) >= 0.8 * total:
        guarded_metal3.append((1000 * (fixed[name] - plain[name]) / total, name))
if not guarded_metal3:
    fail("no guarded net that runs 80% of 50 um or more on Metal3")
added, worst = max(guarded_metal3)
scale = 1 + added / METAL3_FF_PER_UM
print(f"fill-timing: {len(guarded_metal3)} guarded nets on Metal3 with no fill within {FIX_KEEP_OFF:.1f} um, "
      f"largest added capacitance {added:.4f} fF/um ({worst}), wire capacitance x{scale:.4f}")

# reach: the tightest setup slack at slow with fill, against the delay of a fix's new wire
margin = bound[("slow", "worst slack max")]
a = SQUARE * scale
b = LINEAR * scale
c = INTERCEPT - margin
reach = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a) if b * b - 4 * a * c >= 0 and c < 0 else 0.0
match = None
if reach_log.exists():
    match = re.search(r"the farthest \S+ at ([0-9.]+) um", reach_log.read_text())
if not match:
    fail(f"no farthest register in {reach_log}")
farthest = float(match.group(1))
print(f"fill-timing: spare reach with fill {reach:.1f} um (setup margin {margin:.3f} ns, wire capacitance x{scale:.4f}), "
      f"farthest register {farthest:.1f} um")
if reach < farthest:
    misses.append(f"spare reach {reach:.1f} um is short of the farthest register at {farthest:.1f} um")

if misses:
    fail("; ".join(misses))
print("fill-timing: PASS")
