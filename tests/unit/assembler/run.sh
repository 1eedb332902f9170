#!/usr/bin/env bash
# Lints vtx_assembler and runs its unit testbench with Verilator
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/unit/assembler}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"
cat > "$build/models.vlt" <<'VLT'
`verilator_config
lint_off -file "*sim/*"
VLT
echo "lint $rtl/vtx_assembler.sv"
verilator --lint-only -Wall "$build/models.vlt" "$rtl/vtx_assembler.sv" rtl/vtx_regfile_64x64.sv \
  rtl/vtx_clock_gate.sv -v sim/ICGx1_ASAP7_75t_R.sv -v sim/fakeregfile_64x64.sv --top-module vtx_assembler
echo "build testbench"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --Mdir "$build/obj" -o tb tests/unit/assembler/tb_vtx_assembler.sv "$rtl/vtx_assembler.sv" rtl/vtx_regfile_64x64.sv \
  rtl/vtx_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_64x64.sv --top-module tb_vtx_assembler > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
echo "run testbench"
"$build/obj/tb" +verilator+seed+${SEED:-1} | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
