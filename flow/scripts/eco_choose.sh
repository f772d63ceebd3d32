#!/bin/bash
# Keep the ECO only where it improved the routed timing

set -euo pipefail
routed_log=$1
eco_log=$2
routed_dir=$3
eco_dir=$4

# Read the worst setup and hold over both corners from each extraction
worst() {
  awk -v kind="$2" '/^extract: routed: / {
      for (i = 1; i <= NF; i++) if ($i == kind) { value = $(i + 2) + 0; if (!seen || value < low) low = value; seen = 1 }
    } END { if (!seen) exit 1; print low }' "$1"
}
routed_setup=$(worst "$routed_log" setup) || { echo "eco choose: no routed timing in $routed_log"; exit 1; }
routed_hold=$(worst "$routed_log" hold) || { echo "eco choose: no routed timing in $routed_log"; exit 1; }
eco_setup=$(worst "$eco_log" setup) || { echo "eco choose: no patched timing in $eco_log"; exit 1; }
eco_hold=$(worst "$eco_log" hold) || { echo "eco choose: no patched timing in $eco_log"; exit 1; }
echo "eco choose: routed setup $routed_setup ps hold $routed_hold ps, patched setup $eco_setup ps hold $eco_hold ps"

# Fall back to the routed database when the patch made either worse
if awk -v rs="$routed_setup" -v rh="$routed_hold" -v es="$eco_setup" -v eh="$eco_hold" \
     'BEGIN { exit !((es < 0 && es < rs - 1) || (eh < 0 && eh < rh - 1)) }'; then
  echo "eco choose: the patch is worse, the routed database stands"
  for suffix in odb def v spef; do
    cp "$routed_dir/6_final.$suffix" "$eco_dir/6_final.$suffix"
  done
else
  echo "eco choose: the patch stands"
fi
