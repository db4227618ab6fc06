#!/bin/sh
# ============================================================================
# scan_shift_bad.sh    Broken chains that scan_shift.sh must fail
# ============================================================================

# Faults planted in a copy of the netlist:
#   chains 2 and 9   scan_in[2] and scan_in[9] trade their loads
#   chain 5          the load of scan_in[5] is tied low
#   chain 7          the SE of its 100th flop is tied low, which only the
#                    shift can see
#   chain 12         the SI of its 300th flop is tied high
# Exit 0 only when scan_shift.sh fails on exactly these five chains.

set -u

fail() {
  echo "scan_shift_bad: FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)

[ $# -eq 1 ] || fail "usage: scan_shift_bad.sh NETLIST"
netlist=$1
[ -f "$netlist" ] || fail "netlist $netlist missing"
command -v python3 > /dev/null 2>&1 || fail "python3 not found"

work=$(mktemp -d "${TMPDIR:-/tmp}/kmmu_scan_bad.XXXXXX") || fail "no temporary directory"
trap 'rm -rf "$work"' EXIT

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

sed -e 's/(scan_in\[2\])/(scan_in[SWAP])/g' \
    -e 's/(scan_in\[9\])/(scan_in[2])/g' \
    -e 's/(scan_in\[SWAP\])/(scan_in[9])/g' \
    -e "s/(scan_in\[5\])/(1'b0)/g" \
    "$netlist" > "$work/swapped.v" || fail "cannot copy $netlist"

python3 - "$work/swapped.v" "$work/bad.v" << 'EOF' || fail "cannot break chains 7 and 12"
import re
import sys

text = open(sys.argv[1]).read()
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")

# Next net of the chain: the SI of a scan flop, or the output of a buffer
si_of = {}
qn_of = {}
buffer_of = {}
span_of = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.groups()
    pins = dict(pin_pattern.findall(body))
    if master.startswith("SDFH"):
        si_of.setdefault(pins["SI"], []).append(name)
        qn_of[name] = pins["QN"]
        span_of[name] = match.span(3)
    elif re.match(r"(BUF|HB\d)", master):
        buffer_of.setdefault(pins["A"], []).append(pins["Y"])

# A QN net can feed functional buffers as well as the chain's next SI (a hold
# buffer on the path, run 17's netlist), so the buffers are searched breadth
# first for the nearest SI.
def next_flop(net):
    frontier = [net]
    seen = set()
    while frontier:
        net = frontier.pop(0)
        if net in si_of:
            return si_of[net][0]
        if net in seen:
            continue
        seen.add(net)
        frontier.extend(buffer_of.get(net, []))
    raise KeyError("no scan flop after net %s" % net)

def flop_at(chain, position):
    net = "scan_in[%d]" % chain
    for step in range(position):
        flop = next_flop(net)
        net = qn_of[flop]
    return flop

def tie(flop, pin, value):
    global text
    start, end = span_of[flop]
    body = re.sub(r"\.%s\(\s*(\\\S+|[^()\s]*)\s*\)" % pin, ".%s(%s)" % (pin, value), text[start:end])
    text = text[:start] + body + text[end:]
    print("scan_shift_bad: %s of %s tied to %s" % (pin, flop, value))

# The later edit in the file comes first, so the other span stays valid
edits = [(flop_at(7, 100), "SE", "1'b0"), (flop_at(12, 300), "SI", "1'b1")]
for flop, pin, value in sorted(edits, key=lambda edit: -span_of[edit[0]][0]):
    tie(flop, pin, value)
open(sys.argv[2], "w").write(text)
EOF

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

"$root/scripts/scan_shift.sh" "$work/bad.v" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
[ $status -ne 0 ] || fail "scan_shift.sh passed the broken netlist"

failed=$(awk '$1 ~ /^[0-9]+$/ && $6 ~ /^FAIL/ { printf "%s ", $1 }' "$work/check.log")
[ "$failed" = "2 5 7 9 12 " ] || fail "chains failed: ${failed:-none}, expected 2 5 7 9 12"
echo "scan_shift_bad: scan_shift.sh failed chains 2, 5, 7, 9 and 12, as it must"
