#!/bin/bash
# Detailed route of an ECO with restarts
#
# Runs flow/eco_route.tcl on ROUTE_FROM.odb until it writes ROUTE_TO.odb. A session that stops on DRT-1231 names
# its pins in the log, which are added to the list of pins whose nets are unrouted before the next try. Each
# named pin is taken, because the engine's B0 route named two pins and stopped only after 2 h 26 min, and a
# try that left one of them routed would have stopped on it again (run 2026-12-26-pcd_engine-b0-route).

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
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$pins" ]; then
    echo "ECO route: try $try stopped without a DRT-1231 pin, see $log"
    exit 1
  fi
  echo "ECO route: try $try stopped on" $pins
  echo "$pins" >> "$blocked"
done
echo "ECO route: no route after $tries tries"
exit 1
