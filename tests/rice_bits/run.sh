#!/usr/bin/env bash
# Exhaustive test of the lane's remainder length unit
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
unit=${UNIT:-$root/rtl/engine/rdoq_lane_rice_bits.sv}
build=${WORK:-$root/build/rice_bits}
mkdir -p "$build"

echo "rice bits: building $unit"
iverilog -g2012 -o "$build/rice_bits_tb" "$root/tests/rice_bits/rice_bits_tb.sv" "$unit"
vvp -n "$build/rice_bits_tb" | tee "$build/run.log"
grep -q "^RICE BITS PASS" "$build/run.log"
