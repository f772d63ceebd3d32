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
#
# Markers left after the repeat pass are first given a fresh session on the
# first pass's wires, with nothing dropped and ECO_ROUTE_FRESH_ITERATIONS
# (64) iterations, which every later attempt keeps. In run release-7 two
# patch routes of 20 iterations and a repeat pass stalled at 11 to 43
# markers in one spot of the ctx_cost inputs, and dropping the nets there
# led to pins without access in turn, while a fresh session of 64 iterations
# on those wires reached no marker at its tenth iteration, in 25 minutes.
# The pins named by DRT-1231 are kept over the attempts, and each unblock
# drops the wires around all of them: in run release-7 a pin unblocked in
# one attempt lost its access again after the next first pass routed its
# neighbours' nets anew.
attempts=${ECO_ROUTE_ATTEMPTS:-3}
iterations=$ECO_ROUTE_ITERATIONS
input=$INPUT
stuck_log=$ECO_DIR/eco_route_stuck.log
: > "$stuck_log"
fresh=0
for attempt in $(seq "$attempts"); do
  echo "eco route: attempt $attempt from $input, $iterations iterations"
  rm -f "$ECO_DIR/6_2_first_pass.odb"
  if INPUT=$input ECO_ROUTE_ITERATIONS=$iterations "$@" flow/scripts/eco_route.tcl > "$log" 2>&1; then
    grep "^eco route:" "$log"
    exit 0
  fi
  grep "ERROR" "$log" | head -5
  grep "DRT-1231" "$log" >> "$stuck_log"
  markers=()
  if grep -q "markers remain after" "$log" && [ -f "$REPORT_DIR/eco_drc_last.rpt" ]; then
    if [ $fresh -eq 0 ] && [ -f "$ECO_DIR/6_2_first_pass.odb" ]; then
      fresh=1
      iterations=${ECO_ROUTE_FRESH_ITERATIONS:-64}
      input=$ECO_DIR/6_3_unblocked.odb
      cp "$ECO_DIR/6_2_first_pass.odb" "$input"
      echo "eco route: markers remain, the first pass's wires route again in a fresh session"
      continue
    fi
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
  env "${markers[@]}" INPUT=$input ROUTE_LOG=$stuck_log "$@" flow/scripts/eco_unblock.tcl || exit 1
done
echo "eco route: still stuck after $attempts attempts"
exit 1
