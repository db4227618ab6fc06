#!/usr/bin/env python3
# ==============================================================================
# eco1_wire_diff.py    Nets whose wires differ between two censuses
# ==============================================================================

# eco1_wire_diff.py BEFORE.tsv AFTER.tsv [NET ... | @NETS_FILE]
# Both files come from eco/eco1_wires.py. Nets named on the command line,
# or one a line in NETS_FILE, may change; the check fails if any other net's wires changed, appeared or
# went, or if a named net ends without wires.

import sys


# Names are compared without their escapes (walks\[3\] and walks[3])
def plain(name):
    return name.replace("\\", "")


def load(path):
    rows = {}
    with open(path) as channel:
        for line in channel:
            name, digest, segments, vias, patches = line.rstrip("\n").split("\t")
            rows[plain(name)] = (digest, int(segments), int(vias), int(patches))
    return rows


before, after = load(sys.argv[1]), load(sys.argv[2])
allowed = set()
for argument in sys.argv[3:]:
    if argument.startswith("@"):
        with open(argument[1:]) as channel:
            allowed.update(plain(line.strip()) for line in channel if line.strip())
    else:
        allowed.add(plain(argument))

changed = sorted(name for name in before.keys() & after.keys() if before[name][0] != after[name][0])
added = sorted(after.keys() - before.keys())
removed = sorted(before.keys() - after.keys())
unwired = sorted(name for name in allowed if name in after and after[name][0] == "-")
unexpected = [name for name in changed + added + removed if name not in allowed]

patches_before = sum(row[3] for row in before.values())
patches_after = sum(row[3] for row in after.values())
print(f"wire diff: {len(changed)} nets changed, {len(added)} added, {len(removed)} removed, "
      f"patches {patches_before} -> {patches_after}")
for name in (changed + added + removed)[:20]:
    old = before.get(name, ("none", 0, 0, 0))
    new = after.get(name, ("none", 0, 0, 0))
    print(f"  {name}: segments {old[1]} -> {new[1]}, vias {old[2]} -> {new[2]}, patches {old[3]} -> {new[3]}")
if unexpected or unwired:
    print(f"FAIL  wire diff: {len(unexpected)} nets outside the change differ"
          f"{', ' + str(len(unwired)) + ' changed nets without wires' if unwired else ''}")
    sys.exit(1)
print(f"PASS  wire diff: only the {len(allowed)} changed nets differ")
