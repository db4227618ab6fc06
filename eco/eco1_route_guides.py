# ==============================================================================
# eco1_route_guides.py    Changed nets' guides for the full reroute
# ==============================================================================

# openroad -python eco/eco1_route_guides.py PATCHED.odb GUIDES OUTPUT.odb
# GUIDES holds the guides that the scratch design's global route gave the
# changed nets (eco/eco1_route_held.py with ECO1_GUIDES set), a line a guide:
# net, layer, via layer or -, the box in database units, congested 0 or 1.
# Each changed net's guides in PATCHED.odb are replaced by these; every
# other net keeps release 1.0's guides. The result is written as OUTPUT.odb.

import sys

import odb

patched_db, guides_file, output_db = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, patched_db)
block = db.getChip().getBlock()
tech = db.getTech()

guides = {}
with open(guides_file) as channel:
    for line in channel:
        name, layer, via, x1, y1, x2, y2, congested = line.split()
        guides.setdefault(name, []).append((layer, via, int(x1), int(y1), int(x2), int(y2), congested == "1"))
if not guides:
    sys.exit(f"guides: {guides_file} holds no guide")

replaced = created = 0
for name, entries in guides.items():
    net = block.findNet(name)
    if net is None:
        sys.exit(f"guides: {name} is not in {patched_db}")
    old = list(net.getGuides())
    for guide in old:
        odb.dbGuide.destroy(guide)
    replaced += bool(old)
    for layer, via, x1, y1, x2, y2, congested in entries:
        tech_layer = tech.findLayer(layer)
        via_layer = tech.findLayer(via) if via != "-" else None
        if tech_layer is None or (via != "-" and via_layer is None):
            sys.exit(f"guides: layer {layer} or {via} of {name} is not in the technology")
        odb.dbGuide.create(net, tech_layer, via_layer, odb.Rect(x1, y1, x2, y2), congested)
        created += 1
print(f"guides: {created} guides for {len(guides)} changed nets, {replaced} of which had release 1.0's guides")
odb.write_db(db, output_db)
