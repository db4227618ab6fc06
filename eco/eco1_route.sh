#!/usr/bin/env bash
# ==============================================================================
# eco1_route.sh    Held-wire routing rounds until the router ends clean
# ==============================================================================

# eco1_route.sh PATCHED.odb OUTPUT.odb THREADS RELEASED.nets
# A round that ends with held nets in the router's violations lists them,
# and the next round routes them again with the changed nets, four rounds
# at most. RELEASED.nets starts the list. It holds the 64 held nets that
# earlier rounds released: 8 and then 2 named by the router, and 54 that
# the router's checker found meeting the change in the real design.
#
# The clean result is then checked in the real design. The scratch router
# judged held wires for shorts but not for corner spacing, and never judged
# a held wire against a new cell, so markers of that kind can remain. They
# are reported here, and sign-off's routing check judges them. Releasing
# their held nets in further rounds did not converge (55 to 60 new held
# nets in every round).

set -euo pipefail

patched=$1
output=$2
threads=$3
work=${output%.odb}
released=$work.released
mkdir -p "$work"
cp "$4" "$released"

routed=0
for round in 1 2 3 4; do
  status=0
  openroad -exit -no_init -threads "$threads" -python eco/eco1_route_held.py \
    "$patched" "$output" "$threads" "$released" || status=$?
  if [ "$status" -eq 0 ]; then
    echo "route: clean after round $round, $(grep -vc "^#" "$released") held nets released"
    routed=1
    break
  fi
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
  cp "$work/route_drc.rpt" "$work/route_drc_$round.rpt"
  sort -u "$released" "$work/blocking.nets" -o "$released"
  echo "route: round $round ended with violations, $(wc -l < "$work/blocking.nets") held nets released"
done
if [ "$routed" -eq 0 ]; then
  echo "route: no clean route after four rounds"
  exit 1
fi

# Eight tiles of the 258 x 161.25 um die, two sessions at a time
reports=()
for x in 0 64500 129000 193500; do
  for y in 0 80625; do
    report="$work/check_${x}_${y}.rpt"
    ECO1_ROUTED="$output" ECO1_TILE="$x $y $((x + 64500)) $((y + 80625))" ECO1_REPORT="$report" \
      openroad -exit -no_init -threads $(( (threads + 1) / 2 )) eco/eco1_route_check.tcl \
      > "${report%.rpt}.log" 2>&1 &
    reports+=("$report")
  done
  wait
done
for report in "${reports[@]}"; do
  [ -f "$report" ] || { echo "route: the check of $report did not finish"; exit 1; }
done
status=0
python3 eco/eco1_route_markers.py "${output%.odb}.nets" "$work/blocking.nets" "${reports[@]}" \
  > "$work/check.log" || status=$?
cat "$work/check.log"
if [ "$status" -ne 0 ]; then
  echo "route: markers of the change remain in the real design, listed in $work/check.log"
fi
