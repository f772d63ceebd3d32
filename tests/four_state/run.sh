#!/bin/bash
# Four-state reset simulation of the top in Icarus

set -euo pipefail
cd "$(dirname "$0")/../.."

# Report a step that stops the script
# It is no verdict, so a broken input that only stops a step is not taken
# as caught.
trap 'echo "FOUR STATE ERROR: a step stopped before the verdict"' ERR

work=${WORK:-build/checks/four_state}
mkdir -p "$work"
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_seq_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# Collect the design's files
# TOP_RTL_OVERRIDE names copies that replace files of the same name.
design_files=""
for file in $(python3 -c 'import json; print(" ".join(json.load(open("designs/tobol_rdoq.json"))["files"]))'); do
  for override in ${TOP_RTL_OVERRIDE:-}; do
    if [ "$(basename "$override")" = "$(basename "$file")" ]; then
      echo "four_state: $file replaced by $override"
      file=$override
    fi
  done
  design_files="$design_files $file"
done

# Elaborate the design
# Icarus cannot read parts of the RTL (packed array parameters in
# rdoq_tables_pkg and rdoq_output, a struct constant in rdoq_lane_loop, size
# casts of variable bit selects in rdoq_write_path), so Yosys with its slang
# front end writes the whole design out as plain Verilog. The memory models
# and the kit's ICG model are read as they are.
echo "four_state: elaborating tobol_rdoq with yosys"
yosys -q -l "$work/elab.log" -p "
  read_liberty -lib $kit_seq_lib
  read_verilog -lib macros/fakeram_256x64.v macros/fakeram_256x128.v macros/fakeregfile_128x64.v
  read_slang --keep-hierarchy --top tobol_rdoq $design_files
  hierarchy -top tobol_rdoq
  proc
  opt_clean
  bwmuxmap
  write_verilog -noattr $work/tobol_rdoq_elab.v"

# Compile and run
echo "four_state: compiling with iverilog"
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tests/four_state/four_state_tb.sv "$work/tobol_rdoq_elab.v" \
  macros/fakeregfile_128x64.v macros/fakeram_256x64.v macros/fakeram_256x128.v \
  "$kit_cells" 2> >(grep -v "sorry: ifnone with an edge-sensitive path" >&2)
echo "four_state: running"
vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"
grep -q "^FOUR STATE PASS" "$work/four_state.log" || exit 1
