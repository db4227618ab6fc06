#!/usr/bin/env python3
# ==============================================================================
# eco1_route_markers.py    Router's checker markers that touch the change
# ==============================================================================

# Not run by make: part of the held-wire rounds (eco/eco1_route.sh).

# eco1_route_markers.py REROUTED.nets KEEPOUTS BLOCKING.nets NEW.keepouts REPORT ...
# A marker touches the change if it names a rerouted net or a new cell.
# - A held net in a marker with a new cell cannot move out of its way, so
#   it is written to BLOCKING.nets, to be released and routed again.
# - A marker between a rerouted net and anything else (a held net, an old
#   cell) gives a keep-out: its box, 5 nm wider on each side, on its layer,
#   written to NEW.keepouts, so that the next scratch route keeps the
#   rerouted wire out of it. Where KEEPOUTS (the rounds' keep-outs so far)
#   already has one within 3 um of the marker, the rerouted wire has met
#   held wires there before (a keep-out moves it onto the next corner, as
#   rounds of run 25 showed), and the held nets in the marker are released
#   instead, so that the router judges both nets by every rule.
# - A marker that names one rerouted net alone (a notch of its own wires)
#   is of a kind that release 1.0's routing carries by the hundred and
#   sign-off does not judge; it is listed and left.
# End-of-line keep-out markers are left out too: release 1.0's own routing
# carries 675 of them, which sign-off's routing check does not judge.
# Exit 0 if nothing is left to do, 3 if nets or keep-outs are listed, 1 if
# a report cannot be read.

import re
import sys

rerouted_file, old_keepout_file, blocking_file, keepout_file = sys.argv[1:5]
reports = sys.argv[5:]
if not reports:
    sys.exit("markers: no check report given")
with open(rerouted_file) as channel:
    rerouted = {line.strip().replace("\\", "") for line in channel if line.strip()}
old_keepouts = []
with open(old_keepout_file) as channel:
    for line in channel:
        if line.strip() and not line.startswith("#"):
            layer, *corners = line.split()
            old_keepouts.append((layer, *map(int, corners)))
new_cell = re.compile(r"^(eco1_.*|u_cfg\.pwc_off.*|u_cfg\.config_data\[47\].*)$")
box_line = re.compile(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
bloat = 5
near = 3000

markers = set()
for report in reports:
    kind = None
    with open(report) as channel:
        lines = channel.read().split("\n")
    for index, line in enumerate(lines):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.strip().startswith("srcs:") and kind != "Lef58EolKeepOut":
            box = lines[index + 1].strip() if index + 1 < len(lines) else ""
            if not box_line.match(box):
                sys.exit(f"markers: {report}: unreadable box after '{line.strip()}': '{box}'")
            markers.add((kind, line.strip(), box))

ours = own = 0
blocking = set()
keepouts = set()
for kind, sources, box in sorted(markers):
    held, ours_nets, new_cells, old_cells = [], [], [], []
    for source in sources.split()[1:]:
        sort, _, name = source.partition(":")
        name = name.replace("\\", "")
        if sort == "net":
            (ours_nets if name in rerouted else held).append(name)
        elif sort == "inst":
            (new_cells if new_cell.match(name) else old_cells).append(name)
    held = [name for name in held if name not in ("VDD", "VSS")]
    if not ours_nets and not new_cells:
        continue
    ours += 1
    if new_cells and held:
        blocking.update(held)
        print(f"markers: release {' '.join(held)}: {kind} {sources} {box}")
    elif held or old_cells or len(set(ours_nets)) > 1 or new_cells:
        x1, y1, x2, y2, layer = box_line.match(box).groups()
        dbu = [round(float(value) * 1000) for value in (x1, y1, x2, y2)]
        keepout = (layer, dbu[0] - bloat, dbu[1] - bloat, dbu[2] + bloat, dbu[3] + bloat)
        covered = any(old[1] - near <= keepout[3] and keepout[1] <= old[3] + near
                      and old[2] - near <= keepout[4] and keepout[2] <= old[4] + near for old in old_keepouts)
        if covered and held:
            blocking.update(held)
            print(f"markers: release {' '.join(held)} (a keep-out within 3 um): {kind} {sources} {box}")
        elif covered:
            sys.exit(f"markers: keep-outs did not clear a marker with no held net: {kind} {sources} {box}")
        else:
            keepouts.add(keepout)
            print(f"markers: keep-out: {kind} {sources} {box}")
    else:
        own += 1
        print(f"markers: left (one rerouted net alone): {kind} {sources} {box}")

with open(blocking_file, "w") as channel:
    channel.write("".join(name + "\n" for name in sorted(blocking)))
with open(keepout_file, "w") as channel:
    channel.write("".join(" ".join(map(str, entry)) + "\n" for entry in sorted(keepouts)))
print(f"check: {len(markers)} markers, {ours} touch the change: {len(blocking)} held nets to release, "
      f"{len(keepouts)} keep-outs, {own} of one rerouted net alone")
sys.exit(3 if blocking or keepouts else 0)
