# ==============================================================================
# eco1_route_held.py    Changed nets routed among held wires, then spliced
# ==============================================================================

# make runs this with ECO1_GUIDES set, for the changed nets' guides alone
# (the eco1_guides stage, ahead of eco/eco1_route_full.tcl); the held-wire
# rounds of eco/eco1_route.sh, which make no longer runs, ran it in full.
#
# openroad -python eco/eco1_route_held.py PATCHED.odb OUTPUT.odb THREADS [RELEASED.nets [KEEPOUTS]]
# PATCHED.odb, its .def and its .nets come from eco/eco1_held_prepare.tcl.
# OUTPUT.nets lists every net rerouted: the changed ones and the held ones
# released, because the router reported them in a violation, because the
# router's checker named them in the real design, or because their wires
# come within a spacing of a new cell's own shapes.
# KEEPOUTS lists boxes (layer and corners in database units) where the
# checker found a rerouted wire too near a held one in the real design.
# They are obstructions of the scratch design only, so the next round
# routes the changed nets round them; they are not copied back.
# A scratch design is read from the DEF (the router crashed on such a design
# read from the .odb). Every other net is made special, its wires and patches
# becoming special wires, so the router holds them as they are. The changed
# nets' new wiring is then copied into PATCHED.odb, which keeps everything
# else untouched, and written as OUTPUT.odb by eco/eco1_route_splice.py.
# No extraction runs here.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

patched_db, output_db, threads = sys.argv[1], sys.argv[2], int(sys.argv[3])
released_file = sys.argv[4] if len(sys.argv) > 4 else None
keepout_file = sys.argv[5] if len(sys.argv) > 5 else None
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
# Fill cells carry only the rails, which the supply nets' special wires
# already hold, so the scratch design leaves them out: a third of the
# memory, and the router never sees them
fill = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER")]
for inst in fill:
    odb.dbInst.destroy(inst)
print(f"held: {len(fill)} fill cells left out of the scratch design")
nets = {plain(net.getName()): net for net in block.getNets()}
missing = [name for name in routed if plain(name) not in nets]
if missing:
    sys.exit(f"route: {len(missing)} nets to route are not in the design, first {missing[0]}")

# ------------------------------------------------------------------------------
# New cells' own shapes, and the checker's keep-outs
# ------------------------------------------------------------------------------

# The scratch router never judges a held wire against a cell (both are
# fixed), and run 24's held wires over removed fill shorted the new scan
# flop's M2. A held net with a wire or via shape within a spacing (20 nm,
# the M2 and M3 corner spacing) of a new cell's pin or obstruction on the
# same layer is released and routed again.
new_cell = re.compile(r"^(eco1_.*|u_cfg\.pwc_off.*|u_cfg\.config_data\[47\].*)$")
margin = 20
cell_shapes = {}
for inst in block.getInsts():
    if not new_cell.match(plain(inst.getName())):
        continue
    master = inst.getMaster()
    bbox = inst.getBBox()
    orient = inst.getOrient()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"route: {inst.getName()} has orientation {orient}")
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        # The rails run on through the row, fill or no fill
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            boxes += list(mpin.getGeometry())
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None:
            continue
        # The master's box in the placed cell: mirrored about x for MX,
        # about y for MY, both for R180
        x1, x2 = box.xMin(), box.xMax()
        y1, y2 = box.yMin(), box.yMax()
        if orient in ("MY", "R180"):
            x1, x2 = master.getWidth() - x2, master.getWidth() - x1
        if orient in ("MX", "R180"):
            y1, y2 = master.getHeight() - y2, master.getHeight() - y1
        cell_shapes.setdefault(layer.getName(), []).append(
            (bbox.xMin() + x1 - margin, bbox.yMin() + y1 - margin, bbox.xMin() + x2 + margin, bbox.yMin() + y2 + margin))
if not cell_shapes:
    sys.exit("route: no new cell found to keep held wires off")


def near_new_cell(layer, x1, y1, x2, y2):
    return any(x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2
               for bx1, by1, bx2, by2 in cell_shapes.get(layer, ()))


keepouts = []
if keepout_file and os.path.exists(keepout_file):
    with open(keepout_file) as channel:
        for line in channel:
            if line.strip() and not line.startswith("#"):
                layer, *corners = line.split()
                keepouts.append((layer, *map(int, corners)))
for layer, x1, y1, x2, y2 in keepouts:
    tech_layer = block.getTech().findLayer(layer)
    if tech_layer is None:
        sys.exit(f"route: keep-out layer {layer} is not in the technology")
    odb.dbObstruction.create(block, tech_layer, x1, y1, x2, y2)
print(f"keepouts: {len(keepouts)} boxes from the checker; new cells' shapes on "
      f"{' '.join(sorted(cell_shapes))}")

# ------------------------------------------------------------------------------
# Every other net held as special wires
# ------------------------------------------------------------------------------

start = time.time()
held = boxes = patches = 0
near_cells = []
for net in block.getNets():
    if plain(net.getName()) in routed_plain or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        shapes = []
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    shapes.append((via, *shape.getViaXY()))
                else:
                    shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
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
                shapes.append((decoder.getLayer(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                count += 1
            opcode = decoder.next()
        near = False
        for entry in shapes:
            if len(entry) == 3:
                via, x, y = entry
                near = any(near_new_cell(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                                         box.xMax() + x, box.yMax() + y)
                           for box in via.getBoxes() if box.getTechLayer() is not None)
            else:
                near = near_new_cell(entry[0].getName(), *entry[1:])
            if near:
                break
        if near:
            near_cells.append(net.getName())
            continue
        swire = odb.dbSWire.create(net, "ROUTED")
        for entry in shapes:
            if len(entry) == 3:
                odb.dbSBox.create(swire, entry[0], entry[1], entry[2], "NONE")
            else:
                odb.dbSBox.create(swire, *entry, "NONE")
        boxes += len(shapes) - count
        patches += count
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
released += near_cells
routed += near_cells
routed_plain.update(plain(name) for name in near_cells)
print(f"held: {held} nets made special, {boxes} wire and via shapes and {patches} patches "
      f"as special wires ({time.time() - start:.0f} s); {len(near_cells)} held nets released near new cells: "
      f"{' '.join(near_cells)}")
print(f"held: routed: {' '.join(routed)}")

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# The held wires already stand as obstructions, so the global router sees
# full layers in places; its guides only steer the detailed router. A held
# net that the router reports in a violation cannot move, so the round ends
# by listing it, and eco/eco1_route.sh starts the next round with that net
# released and routed again with the changed nets.
def report_markers(report):
    markers = []
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(report) as channel:
        lines = channel.read().split("\n")
    for index, line in enumerate(lines):
        if line.strip().startswith("srcs:"):
            match = box.search(lines[index + 1]) if index + 1 < len(lines) else None
            if not match:
                sys.exit(f"route: {report}: no box after '{line.strip()}'")
            markers.append((line.split()[1:], [round(float(value) * 1000) for value in match.groups()]))
    return markers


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
# With ECO1_GUIDES set, the changed nets' guides are written there and the
# session ends: eco/eco1_route_guides.py gives them to the full reroute.
if os.environ.get("ECO1_GUIDES"):
    lines = []
    for name in changed:
        for guide in nets[plain(name)].getGuides():
            box = guide.getBox()
            via = guide.getViaLayer()
            lines.append(f"{name} {guide.getLayer().getName()} {via.getName() if via else '-'} "
                         f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {int(guide.isCongested())}\n")
    with open(os.environ["ECO1_GUIDES"], "w") as channel:
        channel.write("".join(lines))
    print(f"guides: {len(lines)} guides of {len(changed)} changed nets written to {os.environ['ECO1_GUIDES']}")
    sys.exit(0)
design.evalTclString(f"detailed_route -output_drc {report} -droute_end_iter {iterations} -verbose 1")
design.writeDb(os.path.join(work, "scratch_routed.odb"))
violations = int(design.evalTclString("detailed_route_num_drvs"))
print(f"route: {len(routed)} nets routed ({len(released)} of them released), {violations} violations")
# A violation against a keep-out is the scratch design's own: the keep-outs
# are not copied back, and the check in the real design judges the wires
# there. Any other violation that names a held net releases it; one that
# names only rerouted nets fails the route.
if violations:
    if not os.path.exists(report):
        sys.exit(f"route: {violations} violations and no report {report}")
    blocking = set()
    keepout_only = 0
    crowded = set()
    for sources, box in report_markers(report):
        names = {item[4:] for item in sources if item.startswith("net:")}
        held_names = {name for name in names
                      if plain(name) not in routed_plain and plain(name) in nets and name not in supplies}
        if held_names:
            blocking.update(held_names)
        elif "obstruction:" in sources:
            keepout_only += 1
        else:
            # Rerouted nets alone: a keep-out within 1 um crowds them (run
            # 25 saw a short beside one that the router could not keep out
            # of), so it is dropped for the next round
            near = [entry for entry in keepouts
                    if entry[1] - 1000 <= box[2] and box[0] <= entry[3] + 1000
                    and entry[2] - 1000 <= box[3] and box[1] <= entry[4] + 1000]
            if not near:
                sys.exit(f"route: a violation of rerouted nets alone, with no keep-out near: {' '.join(sources)}")
            crowded.update(near)
            print(f"route: violation of rerouted nets alone beside {len(near)} keep-outs: {' '.join(sources)}")
    if crowded and not blocking:
        with open(f"{work}/drop.keepouts", "w") as channel:
            channel.write("".join(" ".join(map(str, entry)) + "\n" for entry in sorted(crowded)))
        print(f"route: {len(crowded)} keep-outs dropped for the next round")
        sys.exit(4)
    if blocking:
        blocking = sorted(blocking)
        with open(f"{work}/blocking.nets", "w") as channel:
            channel.write("".join(name + "\n" for name in blocking))
        print(f"route: {len(blocking)} held nets in violations: {' '.join(blocking)}")
        sys.exit(3)
    print(f"route: the {keepout_only} violations are against keep-outs alone; the real design is checked next")

with open(os.path.splitext(output_db)[0] + ".nets", "w") as channel:
    channel.write("".join(name + "\n" for name in routed))
print(f"route: {len(routed)} nets rerouted, {len(changed)} changed and {len(released)} released")

# ------------------------------------------------------------------------------
# Rerouted wiring for the splice
# ------------------------------------------------------------------------------

# The scratch session ends after writing each rerouted net's wire entries;
# eco/eco1_route_splice.py copies them into the patched database in a
# session of its own, so that the two designs are never in memory together.
import json

entries = {}
for name in routed:
    source_wire = nets[plain(name)].getWire()
    if source_wire is None:
        sys.exit(f"splice: the router left {name} without wires")
    offsets = rect_offsets(source_wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    count = 0
    items = []
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == decoder.PATH:
            items.append(["PATH", decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode == decoder.JUNCTION:
            items.append(["JUNCTION", decoder.getJunctionValue(), decoder.getWireType()])
        elif opcode == decoder.POINT:
            items.append(["POINT", *decoder.getPoint()])
        elif opcode == decoder.POINT_EXT:
            items.append(["POINT", *decoder.getPoint_ext()])
        elif opcode == decoder.TECH_VIA:
            items.append(["TECH_VIA", decoder.getTechVia().getName()])
        elif opcode == decoder.VIA:
            items.append(["VIA", decoder.getVia().getName()])
        elif opcode == decoder.RECT:
            items.append(["RECT", *offsets[count]])
            count += 1
        elif opcode == decoder.ITERM:
            iterm = decoder.getITerm()
            items.append(["ITERM", iterm.getInst().getName(), iterm.getMTerm().getName()])
        elif opcode == decoder.BTERM:
            items.append(["BTERM", decoder.getBTerm().getName()])
        elif opcode in (decoder.SHORT, decoder.VWIRE, decoder.RULE):
            sys.exit(f"splice: {name} has a wire entry ({opcode}) that this splice does not copy")
        opcode = decoder.next()
    entries[name] = {"released": name in released, "items": items, "patches": count}
with open(f"{work}/wires.json", "w") as channel:
    json.dump(entries, channel)
print(f"route: wire entries of {len(entries)} nets written to {work}/wires.json")
