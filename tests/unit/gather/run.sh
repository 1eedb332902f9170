#!/usr/bin/env bash
# Builds and runs the gather unit testbench with Verilator.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit/gather}
mkdir -p "$out"
here=$root/tests/unit/gather
status=0

run() {
  local name=$1
  shift
  echo "build $name"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_gather -Mdir "$out/$name" -o sim "$@" \
    "$root/rtl/vtx_gather.sv" "$here/tb_gather.sv" > "$out/$name.build.log" 2>&1 \
    || { echo "build of $name failed, see $out/$name.build.log"; status=1; return; }
  echo "run $name"
  "$out/$name/sim" | tee "$out/$name.log" || status=1
  grep -q "^1 passed, 0 failed" "$out/$name.log" || status=1
}

run gather_64 -GTAGS=64 -GSEED=1
run gather_40 -GTAGS=40 -GSEED=5
exit $status
