#!/usr/bin/env bash
# Applies the revision B patch to a copy of the RTL and runs the reorder testbench on it
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
copy=build/unit/revision_b
rm -rf "$copy"
mkdir -p "$copy/rtl"
cp rtl/vtx_reorder.sv "$copy/rtl/"
echo "apply eco/revision_b.patch"
patch -p1 -d "$copy" < eco/revision_b.patch
RTL_DIR="$copy/rtl" BUILD_DIR="$copy/build" TB_ARGS=+revision_b tests/unit/reorder/run.sh
