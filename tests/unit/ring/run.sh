#!/usr/bin/env bash
# Builds and runs the ring node and register access testbench with Verilator.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/unit/ring}
mkdir -p "$work"
cd "$work"
echo "ring: building in $work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ring_tb -o ring_tb \
  "$root/tests/unit/ring/ring_tb.sv" \
  "$root/rtl/vtx_ring_node.sv" \
  "$root/rtl/vtx_register_access.sv" \
  "$root/rtl/vtx_sync.sv" \
  "$root/rtl/vtx_reset_sync.sv" > build.log
./obj_dir/ring_tb | tee run.log
grep -q '^PASS ring' run.log
