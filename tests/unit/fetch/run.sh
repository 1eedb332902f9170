#!/usr/bin/env bash
# Builds and runs the descriptor fetch unit testbench.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fetch
mkdir -p "$build"
cd "$root"

echo "models: writing SRAM models"
scripts/sim_models.sh build/models

echo "build: verilator"
verilator --cc --exe --build -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module vtx_descriptor_fetch --public-flat-rw --Mdir "$build/obj" \
  rtl/vtx_descriptor_fetch.sv rtl/vtx_sram_256x128.sv rtl/vtx_sram_256x64.sv \
  build/models/fakeram_256x128.v build/models/fakeram_256x64.v \
  tests/unit/fetch/fetch_tb.cpp > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "run: ${1:-all}"
"$build/obj/Vvtx_descriptor_fetch" "${1:-all}"
