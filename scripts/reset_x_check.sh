#!/bin/sh
# ============================================================================
# reset_x_check.sh    Four-state reset check in Icarus
# ============================================================================

set -u

fail() {
  echo "reset_x_check: FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
bench="$root/tb/kmmu_reset_x_tb.v"

# Patches, one a line, applied in the order given
patch_files=""
newline='
'

while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      [ $# -ge 2 ] || fail "--patch needs a file"
      case "$2" in
        *"$newline"*) fail "patch name $2 holds a newline" ;;
      esac
      patch_files="$patch_files$2$newline"
      shift 2
      ;;
    --netlist)
      [ $# -ge 2 ] || fail "--netlist needs a file"
      netlist=$2
      shift 2
      ;;
    --bench)
      [ $# -ge 2 ] || fail "--bench needs a file"
      bench=$2
      shift 2
      ;;
    *)
      fail "unknown argument $1 (usage: reset_x_check.sh [--netlist FILE] [--bench FILE] [--patch FILE]...)"
      ;;
  esac
done

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

command -v iverilog > /dev/null 2>&1 || fail "iverilog not found"
command -v vvp > /dev/null 2>&1 || fail "vvp not found"
command -v patch > /dev/null 2>&1 || fail "patch not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

[ -f "$bench" ] || fail "$bench missing"
echo "reset_x_check: bench $bench"
ls "$root"/tb/macros/*.v > /dev/null 2>&1 || fail "no macro models in $root/tb/macros"

work=$(mktemp -d "${TMPDIR:-/tmp}/kmmu_reset_x.XXXXXX") || fail "no temporary directory"
trap 'rm -rf "$work"' EXIT

cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
if [ -z "$netlist" ]; then

  # RTL, with the kit's clock-gate model read where it is installed
  cell_models=$(grep -l "^module ICGx1_ASAP7_75t_R" "$cell_dir"/*.v 2> /dev/null | head -n 1)
  [ -n "$cell_models" ] || fail "no model of ICGx1_ASAP7_75t_R under $cell_dir"
  ls "$root"/rtl/*.v > /dev/null 2>&1 || fail "no RTL in $root/rtl"

  # Patches are applied to a copy of rtl/, never to rtl/ itself
  rtl="$root/rtl"
  if [ -n "$patch_files" ]; then
    mkdir "$work/copy"
    cp -r "$root/rtl" "$work/copy/rtl"
    rtl="$work/copy/rtl"
    while IFS= read -r patch_file; do
      [ -n "$patch_file" ] || continue
      [ -f "$patch_file" ] || fail "patch $patch_file missing"
      patch -s -d "$work/copy" -p1 < "$patch_file" || fail "patch $patch_file does not apply"
      echo "reset_x_check: RTL patched with $patch_file"
    done <<EOF_PATCHES
$patch_files
EOF_PATCHES
  fi
  design=$(ls "$rtl"/*.v)

else

  # Netlist, with every kit cell model read where it is installed. dff.v
  # repeats the DFFHQN modules of the SEQ file and is left out.
  [ -f "$netlist" ] || fail "netlist $netlist missing"
  [ -f "$root/tb/kmmu_gate_flops.v" ] || fail "tb/kmmu_gate_flops.v missing"
  cell_models=""
  for group in AO INVBUF OA SEQ SIMPLE; do
    model=$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_TT_*.v 2> /dev/null | head -n 1)
    [ -n "$model" ] || fail "no $group cell models under $cell_dir"
    cell_models="$cell_models $model"
  done
  [ -f "$cell_dir/empty.v" ] || fail "no tap and filler models under $cell_dir"
  cell_models="$cell_models $cell_dir/empty.v $root/tb/kmmu_gate_flops.v"

  # Every Vt takes the kit's RVT model, and every flop its delayed wrapper
  sed -E -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' \
         -e 's/\b(SDFHx[1-4]|DFFHQNx[1-3]|DFFASRHQNx1)_ASAP7_75t_R\b/delayed_\1/g' \
         "$netlist" > "$work/netlist.v" || fail "cannot copy $netlist"
  unmapped=$(grep -oE "^ *(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R " "$work/netlist.v" | sort -u | tr -d ' ' | tr '\n' ' ')
  [ -z "$unmapped" ] || fail "no delayed model for $unmapped"

  # With a netlist, each patch is a sed script for the copy
  while IFS= read -r patch_file; do
    [ -n "$patch_file" ] || continue
    [ -f "$patch_file" ] || fail "sed script $patch_file missing"
    sed -f "$patch_file" "$work/netlist.v" > "$work/patched.v" || fail "sed script $patch_file failed"
    cmp -s "$work/netlist.v" "$work/patched.v" && fail "sed script $patch_file changed nothing"
    mv "$work/patched.v" "$work/netlist.v"
    echo "reset_x_check: netlist edited with $patch_file"
  done <<EOF_PATCHES
$patch_files
EOF_PATCHES
  design="$work/netlist.v"
  echo "reset_x_check: netlist $netlist"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

iverilog -g2012 -s kmmu_reset_x_tb -o "$work/reset_x.vvp" \
  "$bench" $design "$root"/tb/macros/*.v $cell_models > "$work/build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/build.log"
[ $status -eq 0 ] || fail "iverilog exited with $status"

timeout 600 vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"

grep -q "^RESET_X FAIL" "$work/run.log" && fail "a control output is unknown after reset"
grep -q "^RESET_X PASS" "$work/run.log" || fail "no verdict from the bench"

echo "reset_x_check: PASS"
