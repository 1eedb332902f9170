#!/usr/bin/env bash
# Lints and runs the used writer unit testbench
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=build/context_unit/used_writer
mkdir -p "$build"

cells="rtl/vtx_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv"
verilator --lint-only -Wall rtl/vtx_used_writer.sv $cells --top-module vtx_used_writer
echo "lint: vtx_used_writer clean"

echo "build: tb_vtx_used_writer"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/tb_vtx_used_writer" --top-module tb_vtx_used_writer -o tb_vtx_used_writer \
  tests/unit/used_writer/tb_vtx_used_writer.sv rtl/vtx_used_writer.sv $cells > "$build/build.log" 2>&1 \
  || { echo "build failed, see $build/build.log"; exit 1; }
echo "run: tb_vtx_used_writer"
"$build/tb_vtx_used_writer/tb_vtx_used_writer" | tee "$build/tb_vtx_used_writer.log"
grep -q " 0 failed" "$build/tb_vtx_used_writer.log"
