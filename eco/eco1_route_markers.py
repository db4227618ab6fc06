#!/usr/bin/env python3
# ==============================================================================
# eco1_route_markers.py    Held nets in router markers that touch the change
# ==============================================================================

# eco1_route_markers.py REROUTED.nets BLOCKING.nets REPORT ...
# A marker touches the change if it names a rerouted net or a new cell. The
# held nets that such markers name are written to BLOCKING.nets. Exit 0 if
# no marker touches the change, 3 if held nets are listed, 1 if a marker of
# the change names no held net.

import re
import sys

rerouted_file, blocking_file, reports = sys.argv[1], sys.argv[2], sys.argv[3:]
with open(rerouted_file) as channel:
    rerouted = {line.strip() for line in channel if line.strip()}
new_cell = re.compile(r"^(eco1_.*|u_cfg\.pwc_off.*|u_cfg\.config_data\\\[47\\\].*)$")

# End-of-line keep-out markers are left out: release 1.0's own routing
# carries 675 of them, which sign-off's routing check does not judge.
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
            markers.add((kind, line.strip(), box))

ours = 0
unreleasable = 0
blocking = set()
for kind, sources, box in markers:
    nets = []
    touches = False
    for source in sources.split()[1:]:
        sort, _, name = source.partition(":")
        if sort == "net":
            if name in rerouted:
                touches = True
            else:
                nets.append(name)
        elif sort == "inst" and new_cell.match(name):
            touches = True
    if not touches:
        continue
    ours += 1
    held = [name for name in nets if name not in ("VDD", "VSS")]
    if not held:
        unreleasable += 1
        print(f"markers: {kind} {sources} {box} names no held net")
    blocking.update(held)

with open(blocking_file, "w") as channel:
    channel.write("".join(name + "\n" for name in sorted(blocking)))
print(f"check: {len(markers)} markers, {ours} touch the change, {len(blocking)} held nets in them, "
      f"{unreleasable} with no held net")
sys.exit(1 if unreleasable else 3 if ours else 0)
