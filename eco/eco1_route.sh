#!/usr/bin/env bash
# ==============================================================================
# eco1_route.sh    Held-wire routing rounds until the router ends clean
# ==============================================================================

# eco1_route.sh PATCHED.odb OUTPUT.odb THREADS
# A round that ends with held nets in the router's violations lists them,
# and the next round routes them again with the changed nets. A clean round
# is spliced and then checked in the real design, where a held wire that
# meets a new cell or a rerouted wire is released in the same way. Six
# rounds at most. The released list of an earlier run of this step is kept,
# because a fresh run releases the same nets in its first rounds.

set -euo pipefail

patched=$1
output=$2
threads=$3
work=${output%.odb}
released=$work.released
mkdir -p "$work"
touch "$released"

for round in 1 2 3 4 5 6; do
  status=0
  openroad -exit -no_init -threads "$threads" -python eco/eco1_route_held.py \
    "$patched" "$output" "$threads" "$released" || status=$?
  if [ "$status" -eq 0 ]; then
    status=0
    ECO1_ROUTED="$output" ECO1_ROUTED_NETS="${output%.odb}.nets" ECO1_BLOCKING="$work/blocking.nets" \
      openroad -exit -no_init -threads "$threads" eco/eco1_route_check.tcl > "$work/check_$round.log" 2>&1 \
      || status=$?
    grep "^check:" "$work/check_$round.log"
    if [ "$status" -eq 0 ]; then
      echo "route: clean after round $round, $(wc -l < "$released") held nets released"
      exit 0
    fi
    if [ "$status" -ne 3 ]; then
      exit "$status"
    fi
    rm -f "$output"
  elif [ "$status" -ne 3 ]; then
    exit "$status"
  else
    cp "$work/route_drc.rpt" "$work/route_drc_$round.rpt"
  fi
  sort -u "$released" "$work/blocking.nets" -o "$released"
  echo "route: round $round ended with violations, $(wc -l < "$work/blocking.nets") held nets released"
done

echo "route: no clean route after six rounds"
exit 1
