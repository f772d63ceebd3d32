#!/bin/bash
# Decide whether a slew patch stands
#
# usage: eco_slew_choose.sh BEFORE_LOG AFTER_LOG MISSES_BEFORE MISSES_AFTER
# The patch stands (exit 0) when it leaves fewer pins over their limit, its
# worst hold is no more than 1 ps worse where negative, and its worst setup
# is at most SLEW_SETUP_LOSS_PS below the one before. Exit 1 when it does
# not stand, 2 when a log holds no corner line.

set -uo pipefail
before_log=$1
after_log=$2
misses_before=$3
misses_after=$4
loss=${SLEW_SETUP_LOSS_PS:-15}

# Read the worst setup or hold over the corners of a log
worst() {
  awk -v kind="$2" '/^extract: routed: / {
      for (i = 1; i <= NF; i++) if ($i == kind) { value = $(i + 2) + 0; if (!seen || value < low) low = value; seen = 1 }
    } END { if (!seen) exit 1; print low }' "$1" 2>/dev/null
}
before_setup=$(worst "$before_log" setup) || { echo "eco slew choose: no corner line in $before_log"; exit 2; }
before_hold=$(worst "$before_log" hold) || { echo "eco slew choose: no corner line in $before_log"; exit 2; }
after_setup=$(worst "$after_log" setup) || { echo "eco slew choose: no corner line in $after_log"; exit 2; }
after_hold=$(worst "$after_log" hold) || { echo "eco slew choose: no corner line in $after_log"; exit 2; }
echo "eco slew choose: before setup $before_setup ps hold $before_hold ps, $misses_before pins over their limit;" \
  "after setup $after_setup ps hold $after_hold ps, $misses_after pins"

if awk -v bs="$before_setup" -v bh="$before_hold" -v as="$after_setup" -v ah="$after_hold" \
     -v mb="$misses_before" -v ma="$misses_after" -v loss="$loss" \
     'BEGIN { exit !(ma < mb && !(ah < 0 && ah < bh - 1) && as >= bs - loss) }'; then
  echo "eco slew choose: the patch stands"
  exit 0
fi
echo "eco slew choose: the patch does not stand"
exit 1
