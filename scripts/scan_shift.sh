#!/bin/sh
# ============================================================================
# scan_shift.sh    Scan shift simulation of a gate-level netlist
# ============================================================================

set -u

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)

[ $# -eq 1 ] || fail "usage: scan_shift.sh NETLIST"
netlist=$1

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

command -v iverilog > /dev/null 2>&1 || fail "iverilog not found"
command -v vvp > /dev/null 2>&1 || fail "vvp not found"
command -v python3 > /dev/null 2>&1 || fail "python3 not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$netlist" ] || fail "netlist $netlist missing"

# The kit's cell models, read where they are installed. dff.v repeats the
# DFFHQN modules of the SEQ file and is left out.
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
cell_models=""
for group in AO INVBUF OA SEQ SIMPLE; do
  model=$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
  [ -n "$model" ] || fail "no $group cell models under $cell_dir"
  cell_models="$cell_models $model"
done
[ -f "$cell_dir/empty.v" ] || fail "no tap and filler models under $cell_dir"
cell_models="$cell_models $cell_dir/empty.v"

for file in tb/kmmu_scan_shift_tb.v tb/kmmu_gate_flops.v tb/macros/fakeram_256x128.v \
            tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x34.v; do
  [ -f "$root/$file" ] || fail "$file missing"
done

work=$(mktemp -d "${TMPDIR:-/tmp}/kmmu_scan_shift.XXXXXX") || fail "no temporary directory"
trap 'rm -rf "$work"' EXIT

# ----------------------------------------------------------------------------
# Trace of the chains
# ----------------------------------------------------------------------------

# Each chain is followed from scan_in[n] through SI and QN, buffers,
# inverters and assigns, to the scan_out port that it reaches. Every scan
# flop must sit on exactly one chain, and each chain's flops on its own clock.
python3 - "$netlist" > "$work/trace.txt" << 'EOF'
import re
import sys

CHAINS = 17
text = open(sys.argv[1]).read()

instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)

# Loads of each net, as (kind, name, inverting)
loads = {}
flop_qn = {}
flop_clock = {}
clock_driver = {}

def add_load(net, load):
    loads.setdefault(net, []).append(load)

for master, name, body in instance_pattern.findall(text):
    if master == "module":
        continue
    pins = dict(pin_pattern.findall(body))
    if re.match(r"SDFH", master):
        add_load(pins.get("SI", ""), ("flop", name, 0))
        flop_qn[name] = pins.get("QN", "")
        flop_clock[name] = pins.get("CLK", "")
    elif re.match(r"(BUF|HB\d)", master):
        add_load(pins.get("A", ""), ("net", pins.get("Y", ""), 0))
        clock_driver[pins.get("Y", "")] = pins.get("A", "")
    elif re.match(r"(INV|CKINV)", master):
        add_load(pins.get("A", ""), ("net", pins.get("Y", ""), 1))
        clock_driver[pins.get("Y", "")] = pins.get("A", "")
    elif re.match(r"ICG", master):
        clock_driver[pins.get("GCLK", "")] = pins.get("CLK", "")

for target, source in assign_pattern.findall(text):
    add_load(source, ("net", target, 0))
    clock_driver[target] = source

def clock_port(net):
    for depth in range(64):
        if net in ("core_clk", "cfg_clk"):
            return net
        if net not in clock_driver:
            return "unknown"
        net = clock_driver[net]
    return "unknown"

# Flops and ports that a net reaches through buffers, inverters and assigns
def ends(net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        match = re.match(r"scan_out\[(\d+)\]$", current)
        if match:
            found.append(("port", int(match.group(1)), inverted))
        for kind, name, inverting in loads.get(current, []):
            if kind == "flop":
                found.append(("flop", name, inverted))
            else:
                pending.append((name, inverted ^ inverting))
    return found

on_chain = set()
for chain in range(CHAINS):
    net = "scan_in[%d]" % chain
    length = 0
    inverted = 0
    clocks = set()
    error = ""
    if not loads.get(net):
        error = "scan_in[%d] drives nothing" % chain
    while not error:
        reached = ends(net)
        if len(reached) != 1:
            error = "after %d flops the chain reaches %d ends" % (length, len(reached))
            break
        kind, name, parity = reached[0]
        inverted ^= parity
        if kind == "port":
            if name != chain:
                error = "after %d flops the chain ends at scan_out[%d]" % (length, name)
            break
        if name in on_chain:
            error = "flop %s is reached twice" % name
            break
        on_chain.add(name)
        length += 1
        inverted ^= 1
        clocks.add(clock_port(flop_clock[name]))
        net = flop_qn[name]
    expected = "cfg_clk" if chain == CHAINS - 1 else "core_clk"
    if not error and clocks != {expected}:
        error = "flops on clocks %s, not %s" % (" ".join(sorted(clocks)), expected)
    if error:
        print("TRACE %d ERROR %s" % (chain, error))
    else:
        print("TRACE %d %d %d %s" % (chain, length, inverted, expected))

print("FLOPS %d %d" % (len(flop_qn), len(on_chain)))
EOF
[ $? -eq 0 ] || fail "cannot trace $netlist"

# ----------------------------------------------------------------------------
# Netlist copy for the simulator
# ----------------------------------------------------------------------------

# Every Vt takes the kit's RVT model, and every flop its delayed wrapper
sed -E -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' \
       -e 's/\b(SDFHx[1-4]|DFFHQNx[1-3]|DFFASRHQNx1)_ASAP7_75t_R\b/delayed_\1/g' \
       "$netlist" > "$work/netlist.v" || fail "cannot copy $netlist"
unmapped=$(grep -oE "^ *(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R " "$work/netlist.v" | sort -u | tr -d ' ' | tr '\n' ' ')
[ -z "$unmapped" ] || fail "no delayed model for $unmapped"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

longest=$(awk '$1 == "TRACE" && $3 != "ERROR" && $3 > longest { longest = $3 } END { print longest + 0 }' "$work/trace.txt")
[ "$longest" -gt 0 ] || longest=1024
cycles=$((longest + 160))

iverilog -g2012 -s kmmu_scan_shift_tb -o "$work/scan_shift.vvp" \
  "$root/tb/kmmu_scan_shift_tb.v" "$root/tb/kmmu_gate_flops.v" "$root"/tb/macros/*.v \
  "$work/netlist.v" $cell_models > "$work/build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/build.log" | head -n 40
[ $status -eq 0 ] || fail "iverilog exited with $status"

timeout 900 vvp -n "$work/scan_shift.vvp" +cycles=$cycles > "$work/run.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -n 20 "$work/run.log"; fail "vvp exited with $status"; }
grep -q "^SCAN_SHIFT DONE" "$work/run.log" || { tail -n 20 "$work/run.log"; fail "no verdict from the bench"; }

# ----------------------------------------------------------------------------
# Verdict by chain
# ----------------------------------------------------------------------------

# A chain passes when the shift found it, its length is that of the trace
# and above 0, and its inversion is the parity of the trace.
awk -v cycles=$cycles '
  $1 == "TRACE" && $3 == "ERROR" { trace[$2] = "error"; note[$2] = substr($0, index($0, "ERROR") + 6) }
  $1 == "TRACE" && $3 != "ERROR" { trace[$2] = $3; parity[$2] = $4; clock[$2] = $5 }
  $1 == "FLOPS"                  { flops = $2; chained = $3 }
  $1 == "CHAIN" && $3 == "length" { shifted[$2] = $4; inverted[$2] = $6 }
  $1 == "CHAIN" && $3 == "no"     { shifted[$2] = "none"; unknown[$2] = $5 }
  END {
    failed = 0
    printf "scan_shift: %d shift cycles, %d of %d scan flops on chains\n", cycles, chained, flops
    printf "%-6s %-9s %-7s %-8s %-9s %s\n", "chain", "clock", "traced", "shifted", "inverted", "result"
    for (chain = 0; chain < 17; chain++) {
      why = ""
      if (!(chain in trace)) why = why "; not traced"
      else if (trace[chain] == "error") why = why "; " note[chain]
      if (!(chain in shifted)) why = why "; no shift result"
      else if (shifted[chain] == "none") why = why "; no match in the shift, " unknown[chain] " of the last 64 samples unknown"
      else if (trace[chain] != "error" && shifted[chain] != trace[chain]) why = why "; shifted length differs from the trace"
      else if (trace[chain] != "error" && inverted[chain] != parity[chain]) why = why "; inversion differs from the trace"
      if (trace[chain] == "0" || shifted[chain] == "0") why = why "; length 0"
      result = (why == "") ? "PASS" : "FAIL" substr(why, 2)
      printf "%-6d %-9s %-7s %-8s %-9s %s\n", chain, (chain in clock) ? clock[chain] : "-", \
        (chain in trace) ? trace[chain] : "-", (chain in shifted) ? shifted[chain] : "-", (chain in inverted) ? inverted[chain] : "-", result
      if (result != "PASS") failed++
    }
    if (flops == 0 || chained != flops) {
      printf "scan_shift: %d scan flops are on no chain\n", flops - chained
      failed++
    }
    exit failed ? 1 : 0
  }' "$work/trace.txt" "$work/run.log"
[ $? -eq 0 ] || fail "$netlist"

echo "scan_shift: PASS"
