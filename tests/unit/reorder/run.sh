#!/usr/bin/env bash
# Lints vtx_reorder and runs its unit testbench with Verilator
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/unit/reorder}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"
scripts/sim_models.sh build/models > /dev/null
cat > "$build/models.vlt" <<'VLT'
`verilator_config
lint_off -file "*build/models/*"
lint_off -file "*sim/*"
VLT
echo "lint $rtl/vtx_reorder.sv"
verilator --lint-only -Wall -Wno-SPECIFYIGN "$build/models.vlt" "$rtl/vtx_reorder.sv" rtl/vtx_sram_256x256.sv \
  rtl/vtx_clock_gate.sv -v sim/ICGx1_ASAP7_75t_R.sv -v build/models/fakeram7_256x256.v --top-module vtx_reorder
echo "build testbench"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --Mdir "$build/obj" -o tb tests/unit/reorder/tb_vtx_reorder.sv "$rtl/vtx_reorder.sv" rtl/vtx_sram_256x256.sv \
  rtl/vtx_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv build/models/fakeram7_256x256.v --top-module tb_vtx_reorder > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
echo "run testbench"
"$build/obj/tb" +verilator+seed+${SEED:-1} ${TB_ARGS:-} | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
