#!/bin/bash
# Keep the previous database when an ECO round does not finish
#
# A patch route that is still stuck after its attempts, or an extraction
# that fails, leaves the round without a result. The database that the round
# started from then stands in its folder, and the round says so, so that the
# stages after it go on with a routed database and the record names the
# round as discarded.

set -euo pipefail
previous_dir=$1
eco_dir=$2

for suffix in odb def v spef; do
  if [ ! -f "$previous_dir/6_final.$suffix" ]; then
    echo "eco keep: $previous_dir/6_final.$suffix is missing, nothing can stand"
    exit 1
  fi
done
echo "eco keep: the round did not finish, the database in $previous_dir stands"
for suffix in odb def v spef; do
  cp "$previous_dir/6_final.$suffix" "$eco_dir/6_final.$suffix"
done
