#!/bin/bash
# Read an extraction log and say whether the routed database needs another
# ECO round
#
# usage: eco_verdict.sh LOG
# The log holds one "extract: routed: CORNER worst setup slack S ps, worst
# hold slack H ps" line for each corner, and the violator lists of
# report_check_types. The database is clean when setup is at least
# SETUP_MARGIN_PS and hold at least HOLD_MARGIN_PS at every corner, and no
# pin misses its slew or capacitance limit. Exit status: 0 clean, 1 misses,
# 2 when the log cannot be read (no corner line, or a corner line that does
# not parse), which the rounds treat as a failed round, never as clean.

set -uo pipefail
log=${1:?usage: eco_verdict.sh LOG}
setup_margin=${SETUP_MARGIN_PS:-0}
hold_margin=${HOLD_MARGIN_PS:-0}

if [ ! -r "$log" ]; then
  echo "eco verdict: cannot read $log"
  exit 2
fi

awk -v setup_margin="$setup_margin" -v hold_margin="$hold_margin" '
  /^extract: routed: / {
    if (!match($0, /^extract: routed: [A-Z]+ worst setup slack -?[0-9.]+ ps, worst hold slack -?[0-9.]+ ps$/)) {
      print "eco verdict: unparsed line: " $0
      broken = 1
      next
    }
    corner = $3
    setup = $7 + 0
    hold = $12 + 0
    corners++
    if (setup < setup_margin) {
      misses++
      printf "eco verdict: %s setup %.1f ps, under %s ps\n", corner, setup, setup_margin
    }
    if (hold < hold_margin) {
      misses++
      printf "eco verdict: %s hold %.1f ps, under %s ps\n", corner, hold, hold_margin
    }
    next
  }
  # Violator lists: a section starts at its "max slew", "max capacitance" or
  # "max fanout" heading. Fanout is not judged here; a violator line before
  # any heading counts.
  /^max slew/ { section = "slew"; next }
  /^max capacitance/ { section = "capacitance"; next }
  /^max fanout/ { section = "fanout"; next }
  /\(VIOLATED\)/ && NF >= 4 && $(NF - 1) ~ /^-[0-9.]+$/ {
    if (section != "fanout") {
      electrical++
      if (electrical <= 5) print "eco verdict: " (section == "" ? "limit" : section) " miss: " $1 " " $(NF - 1)
    }
  }
  END {
    if (broken) exit 2
    if (corners == 0) {
      print "eco verdict: no corner line in the log"
      exit 2
    }
    if (electrical > 0) {
      misses++
      printf "eco verdict: %d pins over their slew or capacitance limit\n", electrical
    }
    if (misses > 0) exit 1
    printf "eco verdict: clean at %d corners\n", corners
    exit 0
  }' "$log"
