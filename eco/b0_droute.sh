#!/bin/bash
# B0 detailed route with restarts
#
# Runs eco/b0_droute.tcl until it writes its database. A session that stops on DRT-1231 names its pin in the log,
# which is added to the list of pins whose nets are unrouted before the next try.

set -o pipefail
out=$OUT_DIR
tries=${ROUTE_TRIES:-5}
rm -f "$out/5_3_blocked.txt" "$out/5_3_eco.odb"

for try in $(seq 1 "$tries"); do
  echo "B0 route: try $try"
  log=$out/5_3_route_$try.log
  /usr/bin/time -v -o "$out/5_3_route_$try.time" openroad -no_init -no_splash -exit -threads "$THREADS" \
    -log "$log" eco/b0_droute.tcl > /dev/null 2>&1
  if [ -f "$out/5_3_eco.odb" ]; then
    cp "$log" "$out/5_3_route.log"
    echo "B0 route: done at try $try"
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -1)
  if [ -z "$pin" ]; then
    echo "B0 route: try $try stopped without a DRT-1231 pin, see $log"
    exit 1
  fi
  echo "B0 route: try $try stopped on $pin"
  echo "$pin" >> "$out/5_3_blocked.txt"
done
echo "B0 route: no route after $tries tries"
exit 1
