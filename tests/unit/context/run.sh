#!/usr/bin/env bash
# Lints and runs the context, scheduler and doorbell unit testbenches
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=build/context_unit/context
mkdir -p "$build"

# Write corrected SRAM models
bash scripts/sim_models.sh build/models >/dev/null

# Lint each unit
waiver=tests/unit/context/models.vlt
models="rtl/vtx_sram_256x128.sv build/models/fakeram_256x128.v"
verilator --lint-only -Wall -Wno-SPECIFYIGN "$waiver" rtl/vtx_context.sv $models --top-module vtx_context
verilator --lint-only -Wall rtl/vtx_scheduler.sv --top-module vtx_scheduler
verilator --lint-only -Wall rtl/vtx_doorbell.sv --top-module vtx_doorbell
echo "lint: vtx_context vtx_scheduler vtx_doorbell clean"

status=0
for bench in tb_vtx_context tb_vtx_scheduler tb_vtx_doorbell tb_vtx_doorbell_context; do
  echo "build: $bench"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --Mdir "$build/$bench" --top-module "$bench" -o "$bench" \
    "tests/unit/context/$bench.sv" rtl/vtx_context.sv rtl/vtx_scheduler.sv rtl/vtx_doorbell.sv \
    $models > "$build/$bench.build.log" 2>&1 || { echo "build failed, see $build/$bench.build.log"; status=1; continue; }
  echo "run: $bench"
  "$build/$bench/$bench" | tee "$build/$bench.log" || status=1
  grep -q " 0 failed" "$build/$bench.log" || status=1
done
exit $status
