#!/bin/bash
# rdoq_engine closing ECO rounds
#
# usage: eco_final.sh OPENROAD_COMMAND...
# env: PREVIOUS_DIR (the routed and extracted database it starts from),
#      ECO_DIR, REPORT_DIR, SDC_FILE, ECO_ROUNDS (at most this many rounds),
#      SETUP_MARGIN_PS and HOLD_MARGIN_PS (the verdict's margins,
#      flow/scripts/eco_verdict.sh), SLEW_SETUP_LOSS_PS (the setup that the
#      slew patch may lose, 15 ps by default)
#
# A round repairs on the extraction it is given (eco_final.tcl), a fresh
# session routes the patch (eco_route.sh), and the patch is extracted. The
# patch stands unless it is worse than the database it started from
# (eco_choose.sh); a round that does not finish leaves that database
# (eco_keep.sh). While the standing patch's extraction still reads a miss,
# the next round repairs on that extraction. The rounds stop at the first
# clean extraction, at a discarded or unfinished round (the next would start
# from the same database and repeat it), or after ECO_ROUNDS.
#
# While the extraction of the result that stands still reads a miss after
# the rounds, threshold swaps that move no wire work on it (eco_swap.tcl),
# and are kept unless they are worse. Pins still over their slew limit then
# get buffers and a patch route (eco_slew.tcl), which stands when it leaves
# fewer such pins (eco_slew_choose.sh), and the swaps run again on it.
#
# Each round works in ECO_DIR/roundN and reports in REPORT_DIR/roundN, the
# swaps in ECO_DIR/swap and ECO_DIR/swap_after_slew, the slew patch in
# ECO_DIR/slew; the result that stands is copied to ECO_DIR, with its
# extraction log.

set -uo pipefail
openroad=("$@")
previous=$PREVIOUS_DIR
out=$ECO_DIR
reports=$REPORT_DIR
rounds=${ECO_ROUNDS:-3}
mkdir -p "$out" "$reports"
rm -rf "$out"/round*
final_log=""

for round in $(seq "$rounds"); do
  dir=$out/round$round
  report_dir=$reports/round$round
  mkdir -p "$dir" "$report_dir"
  echo "eco final: round $round on $previous"
  stood=0
  if INPUT=$previous/6_final.odb SPEF_FILE=$previous/6_final.spef ECO_DIR=$dir REPORT_DIR=$report_dir \
       SDC_FILE=$SDC_FILE "${openroad[@]}" flow/rdoq_engine/eco_final.tcl > "$dir/repair.log" 2>&1 &&
     { grep "^eco final:\|^vt swap: [0-9]\|^slow drivers: [0-9]\|^clock regroup: [0-9]" "$dir/repair.log" || true; } &&
     INPUT=$dir/6_1_repair.odb ECO_DIR=$dir REPORT_DIR=$report_dir THREADS=8 \
       ECO_ROUTE_ITERATIONS=20 ECO_ROUTE_ATTEMPTS=8 flow/scripts/eco_route.sh "${openroad[@]}" &&
     INPUT=$dir/6_final.odb SPEF_FILE=$dir/6_final.spef REPORT_DIR=$report_dir SDC_FILE=$SDC_FILE \
       "${openroad[@]}" flow/rdoq_engine/extract.tcl > "$dir/extract.log" 2>&1 &&
     grep "^extract:" "$dir/extract.log" &&
     sed -i "s/^\*DATE .*/*DATE \"\"/" "$dir/6_final.spef" &&
     flow/scripts/eco_choose.sh "$dir/before.log" "$dir/extract.log" "$previous" "$dir" > "$dir/choose.log" 2>&1; then
    cat "$dir/choose.log"
    if grep -q "the patch stands" "$dir/choose.log"; then
      stood=1
    fi
  else
    [ -f "$dir/repair.log" ] && tail -n 5 "$dir/repair.log"
    [ -f "$dir/choose.log" ] && cat "$dir/choose.log"
    flow/scripts/eco_keep.sh "$previous" "$dir" || exit 1
  fi

  if [ $stood -eq 0 ]; then
    echo "eco final: round $round discarded, the database it started from stands"
    dir=$previous
    break
  fi
  final_log=$dir/extract.log
  previous=$dir
  flow/scripts/eco_verdict.sh "$dir/extract.log"
  verdict=$?
  if [ $verdict -eq 0 ]; then
    echo "eco final: round $round clean"
    break
  fi
  if [ $verdict -ne 1 ]; then
    echo "eco final: round $round's extraction cannot be read"
    exit 1
  fi
  if [ "$round" -eq "$rounds" ]; then
    echo "eco final: misses remain after $rounds rounds"
  fi
done

# Threshold swaps on the result that stands, while its extraction reads a
# miss (eco_swap.tcl): they move no wire, so nothing is routed again
run_swaps() {
  local swap=$out/$1
  flow/scripts/eco_verdict.sh "$standing_log" > /dev/null
  [ $? -eq 1 ] || return 0
  rm -rf "$swap"
  mkdir -p "$swap" "$reports/$1"
  echo "eco final: threshold swaps on $dir"
  if INPUT=$dir/6_final.odb SPEF_FILE=$dir/6_final.spef ECO_DIR=$swap SDC_FILE=$SDC_FILE \
       "${openroad[@]}" flow/rdoq_engine/eco_swap.tcl > "$swap/swap.log" 2>&1 &&
     { grep "^eco swap:" "$swap/swap.log" || true; } &&
     INPUT=$swap/6_final.odb SPEF_FILE=$swap/6_final.spef REPORT_DIR=$reports/$1 SDC_FILE=$SDC_FILE \
       "${openroad[@]}" flow/rdoq_engine/extract.tcl > "$swap/extract.log" 2>&1 &&
     grep "^extract:" "$swap/extract.log" &&
     sed -i "s/^\*DATE .*/*DATE \"\"/" "$swap/6_final.spef" &&
     flow/scripts/eco_choose.sh "$standing_log" "$swap/extract.log" "$dir" "$swap" > "$swap/choose.log" 2>&1; then
    cat "$swap/choose.log"
    if grep -q "the patch stands" "$swap/choose.log"; then
      dir=$swap
      final_log=$swap/extract.log
      standing_log=$final_log
      flow/scripts/eco_verdict.sh "$final_log"
    fi
  else
    tail -n 5 "$swap/swap.log"
    echo "eco final: the threshold swaps did not finish, $dir stands"
  fi
}

# Count the pins over their slew or capacitance limit in an extraction log
electrical_misses() {
  flow/scripts/eco_verdict.sh "$1" | awk '/pins over their slew/ { count = $3 } END { print count + 0 }'
}

standing_log=${final_log:-$out/round1/before.log}
run_swaps swap

# Slew buffering and a patch route, while pins over their limit remain
# (eco_slew.tcl). The patch stands when it leaves fewer such pins, hold no
# worse than before, and setup at most SLEW_SETUP_LOSS_PS worse, since the
# threshold swaps that follow it recover setup without moving a wire.
slew_dir=$out/slew
misses_before=$(electrical_misses "$standing_log")
if [ "$misses_before" -gt 0 ]; then
  rm -rf "$slew_dir"
  mkdir -p "$slew_dir" "$reports/slew"
  echo "eco final: slew buffering on $dir ($misses_before pins over their limit)"
  if INPUT=$dir/6_final.odb SPEF_FILE=$dir/6_final.spef ECO_DIR=$slew_dir REPORT_DIR=$reports/slew \
       SDC_FILE=$SDC_FILE "${openroad[@]}" flow/rdoq_engine/eco_slew.tcl > "$slew_dir/repair.log" 2>&1 &&
     { grep "^eco slew:" "$slew_dir/repair.log" || true; } &&
     INPUT=$slew_dir/6_1_repair.odb ECO_DIR=$slew_dir REPORT_DIR=$reports/slew THREADS=8 \
       ECO_ROUTE_ITERATIONS=20 ECO_ROUTE_ATTEMPTS=8 flow/scripts/eco_route.sh "${openroad[@]}" &&
     INPUT=$slew_dir/6_final.odb SPEF_FILE=$slew_dir/6_final.spef REPORT_DIR=$reports/slew SDC_FILE=$SDC_FILE \
       "${openroad[@]}" flow/rdoq_engine/extract.tcl > "$slew_dir/extract.log" 2>&1 &&
     grep "^extract:" "$slew_dir/extract.log" &&
     sed -i "s/^\*DATE .*/*DATE \"\"/" "$slew_dir/6_final.spef"; then
    misses_after=$(electrical_misses "$slew_dir/extract.log")
    echo "eco final: slew buffering left $misses_after pins over their limit"
    if SLEW_SETUP_LOSS_PS=${SLEW_SETUP_LOSS_PS:-15} flow/scripts/eco_slew_choose.sh \
         "$standing_log" "$slew_dir/extract.log" "$misses_before" "$misses_after"; then
      dir=$slew_dir
      final_log=$slew_dir/extract.log
      standing_log=$final_log
      run_swaps swap_after_slew
    fi
  else
    [ -f "$slew_dir/repair.log" ] && tail -n 5 "$slew_dir/repair.log"
    echo "eco final: the slew buffering did not finish, $dir stands"
  fi
fi

# The result that stands
for suffix in odb def v spef; do
  cp "$dir/6_final.$suffix" "$out/6_final.$suffix" || exit 1
done
if [ -n "$final_log" ]; then
  cp "$final_log" "$out/extract.log"
else
  # No round's patch stood: the database in PREVIOUS_DIR stands, with the
  # figures that round 1 read from its extraction
  cp "$out/round1/before.log" "$out/extract.log" 2>/dev/null || true
fi
echo "eco final: $dir stands"
