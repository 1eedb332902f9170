#!/usr/bin/env bash
# Reset X simulation
# Usage: scripts/check_reset_x.sh [NETLIST.v | DATABASE.odb ...]
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the synthesized netlist, and the placed one, whose scan_out ports come
# from the chains. Icarus 13 rejects parts of the RTL (an enum assigned from a
# conditional, concurrent assertions), so the check runs on gates.
inputs=("$@")
if [[ ${#inputs[@]} -eq 0 ]]; then
  inputs=(build/flow/1_synth.v build/flow/3_place.odb)
fi

# Build the cell and SRAM models
tests/scan/cell_library.sh build/reset_x/lib

failed=0
for input in "${inputs[@]}"; do
  name=$(basename "$(dirname "$input")")_$(basename "${input%.*}")
  work=build/reset_x/$name
  mkdir -p "$work"
  echo "reset_x: checking $input in $work"

  # Write the netlist from a database
  if [[ $input == *.odb ]]; then
    netlist=$work/lonavala_vtx.v
    echo "read_db $input
write_verilog $netlist" > "$work/write_netlist.tcl"
    if ! openroad -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
      echo "reset_x: $name: openroad could not write the netlist, see $work/write_netlist.log"
      failed=1
      continue
    fi
  else
    netlist=$input
  fi
  if [[ ! -s $netlist ]]; then
    echo "reset_x: $name: no netlist at $netlist"
    failed=1
    continue
  fi

  # Compile, and simulate both resets from an unknown start
  echo "reset_x: compiling $netlist"
  if ! iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb tests/reset_x/reset_x_tb.v "$netlist" \
      build/reset_x/lib/cells.v build/reset_x/lib/macros/* > "$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    echo "reset_x: $name: compilation failed"
    failed=1
    continue
  fi
  vvp -n "$work/reset_x.vvp" | tee "$work/reset_x.log" | grep '^reset_x:' || true

  # Fail on any control output that was X or Z after reset
  if grep -q '^reset_x: no control output unknown after reset' "$work/reset_x.log"; then
    echo "reset_x: $name: pass"
  else
    echo "reset_x: $name: FAIL"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "RESET X FAIL"
  exit 1
fi
echo "RESET X PASS"
