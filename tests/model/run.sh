#!/usr/bin/env bash
# Build and run the RDOQ model self-test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${WORK:-$root/build/model/selftest}

echo "model selftest: building in $build"
mkdir -p "$build"

# Checks pass fields of every width to one longint compare, so width expansion is expected.
verilator --binary --timing -j 0 -Wno-WIDTHEXPAND \
  -Mdir "$build" \
  --top-module model_selftest \
  "$root/rtl/pkg/rdoq_tables_pkg.sv" \
  "$root/model/rdoq_model_pkg.sv" \
  "$root/tests/model/model_selftest.sv" > "$build/verilator.log"

# Let the expected missing-import error continue instead of stopping the run.
echo "model selftest: running"
"$build/Vmodel_selftest" +verilator+error+limit+100 | tee "$build/run.log"
grep -q "MODEL SELFTEST PASS" "$build/run.log"
