#!/usr/bin/env bash
# ==============================================================================
# eco1_route.sh    Held-wire routing rounds until the real design checks clean
# ==============================================================================

# Not run by make: the held-wire rounds of runs 24 and 25, kept as the record
# of that attempt. make routes ECO 1 with eco/eco1_route_full.tcl.

# eco1_route.sh PATCHED.odb OUTPUT.odb THREADS RELEASED.nets KEEPOUTS
# Each round routes the changed nets among held wires in a scratch design
# (eco/eco1_route_held.py), splices them into the patched database
# (eco/eco1_route_splice.py), and
# checks the real design there with the router's checker, since the scratch
# router judged held wires for shorts only (no corner spacing, and never
# against a cell). A round that ends with router violations releases the
# held nets in them, or drops the keep-outs beside a violation of rerouted
# nets alone; one whose check finds markers of the change releases
# the held nets that meet a new cell and adds a keep-out round each other
# marker, or releases the marker's held nets where a keep-out was already
# (eco/eco1_route_markers.py). Eight rounds at most; the stage fails
# unless the last check finds no marker of the change.
# RELEASED.nets and KEEPOUTS start the lists; they hold what earlier runs of
# these rounds found, so that make reaches the clean route in one round.

set -euo pipefail

patched=$1
output=$2
threads=$3
work=${output%.odb}
released=$work.released
keepouts=$work.keepouts
mkdir -p "$work"
grep -v "^#" "$4" > "$released" || true
grep -v "^#" "$5" > "$keepouts" || true

# Eight tiles of the 258 x 161.25 um die, two sessions at a time (about
# 9 GB each), or one at a time with ECO1_CHECK_SERIAL=1
check() {
  local reports=() report x y
  rm -f "$work"/check_*.rpt
  for x in 0 64500 129000 193500; do
    for y in 0 80625; do
      report="$work/check_${x}_${y}.rpt"
      ECO1_ROUTED="$output" ECO1_TILE="$x $y $((x + 64500)) $((y + 80625))" ECO1_REPORT="$report" \
        openroad -exit -no_init -threads $(( (threads + 1) / 2 )) eco/eco1_route_check.tcl \
        > "${report%.rpt}.log" 2>&1 &
      reports+=("$report")
      if [ "${ECO1_CHECK_SERIAL:-0}" = 1 ]; then wait; fi
    done
    wait
  done
  for report in "${reports[@]}"; do
    [ -f "$report" ] || { echo "route: the check of $report did not finish"; exit 1; }
  done
  python3 eco/eco1_route_markers.py "${output%.odb}.nets" "$keepouts" "$work/blocking.nets" "$work/new.keepouts" \
    "${reports[@]}" > "$work/check.log"
}

for round in 1 2 3 4 5 6 7 8; do
  status=0
  openroad -exit -no_init -threads "$threads" -python eco/eco1_route_held.py \
    "$patched" "$output" "$threads" "$released" "$keepouts" || status=$?
  if [ "$status" -eq 4 ]; then
    grep -vxF -f "$work/drop.keepouts" "$keepouts" > "$keepouts.next" || true
    mv "$keepouts.next" "$keepouts"
    echo "route: round $round ended with rerouted nets crowded by keep-outs, $(wc -l < "$work/drop.keepouts") dropped"
    continue
  fi
  if [ "$status" -eq 3 ]; then
    cp "$work/route_drc.rpt" "$work/route_drc_$round.rpt"
    sort -u "$released" "$work/blocking.nets" -o "$released"
    echo "route: round $round ended with router violations, $(wc -l < "$work/blocking.nets") held nets released"
    continue
  fi
  [ "$status" -eq 0 ] || exit "$status"
  openroad -exit -no_init -threads 1 -python eco/eco1_route_splice.py "$patched" "$work/wires.json" "$output"
  status=0
  check || status=$?
  grep -v "^markers:" "$work/check.log"
  cp "$work/check.log" "$work/check_$round.log"
  if [ "$status" -eq 0 ]; then
    echo "route: clean in the real design after round $round, $(grep -c . "$released") held nets released" \
      "by the rounds and $(grep -c . "$keepouts") keep-outs"
    exit 0
  fi
  [ "$status" -eq 3 ] || exit "$status"
  sort -u "$released" "$work/blocking.nets" -o "$released"
  sort -u "$keepouts" "$work/new.keepouts" -o "$keepouts"
  echo "route: round $round left markers of the change in the real design:" \
    "$(wc -l < "$work/blocking.nets") held nets released, $(wc -l < "$work/new.keepouts") keep-outs added"
done
echo "route: markers of the change remain after eight rounds, listed in $work/check.log"
exit 1
