#!/usr/bin/env bash
# Gate-level simulation library
# Usage: tests/scan/cell_library.sh OUT
set -euo pipefail
out=${1:?usage: cell_library.sh OUT}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Join the kit's combinational models and the sequential ones beside this script
mkdir -p "$out/macros"
cat "$kit"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v "$kit/empty.v" "$here/cells_seq.v" > "$out/cells_R.v"

# Copy them for thresholds L and SL
{
  cat "$out/cells_R.v"
  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$out/cells_R.v"
  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$out/cells_R.v"
} > "$out/cells.v"
rm "$out/cells_R.v"
echo "library: $out/cells.v ($(grep -c '^module' "$out/cells.v") cells)"

# Copy the SRAM models. Icarus rejects their timing paths, so the specify
# blocks are dropped, and so are the warnings on an unknown address, which
# fill the log while the memories are uninitialised.
"$root/scripts/sim_models.sh" "$out/macros" > /dev/null
for model in "$out"/macros/*.v; do
  sed -i -e '/^ *specify/,/^ *endspecify/d' -e '/\$display/d' "$model"
done
cp "$root/sim/fakeregfile_64x64.sv" "$out/macros/"
echo "library: $(ls "$out/macros" | wc -l) SRAM models in $out/macros"
