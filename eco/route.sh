#!/bin/bash
# Routing rounds of the hold ECO. A round that stops on DRT-1231 is run again
# with the named pin's net routed afresh, up to three rounds in all. Any other
# failure ends the ECO.
set -o pipefail
out=${ECO_BUILD:?}
export ECO_RIPUP_PINS=""
for round in 1 2 3; do
  log=$out/logs/route_$round.log
  echo "Routing round $round, nets of these pins routed again: ${ECO_RIPUP_PINS:-none}"
  /usr/bin/time -f "eco route round $round: %e s elapsed, %M kB peak" -o $out/logs/route_$round.time \
    openroad -no_init -no_splash -threads "${THREADS:?}" -exit eco/route.tcl > "$log" 2>&1
  status=$?
  cat $out/logs/route_$round.time
  grep -E 'FLW-01[0-9][0-9]|Number of violations|DRT-1231' "$log" | tail -40
  if [ $status -eq 0 ] && [ -f $out/2_routed.odb ]; then
    exit 0
  fi
  pin=$(grep -o 'DRT-1231\] Pin [^ ]* does not have access point' "$log" | head -1 | awk '{print $3}')
  if [ -z "$pin" ]; then
    echo "FAIL eco_route round $round stopped without DRT-1231 (status $status): see $log"
    exit 1
  fi
  ECO_RIPUP_PINS="$ECO_RIPUP_PINS$pin"$'\n'
done
echo "FAIL eco_route three rounds stopped on DRT-1231"
exit 1
