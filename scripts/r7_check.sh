#!/bin/sh
# ============================================================================
# r7_check.sh    Bench runs with the fill order checker bound in
# ============================================================================

set -u

fail() {
  echo "r7_check: FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=""

while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      [ $# -ge 2 ] || fail "--patch needs a file"
      patch_file=$2
      shift 2
      ;;
    *)
      fail "unknown argument $1 (usage: r7_check.sh [--patch FILE])"
      ;;
  esac
done

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

command -v verilator > /dev/null 2>&1 || fail "verilator not found"
command -v python3 > /dev/null 2>&1 || fail "python3 not found"
command -v patch > /dev/null 2>&1 || fail "patch not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in design.json tb/kmmu_fill_checker.v tb/kmmu_fill_bind.sv; do
  [ -f "$root/$file" ] || fail "$file missing"
done

# The kit's clock-gate model, read where it is installed
cell_model=$(grep -l "^module ICGx1_ASAP7_75t_R" "$FLOW_HOME"/platforms/asap7/verilog/stdcell/*.v 2> /dev/null | head -n 1)
[ -n "$cell_model" ] || fail "no model of ICGx1_ASAP7_75t_R under $FLOW_HOME/platforms/asap7/verilog/stdcell"

work=$(mktemp -d "${TMPDIR:-/tmp}/kmmu_r7.XXXXXX") || fail "no temporary directory"
trap 'rm -rf "$work"' EXIT

# A patch is applied to a copy of rtl/, never to rtl/ itself
cp -r "$root/rtl" "$root/tb" "$root/design.json" "$work/" || fail "cannot copy the sources"
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "patch $patch_file missing"
  patch -s -d "$work" -p1 < "$patch_file" || fail "patch $patch_file does not apply"
  echo "r7_check: RTL patched with $patch_file"
fi

# Sources and runs as design.json lists them. The checker stays out of
# design.json, because the sign-off bench may not reach inside the design.
python3 - "$work/design.json" > "$work/lists" << 'PYTHON' || fail "cannot read design.json"
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))
print(design["bench"]["top"])
print(design["clocks"][0]["period_ns"])
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
PYTHON
sources=$(sed -n 1p "$work/lists")
top=$(sed -n 2p "$work/lists")
period_ns=$(sed -n 3p "$work/lists")
sed -n '4,$p' "$work/lists" > "$work/runs"
[ -s "$work/runs" ] || fail "design.json lists no runs"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

cd "$work" || fail "cannot enter $work"
timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module "$top" $sources tb/kmmu_fill_checker.v tb/kmmu_fill_bind.sv "$cell_model" \
  -Mdir "$work/obj" > "$work/build.log" 2>&1
status=$?
[ $status -eq 0 ] || { grep -A5 "%Error" "$work/build.log" | head -n 40; fail "verilator exited with $status"; }

runs=0
failed=0
fired=0
while read -r plusargs; do
  runs=$((runs + 1))
  timeout 300 "$work/obj/V$top" $plusargs +period_ns="$period_ns" > "$work/run.log" 2>&1 < /dev/null
  status=$?
  if grep -q "fill order:" "$work/run.log"; then
    fired=$((fired + 1))
    failed=$((failed + 1))
    echo "r7_check: $plusargs: FAIL $(grep -m 1 "fill order:" "$work/run.log" | sed 's/^BENCH FAIL: //')"
  elif ! grep -q "^INFO fill order checker in" "$work/run.log"; then
    failed=$((failed + 1))
    echo "r7_check: $plusargs: FAIL the checker was not bound"
  elif [ $status -ne 0 ] || [ "$(grep -v "^- " "$work/run.log" | tail -n 1)" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    echo "r7_check: $plusargs: FAIL the bench failed (exit $status): $(grep -m 1 "BENCH FAIL\|%Error" "$work/run.log")"
  else
    echo "r7_check: $plusargs: PASS"
  fi
done < "$work/runs"

[ $failed -eq 0 ] || fail "$failed of $runs runs failed, $fired of them in the fill order checker"
echo "r7_check: PASS: $runs runs, no host read during a fill"
