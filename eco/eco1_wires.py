# ==============================================================================
# eco1_wires.py    Signal wire census of a database, one row a net
# ==============================================================================

# openroad -python eco/eco1_wires.py DATABASE OUTPUT.tsv
# Columns: net, hash of its sorted wire shapes, segments, vias, patches (the
# router's RECT entries). Shapes are sorted before hashing, so a net whose
# wire was only encoded again in another order keeps its hash.

import hashlib
import sys

import odb


def other_layer(via, layer):
    top = via.getTopLayer().getName()
    return via.getBottomLayer().getName() if layer == top else top


def wire_tokens(wire):
    # The decoder gives no patch offsets from Python, so they are read from
    # the raw entries: a RECT entry and the three operands after it.
    rect_entries = [i for i in range(wire.length()) if wire.getOpcode(i) & 0x1F == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    tokens = []
    layer = None
    point = None
    segments = vias = patches = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer().getName()
            point = None
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            values = decoder.getPoint_ext() if opcode == decoder.POINT_EXT else decoder.getPoint() + [None]
            current = (values[0], values[1])
            if point is not None and current != point:
                low, high = sorted([point, current])
                tokens.append(("seg", layer, low, high, values[2]))
                segments += 1
            point = current
        elif opcode == decoder.TECH_VIA:
            via = decoder.getTechVia()
            tokens.append(("via", via.getName(), point))
            layer = other_layer(via, layer)
            vias += 1
        elif opcode == decoder.VIA:
            via = decoder.getVia()
            tokens.append(("via", via.getName(), point))
            layer = other_layer(via, layer)
            vias += 1
        elif opcode == decoder.RECT:
            entry = rect_entries[patches]
            offsets = tuple(wire.getData(entry + k) for k in range(4))
            tokens.append(("rect", layer, point, offsets))
            patches += 1
        opcode = decoder.next()
    return sorted(map(repr, tokens)), segments, vias, patches


def census(block):
    rows = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            rows[net.getName()] = ("-", 0, 0, 0)
            continue
        tokens, segments, vias, patches = wire_tokens(wire)
        digest = hashlib.md5("\n".join(tokens).encode()).hexdigest()
        rows[net.getName()] = (digest, segments, vias, patches)
    return rows


def write(rows, path):
    with open(path, "w") as out:
        for name in sorted(rows):
            digest, segments, vias, patches = rows[name]
            out.write(f"{name}\t{digest}\t{segments}\t{vias}\t{patches}\n")


def summary(rows):
    wired = sum(1 for row in rows.values() if row[0] != "-")
    patches = sum(row[3] for row in rows.values())
    patched = sum(1 for row in rows.values() if row[3])
    return f"{len(rows)} nets, {wired} wired, {patches} patches on {patched} nets"


if __name__ == "__main__":
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    rows = census(database.getChip().getBlock())
    write(rows, sys.argv[2])
    print(f"wires: {sys.argv[1]}: {summary(rows)}")
