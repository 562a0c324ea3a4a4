"""Release 1.3's timing with its fill joined to VSS, against the same database without fill.

Reads the flow's timing summaries of both (none/ and bound/), the clock tree check on the fill, and
the slow parasitics of both, and fails on any miss with the fill. It also takes the largest
capacitance that the fill adds per net to a guarded net of 20 fF or more, which is what a metal-only
fix's new wire sees under the same guard, and works out the spare cells' reach with it (doc/floorplan.rst,
sections Spare cells and Fill).
"""
import math
import re
import sys
from pathlib import Path

# The reach's delay model at slow, t(d) = INTERCEPT + scale x (LINEAR d + SQUARE d^2), in ns and um
INTERCEPT = 0.140
LINEAR = 1.651e-3
SQUARE = 2.93e-7
LONG_NET_PF = 0.020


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

if not guard_nets.exists():
    fail(f"no guard net list {guard_nets}")
guarded = {line.split()[0] for line in guard_nets.read_text().splitlines() if line.strip()}
long_guarded = [name for name in guarded if plain.get(name, 0) >= LONG_NET_PF and name in filled]
if not long_guarded:
    fail("no guarded net of 20 fF or more in the parasitics")
scale = max(filled[name] / plain[name] for name in long_guarded)
worst = max(long_guarded, key=lambda name: filled[name] / plain[name])
print(f"fill-timing: {len(long_guarded)} guarded nets of 20 fF or more, largest added capacitance "
      f"{100 * (scale - 1):.2f}% ({worst})")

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
