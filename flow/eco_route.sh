#!/bin/bash
# Detailed route of an ECO with restarts
#
# Runs flow/eco_route.tcl on ROUTE_FROM.odb until it writes ROUTE_TO.odb. A session that stops on DRT-1231 names
# its pin in the log, which is added to the list of pins whose nets are unrouted before the next try.

set -o pipefail
out=$OUT_DIR
tries=${ROUTE_TRIES:-5}
blocked=$out/${ROUTE_TO}_blocked.txt
rm -f "$blocked" "$out/$ROUTE_TO.odb"

for try in $(seq 1 "$tries"); do
  echo "ECO route: try $try"
  log=$out/${ROUTE_TO}_route_$try.log
  /usr/bin/time -v -o "$out/${ROUTE_TO}_route_$try.time" openroad -no_init -no_splash -exit -threads "$THREADS" \
    -log "$log" flow/eco_route.tcl > /dev/null 2>&1
  if [ -f "$out/$ROUTE_TO.odb" ]; then
    cp "$log" "$out/${ROUTE_TO}_route.log"
    echo "ECO route: done at try $try"
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -1)
  if [ -z "$pin" ]; then
    echo "ECO route: try $try stopped without a DRT-1231 pin, see $log"
    exit 1
  fi
  echo "ECO route: try $try stopped on $pin"
  echo "$pin" >> "$blocked"
done
echo "ECO route: no route after $tries tries"
exit 1
