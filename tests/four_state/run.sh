#!/bin/bash
# Four-state reset simulation of the top in Icarus

set -euo pipefail
cd "$(dirname "$0")/../.."

# A step that stops the script fails the check
trap 'echo "FOUR STATE FAIL"' ERR

work=${WORK:-build/checks/four_state}
mkdir -p "$work"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_seq_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# Elaborate the engine
# Icarus cannot read the engine's RTL (packed array parameters in
# rdoq_tables_pkg and rdoq_output, a struct constant in rdoq_lane_loop), so
# Yosys with its slang front end writes it out as plain Verilog. The top's own
# RTL, the memory models and the kit's ICG model are read as they are.
engine_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/tobol_rdoq.json"))["files"] if not f.startswith("rtl/top/")))')
echo "four_state: elaborating rdoq_engine with yosys"
yosys -q -l "$work/engine_elab.log" -p "
  read_liberty -lib $kit_seq_lib
  read_verilog -lib macros/fakeram_256x64.v macros/fakeram_256x128.v
  read_slang --keep-hierarchy --top rdoq_engine $engine_files
  hierarchy -top rdoq_engine
  proc
  opt_clean
  bwmuxmap
  write_verilog -noattr $work/rdoq_engine_elab.v"

# Collect the top's own files
# TOP_RTL_OVERRIDE names copies that replace top files of the same name.
top_files=""
for file in rtl/common/*.sv rtl/top/*.sv; do
  for override in ${TOP_RTL_OVERRIDE:-}; do
    if [ "$(basename "$override")" = "$(basename "$file")" ]; then
      echo "four_state: $file replaced by $override"
      file=$override
    fi
  done
  top_files="$top_files $file"
done

# Compile and run
echo "four_state: compiling with iverilog"
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tests/four_state/four_state_tb.sv $top_files "$work/rdoq_engine_elab.v" \
  macros/fakeregfile_128x64.v macros/fakeram_256x64.v macros/fakeram_256x128.v \
  "$kit_cells" 2> >(grep -v "sorry: ifnone with an edge-sensitive path" >&2)
echo "four_state: running"
vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"
grep -q "^FOUR STATE PASS" "$work/four_state.log" || exit 1
