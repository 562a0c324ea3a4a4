# Markers of the stricter antenna deck on a macro's GDS, sorted by the net on the gate: a gate on a
# port's net is the chip's to protect, since its driver lies outside the macro, and is listed; a gate
# on an internal net fails. Run by openroad -python with ANTENNA_REPORT (the deck's lyrdb) and
# ANTENNA_DB (the database of the same layout).
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import odb

report = os.environ["ANTENNA_REPORT"]
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"antenna-strict: FAIL, no report {report}: {error}")
    sys.exit(1)
if root.find("categories") is None:
    print(f"antenna-strict: FAIL, {report} holds no categories")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ANTENNA_DB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

markers = {}
for item in root.iter("item"):
    category = item.find("category").text.strip("'")
    values = [value.text for value in item.iter("value")]
    polygon = re.match(r"polygon: \((.*)\)", values[0] or "")
    if not polygon:
        print(f"antenna-strict: FAIL, marker not understood: {values[0]}")
        sys.exit(1)
    points = [tuple(float(number) for number in point.split(",")) for point in polygon.group(1).split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    ratio = max((float(number) for text in values[1:] if text and "sum_" in text
                 for number in re.findall(r"float: (\S+)", text)), default=0.0)
    key = (round(x, 1), round(y, 1))
    markers.setdefault(key, {"categories": set(), "ratio": 0.0})
    markers[key]["categories"].add(category)
    markers[key]["ratio"] = max(markers[key]["ratio"], ratio)

# The gate lies in the cell whose outline holds the marker. A standard cell's gate is on one of its
# input nets, and counts as the chip's only when every one of them is a port's net. The GDS does not
# tell which pin of an SRAM a gate belongs to, so a gate inside an SRAM is internal, and the SRAM's
# input pins nearest to it in x are named to help find it.
def x_gap(iterm, px):
    box = iterm.getBBox()
    return abs((box.xMin() + box.xMax()) // 2 - px)


instances = [(inst, inst.getBBox()) for inst in block.getInsts()]
internal = 0
for (x, y), marker in sorted(markers.items()):
    px, py = round(x * units), round(y * units)
    where = f"at {x:.1f} {y:.1f} um, ratio {marker['ratio']:.1f} ({', '.join(sorted(marker['categories']))})"
    cells = [inst for inst, box in instances if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax()]
    pins = [iterm for inst in cells for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
    if any(inst.getMaster().isBlock() for inst in cells):
        internal += 1
        nearest = sorted(pins, key=lambda iterm: x_gap(iterm, px))[:3]
        names = ", ".join(f"{iterm.getMTerm().getName()} ({iterm.getNet().getName()})" for iterm in nearest)
        print(f"antenna-strict: FAIL, gate inside {' '.join(inst.getName() for inst in cells)} {where}, nearest pins {names}")
    elif pins and all(iterm.getNet().getBTerms() for iterm in pins):
        ports = " ".join(sorted({iterm.getNet().getName() for iterm in pins}))
        print(f"antenna-strict: port net {ports} {where}, the chip's to protect")
    else:
        internal += 1
        names = " ".join(sorted({iterm.getNet().getName() for iterm in pins})) or "no cell"
        print(f"antenna-strict: FAIL, internal gate on {names} {where}")
if internal:
    print(f"antenna-strict: FAIL, {internal} gates inside the macro over the ratio")
    sys.exit(1)
print(f"antenna-strict: PASS, {len(markers)} gates marked, every one on a port's net")
