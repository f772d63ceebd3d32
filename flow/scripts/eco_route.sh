#!/bin/bash
# Patch route with retries

set -uo pipefail
log=$REPORT_DIR/eco_route.log

# Route, and after a stop at pins without access drop their nets and route again
# The router keeps no state between sessions, so each attempt starts fresh
# from the repair database with the wires around the stuck pins removed.
# When the stop came after the first pass had routed the patch
# (6_2_first_pass.odb), in a repeat pass or with markers left after the
# repeat passes, the next attempt starts from those wires instead, with the
# nets at the stuck pins or at the markers dropped: in run release-6 a first
# pass of 40 minutes ended with 25 markers in one spot, which two repeat
# passes did not remove.
attempts=${ECO_ROUTE_ATTEMPTS:-3}
input=$INPUT
for attempt in $(seq "$attempts"); do
  echo "eco route: attempt $attempt from $input"
  rm -f "$ECO_DIR/6_2_first_pass.odb"
  if INPUT=$input "$@" flow/scripts/eco_route.tcl > "$log" 2>&1; then
    grep "^eco route:" "$log"
    exit 0
  fi
  grep "ERROR" "$log" | head -5
  markers=()
  if grep -q "markers remain after" "$log" && [ -f "$REPORT_DIR/eco_drc_last.rpt" ]; then
    markers=(MARKER_REPORT="$REPORT_DIR/eco_drc_last.rpt")
  elif ! grep -q "DRT-1231" "$log"; then
    echo "eco route: failed, see $log"
    exit 1
  fi
  if [ -f "$ECO_DIR/6_2_first_pass.odb" ]; then
    input=$ECO_DIR/6_3_unblocked.odb
    cp "$ECO_DIR/6_2_first_pass.odb" "$input"
  elif [ ${#markers[@]} -gt 0 ]; then
    echo "eco route: markers remain and no routed database was kept, see $log"
    exit 1
  fi
  env "${markers[@]}" INPUT=$input ROUTE_LOG=$log "$@" flow/scripts/eco_unblock.tcl || exit 1
done
echo "eco route: still stuck after $attempts attempts"
exit 1
