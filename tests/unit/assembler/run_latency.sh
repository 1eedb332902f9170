#!/usr/bin/env bash
# Runs the release latency testbench on the reorder and assembler, revision A or B (argument b)
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
revision=${1:-a}
build=build/unit/latency_$revision
rtl=rtl
args=
mkdir -p "$build"
scripts/sim_models.sh build/models > /dev/null
if [ "$revision" = b ]; then
  rm -rf "$build/copy"
  mkdir -p "$build/copy/rtl"
  cp rtl/vtx_reorder.sv "$build/copy/rtl/"
  echo "apply eco/revision_b.patch"
  patch -p1 -d "$build/copy" < eco/revision_b.patch
  rtl=$build/copy/rtl
  args=+revision_b
fi
echo "build testbench"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --Mdir "$build/obj" -o tb tests/unit/assembler/tb_release_latency.sv "$rtl/vtx_reorder.sv" rtl/vtx_assembler.sv \
  rtl/vtx_sram_256x256.sv rtl/vtx_regfile_64x64.sv rtl/vtx_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv \
  sim/fakeregfile_64x64.sv build/models/fakeram7_256x256.v --top-module tb_release_latency > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
echo "run testbench"
"$build/obj/tb" $args | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
