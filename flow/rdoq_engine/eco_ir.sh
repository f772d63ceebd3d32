#!/bin/bash
# rdoq_engine supply drop ECO
#
# usage: eco_ir.sh OPENROAD_COMMAND...
# env: PREVIOUS_DIR (the touch-up stage's result, with its extract.log),
#      ECO_DIR, REPORT_DIR, SDC_FILE, TOUCH_ROUNDS, SETUP_MARGIN_PS and
#      HOLD_MARGIN_PS (for the touch-up rounds after the moves)
#
# Moves the clock cells off the rail ends that are fed from one side
# (eco_ir.tcl), routes the patch in a fresh session (eco_route.sh) and
# extracts it. The moves are the mend, so the patch always stands; where
# its extraction reads setup or hold under zero or a slew or capacitance
# miss, the touch-up rounds (eco_touch.sh) run on it and their result
# stands. Works in ECO_DIR/move and ECO_DIR/touch; the result that stands
# is copied to ECO_DIR, with its extraction log.

set -uo pipefail
openroad=("$@")
previous=$PREVIOUS_DIR
out=$ECO_DIR
reports=$REPORT_DIR
mkdir -p "$out" "$reports"
rm -rf "$out/move" "$out/touch"
if [ ! -r "$previous/extract.log" ]; then
  echo "eco ir: no extraction log in $previous"
  exit 1
fi
work=$out/move
mkdir -p "$work" "$reports/move"

# Moves
if ! INPUT=$previous/6_final.odb SPEF_FILE=$previous/6_final.spef ECO_DIR=$work REPORT_DIR=$reports/move \
     SDC_FILE=$SDC_FILE "${openroad[@]}" flow/rdoq_engine/eco_ir.tcl > "$work/repair.log" 2>&1; then
  tail -n 5 "$work/repair.log"
  echo "eco ir: the moves did not finish"
  exit 1
fi
grep "^eco ir:" "$work/repair.log"
if grep -q "^eco ir: 0 cells moved" "$work/repair.log"; then
  dir=$previous
else
  # Patch route and extraction
  if ! INPUT=$work/6_1_repair.odb ECO_DIR=$work REPORT_DIR=$reports/move THREADS=8 \
       ECO_ROUTE_ITERATIONS=20 ECO_ROUTE_ATTEMPTS=8 flow/scripts/eco_route.sh "${openroad[@]}"; then
    echo "eco ir: the patch route did not finish"
    exit 1
  fi
  if ! INPUT=$work/6_final.odb SPEF_FILE=$work/6_final.spef REPORT_DIR=$reports/move SDC_FILE=$SDC_FILE \
       "${openroad[@]}" flow/rdoq_engine/extract.tcl > "$work/extract.log" 2>&1; then
    tail -n 5 "$work/extract.log"
    echo "eco ir: the extraction did not finish"
    exit 1
  fi
  grep "^extract:" "$work/extract.log"
  sed -i "s/^\*DATE .*/*DATE \"\"/" "$work/6_final.spef"
  dir=$work
  SETUP_MARGIN_PS=0 HOLD_MARGIN_PS=0 flow/scripts/eco_verdict.sh "$work/extract.log"
  verdict=$?
  if [ $verdict -eq 1 ]; then
    echo "eco ir: the moved result reads a miss, touch-up rounds on it"
    PREVIOUS_DIR=$work ECO_DIR=$out/touch REPORT_DIR=$reports/touch \
      flow/rdoq_engine/eco_touch.sh "${openroad[@]}" || exit 1
    dir=$out/touch
  elif [ $verdict -ne 0 ]; then
    echo "eco ir: $work/extract.log cannot be read"
    exit 1
  fi
fi

# The result that stands
for suffix in odb def v spef; do
  cp "$dir/6_final.$suffix" "$out/6_final.$suffix" || exit 1
done
cp "$dir/extract.log" "$out/extract.log" || exit 1
SETUP_MARGIN_PS=0 HOLD_MARGIN_PS=0 flow/scripts/eco_verdict.sh "$out/extract.log"
echo "eco ir: $dir stands"
exit 0
