#!/usr/bin/env bash
# Builds and runs the snapshot unit testbench with Verilator.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/unit/snapshot}
mkdir -p "$work"
cd "$work"
echo "snapshot: building in $work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module snapshot_tb -o snapshot_tb \
  "$root/tests/unit/snapshot/snapshot_tb.sv" \
  "$root/rtl/vtx_snapshot.sv" > build.log
./obj_dir/snapshot_tb | tee run.log
grep -q '^PASS snapshot' run.log
