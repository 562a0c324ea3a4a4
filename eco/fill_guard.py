# Wire shapes of the nets that the fill keeps clear of, from the database and the net list that
# eco/fill_guard.tcl writes; one "layer x1 y1 x2 y2 guard" line (database units) a shape
import os

import odb

LOWER = ("Metal1", "Metal2", "Metal3")

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["GUARD_DB"])
block = database.getChip().getBlock()

with open(os.environ["GUARD_NETS"]) as stream:
    guards = [line.split() for line in stream if line.strip()]
names = [name for name, _ in guards]

lines = []
missing = []
for name, tier in guards:
    net = block.findNet(name)
    if net is None:
        missing.append(name)
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            # a via's landings lie inside the guard of the wires that it joins
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            # the upper guard is the wide guard on Metal4 and above (eco/fill_guard_ports.py)
            if tier == "upper":
                if layer in LOWER:
                    continue
                level = "wide"
            else:
                level = tier
            lines.append(f"{layer} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()} {level}")

if missing:
    print(f"fill-guard: FAIL, {len(missing)} nets of the list are not in the database, first {missing[0]}")
    raise SystemExit(1)
with open(os.environ["GUARD_SHAPES"], "w") as stream:
    stream.write("".join(line + "\n" for line in lines))
print(f"fill-guard: {len(lines)} wire shapes of {len(names)} nets")
