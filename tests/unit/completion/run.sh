#!/usr/bin/env bash
# Builds and runs the completion and checksum unit testbenches with Verilator.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit/completion}
mkdir -p "$out"
here=$root/tests/unit/completion
status=0

run() {
  local name=$1 top=$2
  shift 2
  echo "build $name"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1 \
    || { echo "build of $name failed, see $out/$name.build.log"; status=1; return; }
  echo "run $name"
  "$out/$name/sim" | tee "$out/$name.log" || status=1
  grep -q "^1 passed, 0 failed" "$out/$name.log" || status=1
}

completion_sources=("$root/rtl/vtx_completion.sv" "$root/rtl/vtx_regfile_64x64.sv"
  "$root/rtl/vtx_clock_gate.sv" "$root/sim/fakeregfile_64x64.sv"
  "$root/sim/ICGx1_ASAP7_75t_R.sv")

run completion_64 tb_completion "${completion_sources[@]}" "$here/tb_completion.sv" -GTAGS=64 -GSEED=1
run completion_40 tb_completion "${completion_sources[@]}" "$here/tb_completion.sv" -GTAGS=40 -GSEED=7
if [ -f "$here/tb_checksum.sv" ]; then
  run checksum tb_checksum "$root/rtl/vtx_checksum.sv" "$here/tb_checksum.sv"
fi
exit $status
