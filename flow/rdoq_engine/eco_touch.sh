#!/bin/bash
# rdoq_engine touch-up ECO rounds
#
# usage: eco_touch.sh OPENROAD_COMMAND...
# env: PREVIOUS_DIR (the closing stage's result, with its extract.log),
#      ECO_DIR, REPORT_DIR, SDC_FILE, TOUCH_ROUNDS (at most this many
#      rounds, 2 by default), SETUP_MARGIN_PS and HOLD_MARGIN_PS (the
#      verdict's margins, flow/scripts/eco_verdict.sh)
#
# While the extraction of the result that stands reads a miss, a round
# upsizes cells on it (eco_touch.tcl), a fresh session routes the patch
# (eco_route.sh), and the patch is extracted. The patch stands when it is
# better by one figure and worse by none (eco_touch_choose.sh); otherwise,
# or when the round does not finish, the result it started from stands and
# the rounds end, since the next would repeat it. Each round works in
# ECO_DIR/touchN and reports in REPORT_DIR/touchN; the result that stands is
# copied to ECO_DIR, with its extraction log.

set -uo pipefail
openroad=("$@")
previous=$PREVIOUS_DIR
out=$ECO_DIR
reports=$REPORT_DIR
rounds=${TOUCH_ROUNDS:-2}
mkdir -p "$out" "$reports"
rm -rf "$out"/touch*
standing_log=$previous/extract.log
if [ ! -r "$standing_log" ]; then
  echo "eco touch: no extraction log in $previous"
  exit 1
fi
dir=$previous

for round in $(seq "$rounds"); do
  flow/scripts/eco_verdict.sh "$standing_log"
  verdict=$?
  if [ $verdict -eq 0 ]; then
    echo "eco touch: $dir is clean"
    break
  fi
  if [ $verdict -ne 1 ]; then
    echo "eco touch: $standing_log cannot be read"
    exit 1
  fi
  work=$out/touch$round
  report_dir=$reports/touch$round
  mkdir -p "$work" "$report_dir"
  echo "eco touch: round $round on $dir"
  if INPUT=$dir/6_final.odb SPEF_FILE=$dir/6_final.spef ECO_DIR=$work REPORT_DIR=$report_dir \
       SDC_FILE=$SDC_FILE "${openroad[@]}" flow/rdoq_engine/eco_touch.tcl > "$work/repair.log" 2>&1 &&
     { grep "^eco touch:" "$work/repair.log" || true; } &&
     INPUT=$work/6_1_repair.odb ECO_DIR=$work REPORT_DIR=$report_dir THREADS=8 \
       ECO_ROUTE_ITERATIONS=20 ECO_ROUTE_ATTEMPTS=8 flow/scripts/eco_route.sh "${openroad[@]}" &&
     INPUT=$work/6_final.odb SPEF_FILE=$work/6_final.spef REPORT_DIR=$report_dir SDC_FILE=$SDC_FILE \
       "${openroad[@]}" flow/rdoq_engine/extract.tcl > "$work/extract.log" 2>&1 &&
     grep "^extract:" "$work/extract.log" &&
     sed -i "s/^\*DATE .*/*DATE \"\"/" "$work/6_final.spef"; then
    flow/scripts/eco_touch_choose.sh "$standing_log" "$work/extract.log"
    chosen=$?
    if [ $chosen -eq 0 ]; then
      dir=$work
      standing_log=$work/extract.log
      continue
    fi
    if [ $chosen -ne 1 ]; then
      exit 1
    fi
    echo "eco touch: round $round does not stand, $dir stands"
  else
    [ -f "$work/repair.log" ] && tail -n 5 "$work/repair.log"
    echo "eco touch: round $round did not finish, $dir stands"
  fi
  break
done

# The result that stands
for suffix in odb def v spef; do
  cp "$dir/6_final.$suffix" "$out/6_final.$suffix" || exit 1
done
cp "$standing_log" "$out/extract.log" || exit 1
flow/scripts/eco_verdict.sh "$out/extract.log"
echo "eco touch: $dir stands"
exit 0
