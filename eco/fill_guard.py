# Wire shapes of the nets that the fill keeps clear of, from the database and the net list that
# eco/release_1_3.tcl writes; one "layer x1 y1 x2 y2" line (database units) a shape
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["GUARD_DB"])
block = database.getChip().getBlock()

with open(os.environ["GUARD_NETS"]) as stream:
    names = [line.split()[0] for line in stream if line.strip()]

lines = []
missing = []
for name in names:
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
            lines.append(f"{shape.getTechLayer().getName()} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}")

if missing:
    print(f"fill-guard: FAIL, {len(missing)} nets of the list are not in the database, first {missing[0]}")
    raise SystemExit(1)
with open(os.environ["GUARD_SHAPES"], "w") as stream:
    stream.write("".join(line + "\n" for line in lines))
print(f"fill-guard: {len(lines)} wire shapes of {len(names)} nets")
