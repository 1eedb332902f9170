#!/usr/bin/env bash
# Scan shift simulation
# Usage: scripts/check_scan_shift.sh [DATABASE.odb | NETLIST.v]
set -euo pipefail
cd "$(dirname "$0")/.."
input=${1:-build/flow/3_place.odb}
name=$(basename "$(dirname "$input")")_$(basename "${input%.*}")
work=build/scan/$name
mkdir -p "$work"
echo "scan: checking $input in $work"

fail() {
  echo "scan: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Write the netlist from the database
if [[ $input == *.odb ]]; then
  netlist=$work/lonavala_vtx.v
  echo "read_db $input
write_verilog $netlist" > "$work/write_netlist.tcl"
  openroad -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist, see $work/write_netlist.log"
  echo "scan: wrote $netlist"
else
  netlist=$input
fi
[[ -s $netlist ]] || fail "no netlist at $netlist"

# Trace the chains back from scan_out, counting flops and inversions, and
# draw a pattern for each
tests/scan/cell_library.sh build/scan/lib
python3 tests/scan/scan_chains.py trace "$work" "$netlist" || fail "chain trace stopped"

# Shift the longest chain's length and the pattern, and one edge more
longest=$(awk 'NR > 1 {if ($3 > max) max = $3} END {print max + 0}' "$work/chains.txt")
if [[ $longest -eq 0 ]]; then
  longest=$(awk 'NR == 1 {print int($2 / 15)}' "$work/chains.txt")
fi
cycles=$((longest + 65))

# Compile and run the shift
echo "scan: compiling $netlist"
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.v "$netlist" \
  build/scan/lib/cells.v build/scan/lib/macros/* > "$work/compile.log" 2>&1 \
  || { cat "$work/compile.log"; fail "compilation failed"; }
echo "scan: shifting $cycles edges"
vvp -n "$work/shift.vvp" +cycles=$cycles +patterns="$work/patterns.hex" +samples="$work/shift_out.txt" \
  | tee "$work/shift.log" | grep '^shift:' || true
grep -q '^shift: done' "$work/shift.log" || fail "simulation did not finish, see $work/shift.log"

# Find where each pattern comes out, and compare that with its chain
python3 tests/scan/scan_chains.py judge "$work" || fail "a chain did not shift its pattern"
echo "SCAN SHIFT PASS"
