# ==============================================================================
# eco1_route_splice.py    Rerouted wiring spliced into the patched database
# ==============================================================================

# Not run by make: part of the held-wire rounds (eco/eco1_route.sh).

# openroad -python eco/eco1_route_splice.py PATCHED.odb WIRES.json OUTPUT.odb
# WIRES.json holds each rerouted net's wire entries, written by
# eco/eco1_route_held.py from its scratch design. Each net's wire in
# PATCHED.odb is made anew from them (a released net's old wire is taken
# away first), and the result is written as OUTPUT.odb. Every other wire
# stays as it is. No extraction runs here.

import json
import sys

import odb

patched_db, wires_file, output_db = sys.argv[1], sys.argv[2], sys.argv[3]
with open(wires_file) as channel:
    entries = json.load(channel)
if not entries:
    sys.exit(f"splice: {wires_file} holds no net")

target_db = odb.dbDatabase.create()
odb.read_db(target_db, patched_db)
target = target_db.getChip().getBlock()
tech = target_db.getTech()
target_nets = {net.getName().replace("\\", ""): net for net in target.getNets()}

for name, entry in entries.items():
    net = target_nets.get(name.replace("\\", ""))
    if net is None:
        sys.exit(f"splice: {name} is not in {patched_db}")
    if net.getWire() is not None:
        if not entry["released"]:
            sys.exit(f"splice: {name} already has wires in {patched_db}")
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for kind, *args in entry["items"]:
        if kind == "PATH":
            encoder.newPath(tech.findLayer(args[0]), args[1])
        elif kind == "JUNCTION":
            encoder.newPath(args[0], args[1])
        elif kind == "POINT":
            encoder.addPoint(*args)
        elif kind == "TECH_VIA":
            encoder.addTechVia(tech.findVia(args[0]))
        elif kind == "VIA":
            via = target.findVia(args[0])
            if via is None:
                sys.exit(f"splice: via {args[0]} of {name} is not in {patched_db}")
            encoder.addVia(via)
        elif kind == "RECT":
            encoder.addRect(*args)
        elif kind == "ITERM":
            inst = target.findInst(args[0])
            if inst is None:
                sys.exit(f"splice: {args[0]} of {name} is not in {patched_db}")
            encoder.addITerm(inst.findITerm(args[1]))
        elif kind == "BTERM":
            encoder.addBTerm(target.findBTerm(args[0]))
        else:
            sys.exit(f"splice: unknown entry {kind} of {name}")
    encoder.end()
    print(f"splice: {name}: {wire.length()} entries copied, {entry['patches']} patches, "
          f"{wire.getLength() / 1000:.2f} um")

odb.write_db(target_db, output_db)
print(f"splice: {len(entries)} nets, wrote {output_db}")
