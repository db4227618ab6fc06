#!/usr/bin/env bash
# ==============================================================================
# eco1_route.sh    Held-wire routing rounds until the router ends clean
# ==============================================================================

# eco1_route.sh PATCHED.odb OUTPUT.odb THREADS
# A round that ends with held nets in violations lists them, and the next
# round routes them again with the changed nets. Four rounds at most.

set -euo pipefail

patched=$1
output=$2
threads=$3
work=${output%.odb}
released=$work.released
mkdir -p "$work"
: > "$released"

for round in 1 2 3 4; do
  status=0
  openroad -exit -no_init -threads "$threads" -python eco/eco1_route_held.py \
    "$patched" "$output" "$threads" "$released" || status=$?
  if [ "$status" -eq 0 ]; then
    echo "route: clean after round $round, $(wc -l < "$released") held nets released"
    exit 0
  fi
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
  cat "$work/blocking.nets" >> "$released"
  cp "$work/route_drc.rpt" "$work/route_drc_$round.rpt"
  echo "route: round $round ended with violations, $(wc -l < "$work/blocking.nets") held nets released"
done

echo "route: no clean route after four rounds"
exit 1
