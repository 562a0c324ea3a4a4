# Antenna values for the signal pins of the LEF abstract, from the final database
#
# write_abstract_lef gives the pins no antenna values, and a chip's antenna check then counts no gate
# behind an input pin and no diffusion behind an output pin of this block. This script reads the final
# database and writes, for each signal pin, the values of the net that the pin joins inside the block:
#   ANTENNAPARTIALMETALAREA  metal of that net on each layer, the pin shape included
#   ANTENNAPARTIALCUTAREA    cuts of that net on each cut layer
#   ANTENNADIFFAREA          diffusion on that net: the driver of an output pin and any antenna diode
#   ANTENNAGATEAREA          gate area on that net: the cell inputs that the pin drives inside the block
# Each area is the sum of the cell pins' values in the cell and SRAM LEFs, which the database holds. Wire
# and via shapes are summed without removing their overlaps, so the metal and cut areas are upper bounds.
# The gate and diffusion areas carry the pin's own layer, as the cell LEF gives each cell pin's layer.
#
# The written LEF is read back with the technology LEF, and each pin's gate and diffusion area must come
# back as written.
#
# Run with: LEF_DB=final.odb LEF_TECH=tech.lef LEF_IN=abstract.lef LEF_OUT=out.lef \
#     openroad -python -no_init lef_antenna.py
# LEF_IN and LEF_OUT may be the same file.
import os
import re

import odb
from openroad import Tech


def fail(message):
    print(f"lef-antenna: FAIL, {message}", flush=True)
    os._exit(1)


for name in ("LEF_DB", "LEF_TECH", "LEF_IN", "LEF_OUT"):
    if name not in os.environ:
        fail(f"{name} is not set")
database, tech_lef, lef_in, lef_out = (os.environ[name] for name in ("LEF_DB", "LEF_TECH", "LEF_IN", "LEF_OUT"))
for path in (database, tech_lef, lef_in):
    if not os.path.isfile(path):
        fail(f"no file {path}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def box_area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / (dbu * dbu)


def pin_layer(bterm):
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(layers) != 1:
        fail(f"pin {bterm.getName()} has shapes on {sorted(layers)}")
    return layers.pop()


def net_values(bterm):
    """Metal and cut area by layer, diffusion and gate area of the net that a pin joins"""
    net = bterm.getNet()
    if net is None:
        fail(f"pin {bterm.getName()} has no net")
    metal = {}
    cut = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            metal[layer] = metal.get(layer, 0.0) + box_area(box)
    wire = net.getWire()
    if wire is None:
        # An input that no cell reads has no wire beyond its pin.
        if net.getITerms():
            fail(f"the net {net.getName()} of pin {bterm.getName()} has no wire")
        return metal, cut, 0.0, 0.0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    table = cut if layer.getType() == "CUT" else metal
                    table[layer.getName()] = table.get(layer.getName(), 0.0) + box_area(box)
            else:
                layer = item.getTechLayer().getName()
                metal[layer] = metal.get(layer, 0.0) + box_area(item)
    diffusion = 0.0
    gate = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diffusion += max((area for area, _ in mterm.getDiffArea()), default=0.0)
        if mterm.hasDefaultAntennaModel():
            gate += max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)
    return metal, cut, diffusion, gate


pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins[bterm.getName()] = (bterm.getIoType(), pin_layer(bterm)) + net_values(bterm)

with open(lef_in) as file:
    lines = file.read().split("\n")
if any("ANTENNA" in line for line in lines):
    fail(f"{lef_in} already has antenna values")

out = []
current = None
done = set()
summary = {"INPUT": [0, 0.0, ""], "OUTPUT": [0, 0.0, ""]}
unread = []
for line in lines:
    out.append(line)
    match = re.match(r"^  PIN (\S+)$", line)
    if match:
        current = match.group(1)
        continue
    if current is not None and line.strip() == "USE SIGNAL ;":
        if current not in pins:
            fail(f"the LEF pin {current} is not a signal pin of the database")
        direction, layer, metal, cut, diffusion, gate = pins[current]
        if direction not in ("INPUT", "OUTPUT"):
            fail(f"pin {current} is {direction}")
        for name in sorted(metal):
            out.append(f"    ANTENNAPARTIALMETALAREA {metal[name]:.4f} LAYER {name} ;")
        for name in sorted(cut):
            out.append(f"    ANTENNAPARTIALCUTAREA {cut[name]:.4f} LAYER {name} ;")
        if diffusion > 0:
            out.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
        if gate > 0:
            out.append("    ANTENNAMODEL OXIDE1 ;")
            out.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        # An input needs a gate behind it, unless no cell reads it, and an output needs a driver; anything
        # else is a fault of the database.
        if direction == "INPUT" and gate <= 0:
            if block.findBTerm(current).getNet().getITerms():
                fail(f"input pin {current} drives no gate")
            unread.append(current)
        if direction == "OUTPUT" and diffusion <= 0:
            fail(f"output pin {current} has no driver")
        figure = gate if direction == "INPUT" else diffusion
        summary[direction][0] += figure > 0
        if figure > summary[direction][1]:
            summary[direction][1:] = [figure, current]
        done.add(current)
        current = None
missing = sorted(set(pins) - done)
if missing:
    fail(f"{len(missing)} signal pins of the database are not in {lef_in}, first {missing[0]}")

with open(lef_out, "w") as file:
    file.write("\n".join(out))

# read back
tech = Tech()
tech.readLef(tech_lef)
tech.readLef(lef_out)
masters = [lib.findMaster(block.getName()) for lib in tech.getDB().getLibs()]
masters = [master for master in masters if master is not None]
if len(masters) != 1:
    fail(f"{lef_out} read back gives {len(masters)} macros named {block.getName()}")
checked = 0
for mterm in masters[0].getMTerms():
    if mterm.getName() not in pins:
        continue
    gate = mterm.getDefaultAntennaModel().getGateArea() if mterm.hasDefaultAntennaModel() else []
    diffusion = mterm.getDiffArea()
    gate = sum(area for area, _ in gate)
    diffusion = sum(area for area, _ in diffusion)
    _, _, _, _, want_diffusion, want_gate = pins[mterm.getName()]
    if abs(gate - want_gate) > 1e-4 or abs(diffusion - want_diffusion) > 1e-4:
        fail(f"pin {mterm.getName()} reads back gate {gate} and diffusion {diffusion}, "
             f"written {want_gate:.4f} and {want_diffusion:.4f}")
    checked += 1
if checked != len(pins):
    fail(f"{lef_out} read back gives {checked} of {len(pins)} signal pins")
count, largest, name = summary["INPUT"]
print(f"lef-antenna: {count} input pins with their gate area, largest {largest:.4f} um2 at {name}")
print(f"lef-antenna: {len(unread)} input pins that no cell reads, with no gate area: {' '.join(unread)}")
count, largest, name = summary["OUTPUT"]
print(f"lef-antenna: {count} output pins with their diffusion area, largest {largest:.4f} um2 at {name}")
print(f"lef-antenna: wrote {lef_out}, and read back {checked} signal pins with the values written")
