#!/bin/bash
# Decide whether a touch-up patch stands
#
# usage: eco_touch_choose.sh BEFORE_LOG AFTER_LOG
# Each log is an extraction log (flow/rdoq_engine/extract.tcl). The patch
# stands (exit 0) when it is worse by no figure and better by one: worst
# setup and worst hold over the corners, each worse when it falls by more
# than 1 ps and ends under its margin (SETUP_MARGIN_PS, HOLD_MARGIN_PS), and
# the count of pins over their slew or capacitance limit, worse when it
# grows. Better is a rise of more than 1 ps, or fewer pins. Exit 1 when it
# does not stand, 2 when a log holds no corner line or cannot be read.

set -uo pipefail
before_log=$1
after_log=$2
setup_margin=${SETUP_MARGIN_PS:-0}
hold_margin=${HOLD_MARGIN_PS:-0}

# Worst setup or hold over the corners of a log
worst() {
  awk -v kind="$2" '/^extract: routed: / {
      for (i = 1; i <= NF; i++) if ($i == kind) { value = $(i + 2) + 0; if (!seen || value < low) low = value; seen = 1 }
    } END { if (!seen) exit 1; print low }' "$1" 2>/dev/null
}
# Pins over their slew or capacitance limit, by the verdict's count
misses() {
  local text status
  text=$(flow/scripts/eco_verdict.sh "$1")
  status=$?
  [ $status -le 1 ] || return 1
  echo "$text" | awk '/pins over their slew/ { count = $3 } END { print count + 0 }'
}
before_setup=$(worst "$before_log" setup) || { echo "eco touch choose: no corner line in $before_log"; exit 2; }
before_hold=$(worst "$before_log" hold) || { echo "eco touch choose: no corner line in $before_log"; exit 2; }
after_setup=$(worst "$after_log" setup) || { echo "eco touch choose: no corner line in $after_log"; exit 2; }
after_hold=$(worst "$after_log" hold) || { echo "eco touch choose: no corner line in $after_log"; exit 2; }
before_misses=$(misses "$before_log") || { echo "eco touch choose: $before_log cannot be read"; exit 2; }
after_misses=$(misses "$after_log") || { echo "eco touch choose: $after_log cannot be read"; exit 2; }
echo "eco touch choose: before setup $before_setup ps hold $before_hold ps, $before_misses pins over their limit;" \
  "after setup $after_setup ps hold $after_hold ps, $after_misses pins"

if awk -v bs="$before_setup" -v bh="$before_hold" -v as="$after_setup" -v ah="$after_hold" \
     -v bm="$before_misses" -v am="$after_misses" -v sm="$setup_margin" -v hm="$hold_margin" \
     'BEGIN {
        worse = (as < bs - 1 && as < sm) || (ah < bh - 1 && ah < hm) || am > bm
        better = as > bs + 1 || ah > bh + 1 || am < bm
        exit !(better && !worse)
      }'; then
  echo "eco touch choose: the patch stands"
  exit 0
fi
echo "eco touch choose: the patch does not stand"
exit 1
