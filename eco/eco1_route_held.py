# ==============================================================================
# eco1_route_held.py    Changed nets routed among held wires, then spliced
# ==============================================================================

# openroad -python eco/eco1_route_held.py PATCHED.odb OUTPUT.odb THREADS [RELEASED.nets]
# PATCHED.odb, its .def and its .nets come from eco/eco1_held_prepare.tcl.
# OUTPUT.nets lists every net rerouted: the changed ones and the held ones
# released because the router reported them in a violation.
# A scratch design is read from the DEF (the router crashed on such a design
# read from the .odb). Every other net is made special, its wires and patches
# becoming special wires, so the router holds them as they are. The changed
# nets' new wiring is then copied into PATCHED.odb, which keeps everything
# else untouched, and written as OUTPUT.odb. No extraction runs here.

import os
import sys
import time

import odb
from openroad import Design, Tech

patched_db, output_db, threads = sys.argv[1], sys.argv[2], int(sys.argv[3])
released_file = sys.argv[4] if len(sys.argv) > 4 else None
iterations = 12
supplies = {"VDD", "VSS"}
stem = os.path.splitext(patched_db)[0]
work = os.path.splitext(output_db)[0]
os.makedirs(work, exist_ok=True)
with open(stem + ".nets") as channel:
    changed = [line.strip() for line in channel if line.strip()]
released = []
if released_file and os.path.exists(released_file):
    with open(released_file) as channel:
        released = [line.strip() for line in channel
                    if line.strip() and not line.startswith("#") and line.strip() not in changed]
routed = changed + released


# Escaped names (walks\[3\]) read back from the DEF without their escapes
def plain(name):
    return name.replace("\\", "")


routed_plain = {plain(name) for name in routed}

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{master}.lef") for master in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x34")]


def rect_offsets(wire):
    entries = [i for i in range(wire.length()) if wire.getOpcode(i) & 0x1F == 14]
    return [tuple(wire.getData(entry + k) for k in range(4)) for entry in entries]


# ------------------------------------------------------------------------------
# Scratch design from the DEF
# ------------------------------------------------------------------------------

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(stem + ".def")
block = design.getBlock()
nets = {plain(net.getName()): net for net in block.getNets()}
missing = [name for name in routed if plain(name) not in nets]
if missing:
    sys.exit(f"route: {len(missing)} nets to route are not in the design, first {missing[0]}")

# ------------------------------------------------------------------------------
# Every other net held as special wires
# ------------------------------------------------------------------------------

start = time.time()
held = boxes = patches = 0
for net in block.getNets():
    if plain(net.getName()) in routed_plain or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    odb.dbSBox.create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                boxes += 1
        # Patches are RECT entries, which the path iterator skips: each is an
        # offset from the point before it, on the path's layer at that point.
        offsets = rect_offsets(wire)
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        count = 0
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode == decoder.POINT:
                point = decoder.getPoint()
            elif opcode == decoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif opcode == decoder.RECT:
                x1, y1, x2, y2 = offsets[count]
                odb.dbSBox.create(swire, decoder.getLayer(), point[0] + x1, point[1] + y1,
                                  point[0] + x2, point[1] + y2, "NONE")
                count += 1
            opcode = decoder.next()
        patches += count
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"held: {held} nets made special, {boxes} wire and via shapes and {patches} patches "
      f"as special wires ({time.time() - start:.0f} s); routed: {' '.join(routed)}")

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# The held wires already stand as obstructions, so the global router sees
# full layers in places; its guides only steer the detailed router. A held
# net that the router reports in a violation cannot move, so the round ends
# by listing it, and eco/eco1_route.sh starts the next round with that net
# released and routed again with the changed nets.
def report_nets(report):
    names = set()
    with open(report) as channel:
        for line in channel:
            if line.strip().startswith("srcs:"):
                names.update(item[4:] for item in line.split() if item.startswith("net:"))
    return names


# A released net is routed again from nothing. Kept as an ordinary routed
# net instead, its old wires carried markers that the router kept working
# on (210 after twelve iterations, most of them end-of-line rules).
for name in released:
    wire = nets[plain(name)].getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)

report = f"{work}/route_drc.rpt"
if os.path.exists(report):
    os.remove(report)
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
design.evalTclString(f"global_route -allow_congestion -verbose -congestion_report_file {work}/grt_congestion.rpt")
design.evalTclString(f"detailed_route -output_drc {report} -droute_end_iter {iterations} -verbose 1")
design.writeDb(os.path.join(work, "scratch_routed.odb"))
violations = int(design.evalTclString("detailed_route_num_drvs"))
print(f"route: {len(routed)} nets routed ({len(released)} of them released), {violations} violations")
if violations:
    if not os.path.exists(report):
        sys.exit(f"route: {violations} violations and no report {report}")
    blocking = sorted(name for name in report_nets(report)
                      if plain(name) not in routed_plain and plain(name) in nets and name not in supplies)
    with open(f"{work}/blocking.nets", "w") as channel:
        channel.write("".join(name + "\n" for name in blocking))
    print(f"route: {len(blocking)} held nets in violations: {' '.join(blocking)}")
    sys.exit(3 if blocking else 1)

with open(os.path.splitext(output_db)[0] + ".nets", "w") as channel:
    channel.write("".join(name + "\n" for name in routed))
print(f"route: {len(routed)} nets rerouted, {len(changed)} changed and {len(released)} released")

# ------------------------------------------------------------------------------
# Splice into the patched database
# ------------------------------------------------------------------------------

target_db = odb.dbDatabase.create()
odb.read_db(target_db, patched_db)
target = target_db.getChip().getBlock()
target_nets = {plain(net.getName()): net for net in target.getNets()}
target_tech = target_db.getTech()

for name in routed:
    source_net = nets[plain(name)]
    target_net = target_nets[plain(name)]
    source_wire = source_net.getWire()
    if source_wire is None:
        sys.exit(f"splice: the router left {name} without wires")
    if target_net.getWire() is not None:
        if name not in released:
            sys.exit(f"splice: {name} already has wires in {patched_db}")
        odb.dbWire.destroy(target_net.getWire())
    offsets = rect_offsets(source_wire)
    wire = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    count = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == decoder.PATH:
            encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == decoder.JUNCTION:
            encoder.newPath(decoder.getJunctionValue(), decoder.getWireType())
        elif opcode == decoder.POINT:
            encoder.addPoint(*decoder.getPoint())
        elif opcode == decoder.POINT_EXT:
            encoder.addPoint(*decoder.getPoint_ext())
        elif opcode == decoder.TECH_VIA:
            encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == decoder.VIA:
            source_via = decoder.getVia()
            via = target.findVia(source_via.getName())
            if via is None:
                sys.exit(f"splice: via {source_via.getName()} of {name} is not in {patched_db}")
            encoder.addVia(via)
        elif opcode == decoder.RECT:
            encoder.addRect(*offsets[count])
            count += 1
        elif opcode == decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == decoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif opcode in (decoder.SHORT, decoder.VWIRE, decoder.RULE):
            sys.exit(f"splice: {name} has a wire entry ({opcode}) that this splice does not copy")
        opcode = decoder.next()
    encoder.end()
    print(f"splice: {name}: {wire.length()} entries copied, {count} patches, {wire.getLength() / 1000:.2f} um")

odb.write_db(target_db, output_db)
print(f"splice: wrote {output_db}")
