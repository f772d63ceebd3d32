#!/bin/bash
# Patch route with retries

set -uo pipefail
log=$REPORT_DIR/eco_route.log

# Route, and after a stop at pins without access drop their nets and route again
# The router keeps no state between sessions, so each attempt starts fresh
# from the repair database with the wires around the stuck pins removed.
attempts=${ECO_ROUTE_ATTEMPTS:-3}
for attempt in $(seq "$attempts"); do
  echo "eco route: attempt $attempt"
  if "$@" flow/scripts/eco_route.tcl > "$log" 2>&1; then
    grep "^eco route:" "$log"
    exit 0
  fi
  grep "ERROR" "$log" | head -5
  if ! grep -q "DRT-1231" "$log"; then
    echo "eco route: failed, see $log"
    exit 1
  fi
  ROUTE_LOG=$log "$@" flow/scripts/eco_unblock.tcl || exit 1
done
echo "eco route: still stuck after $attempts attempts"
exit 1
