#!/usr/bin/env bash
# Writes run-time copies of the kit's SRAM models for the project's own simulations.
# The kit's fakeram models OR each write into the old word; the copies write the word.
set -euo pipefail
out=${1:-build/models}
mkdir -p "$out"
for name in fakeram_256x128 fakeram_256x64 fakeram7_256x256; do
  sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
    "$FLOW_HOME/platforms/asap7/verilog/$name.v" > "$out/$name.v"
  echo "model $out/$name.v"
done
