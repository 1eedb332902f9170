#!/usr/bin/env bash
# Synthesis through OpenROAD-flow-scripts
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${FLOW_BUILD:-$root/build/flow}")
orfs=$build/orfs
mkdir -p "$build"

# Keep DFFHQx4 out of mapping: it has no scan twin. The platform overwrites
# DONT_USE_CELLS from its own config, so it goes on make's command line.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

echo "synth: yosys into $orfs"
rm -rf "$orfs"
make -C "$FLOW_HOME" --no-print-directory \
  DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$orfs" \
  DONT_USE_CELLS="$dont_use" NUM_CORES="${FLOW_THREADS:-8}" \
  do-yosys-canonicalize do-yosys

results=$orfs/results/asap7/lonavala_vtx/base
cp "$results/1_2_yosys.v" "$build/1_synth.v"
cp "$orfs/reports/asap7/lonavala_vtx/base/synth_stat.txt" "$build/1_synth_stat.txt"
echo "synth: wrote $build/1_synth.v"
