# Nets between a port and its first cell past the port's buffers whose route is the port guard's length
# or longer join the list of nets that the fill keeps clear of, unless already on it, under the upper
# guard: the wide guard on their wires on Metal4 and above. Fill on such a net moves the port's timing
# in the Liberty views, which leave the fill out, whatever the path's slack, and Metal2 has no room for
# the guard on their lower wires (doc/floorplan.rst, section Fill). Settings: GUARD_DB, GUARD_NETS (the
# list that eco/fill_guard.tcl writes, extended in place), GUARD_PORT_LENGTH (a file that holds the
# length in um, written by eco/fill_guard.tcl from the settings).
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["GUARD_DB"])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
with open(os.environ["GUARD_PORT_LENGTH"]) as stream:
    length = float(stream.read())
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")

with open(os.environ["GUARD_NETS"]) as stream:
    tiers = dict(line.split() for line in stream if line.strip())


def routed_length(net):
    wire = net.getWire()
    return 0.0 if wire is None else wire.getLength() / units


added = []
ports = 0
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() != "SIGNAL":
        continue
    ports += 1
    inward = bterm.getIoType() == "INPUT"
    frontier = [net]
    seen = set()
    while frontier:
        following = []
        for net in frontier:
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            if routed_length(net) >= length and net.getName() not in tiers:
                tiers[net.getName()] = "upper"
                added.append(net.getName())
            for iterm in net.getITerms():
                instance = iterm.getInst()
                if not instance.getMaster().getName().startswith(BUFFERS):
                    continue
                if not (iterm.isInputSignal() if inward else iterm.isOutputSignal()):
                    continue
                for other in instance.getITerms():
                    other_net = other.getNet()
                    if other_net is not None and other_net.getName() != net.getName() and other_net.getSigType() == "SIGNAL":
                        following.append(other_net)
        frontier = following

if ports == 0:
    print("fill-guard: FAIL, the database has no signal port")
    raise SystemExit(1)
with open(os.environ["GUARD_NETS"], "w") as stream:
    stream.write("".join(f"{name} {tiers[name]}\n" for name in sorted(tiers)))
print(f"fill-guard: {len(added)} more nets between one of {ports} ports and its register routed {length:.0f} um "
      f"or longer, guarded on Metal4 and above")
