# Wire length of every routed signal net on each metal layer, from a database: one line a net,
# "name layer:length ..." in um, for the fill's capacitance by layer (eco/fill_timing.py)
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["NET_DB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

lines = []
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() != "SIGNAL" or wire is None:
        continue
    lengths = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            lengths[layer] = lengths.get(layer, 0.0) + max(shape.getDX(), shape.getDY()) / units
    lines.append(net.getName() + " " + " ".join(f"{layer}:{length:.2f}" for layer, length in sorted(lengths.items())))

with open(os.environ["NET_LAYERS"], "w") as stream:
    stream.write("".join(line + "\n" for line in lines))
print(f"net-layers: {len(lines)} routed signal nets")
