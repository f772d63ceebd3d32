#!/bin/bash
# Workload run with the lost-cycle probes bound

set -euo pipefail
cd "$(dirname "$0")/../.."

# A step that stops the script fails the run
trap 'echo "LOST CYCLES FAIL"' ERR

work=${WORK:-build/lost_cycles}
probes=${PROBES:-tb/rdoq_probes.sv}
jobs=${NUM_CORES:-3}
mkdir -p "$work"

# Collect the sign-off bench's files and add the probes
files=$(python3 -c 'import json; d = json.load(open("designs/tobol_rdoq.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build with the flags of the sign-off bench
echo "lost_cycles: building in $work with $probes"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --top-module tobol_rdoq_tb -j "$jobs" -O1 \
  --Mdir "$work/obj" -o bench \
  macros/fakeregfile_128x64.v macros/fakeram_256x64.v macros/fakeram_256x128.v "$kit_cells" \
  $files "$probes" > "$work/build.log" 2>&1

# Run the workload, or the plusargs given
plusargs=${*:-+test=workload}
echo "lost_cycles: running $plusargs +lost_cycles"
"$work/obj/bench" +verilator+seed+1 $plusargs +lost_cycles +period_ns=1.111 | tee "$work/run.log"
grep -q "^BENCH PASS" "$work/run.log" || exit 1
echo "LOST CYCLES PASS"
