#!/bin/bash
# tobol_rdoq ECO rounds
#
# usage: eco.sh OPENROAD_COMMAND...
# env: INPUT_DIR (the route stage's folder), ECO_DIR, REPORT_DIR, SDC_FILE,
#      PASS_LAYERS, ECO_ROUNDS (at most this many rounds), SETUP_MARGIN_PS
#      and HOLD_MARGIN_PS (the verdict's margins, flow/scripts/eco_verdict.sh)
#
# Round 1 repairs on the route stage's extraction (eco.tcl) and a fresh
# session routes the patch (eco_route.sh), as the single round did up to run
# release-4; its patch stands. Each patch is then extracted in a session of
# its own (extract.tcl). While that extraction reads a miss, the next round
# repairs on it; a later round's patch stands unless it is worse than the
# database it started from (eco_choose.sh), and a later round that does not
# finish leaves that database (eco_keep.sh). The rounds stop at the first
# clean extraction, at a discarded or unfinished round, or after
# ECO_ROUNDS. In run release-4 the single round left -22.0 ps of setup at
# SS in sign-off, with nothing after it to repair it.
#
# Each round works in ECO_DIR/roundN and reports in REPORT_DIR/eco_roundN;
# the result that stands is copied to ECO_DIR, with its extraction log.

set -uo pipefail
openroad=("$@")
out=$ECO_DIR
rounds=${ECO_ROUNDS:-3}
mkdir -p "$out"
rm -rf "$out"/round*
previous=$INPUT_DIR
previous_spef=$INPUT_DIR/6_final.spef
final=""

for round in $(seq "$rounds"); do
  dir=$out/round$round
  report_dir=$REPORT_DIR/eco_round$round
  mkdir -p "$dir" "$report_dir"
  echo "eco: round $round on $previous"
  if ! INPUT=$previous/6_final.odb SPEF_FILE=$previous_spef ECO_DIR=$dir REPORT_DIR=$report_dir \
         SDC_FILE=$SDC_FILE PASS_LAYERS=$PASS_LAYERS ECO_PREFIX=eco$([ "$round" -gt 1 ] && echo "$round") \
         "${openroad[@]}" flow/tobol_rdoq/eco.tcl > "$dir/repair.log" 2>&1 ||
     ! INPUT=$dir/6_1_repair.odb ECO_DIR=$dir REPORT_DIR=$report_dir THREADS=8 \
         ECO_ROUTE_ITERATIONS=20 ECO_ROUTE_ATTEMPTS=8 flow/scripts/eco_route.sh "${openroad[@]}"; then
    tail -n 5 "$dir/repair.log"
    if [ "$round" -eq 1 ]; then
      echo "eco: round 1 did not finish"
      exit 1
    fi
    flow/scripts/eco_keep.sh "$previous" "$dir" > /dev/null || exit 1
    echo "eco: round $round did not finish, the database it started from stands"
    break
  fi
  grep "^eco: \|^slow drivers: [0-9]\|^clock pins: " "$dir/repair.log"

  # Extract the patch
  if ! INPUT=$dir/6_final.odb SPEF_FILE=$dir/6_final.spef REPORT_DIR=$report_dir SDC_FILE=$SDC_FILE \
         "${openroad[@]}" flow/tobol_rdoq/extract.tcl > "$dir/extract.log" 2>&1 ||
     ! grep "^extract: routed" "$dir/extract.log"; then
    tail -n 5 "$dir/extract.log"
    if [ "$round" -eq 1 ]; then
      echo "eco: round 1's patch was not extracted"
      exit 1
    fi
    echo "eco: round $round's patch was not extracted, the database it started from stands"
    break
  fi
  sed -i "s/^\*DATE .*/*DATE \"\"/" "$dir/6_final.spef"

  # A later round's patch stands only if it is not worse
  if [ "$round" -gt 1 ]; then
    flow/scripts/eco_choose.sh "$previous/extract.log" "$dir/extract.log" "$previous" "$dir" > "$dir/choose.log" 2>&1 ||
      { cat "$dir/choose.log"; exit 1; }
    cat "$dir/choose.log"
    if ! grep -q "the patch stands" "$dir/choose.log"; then
      echo "eco: round $round discarded, the database it started from stands"
      break
    fi
  fi
  final=$dir
  previous=$dir
  previous_spef=$dir/6_final.spef

  flow/scripts/eco_verdict.sh "$dir/extract.log"
  verdict=$?
  if [ $verdict -eq 0 ]; then
    echo "eco: round $round clean"
    break
  fi
  if [ $verdict -ne 1 ]; then
    echo "eco: round $round's extraction cannot be read"
    exit 1
  fi
  if [ "$round" -eq "$rounds" ]; then
    echo "eco: misses remain after $rounds rounds"
  fi
done

# The result that stands
for suffix in odb def v spef; do
  cp "$final/6_final.$suffix" "$out/6_final.$suffix" || exit 1
done
cp "$final/extract.log" "$out/extract.log"
echo "eco: $final stands"
