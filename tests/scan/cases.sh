#!/usr/bin/env bash
# Scan shift check on broken chains
# Each case breaks chain 5 of the placed netlist, and the check must fail on it.
set -uo pipefail
cd "$(dirname "$0")/../.."
netlist=build/scan/3_place/lonavala_vtx.v

# Write the placed netlist if the check has not
if [[ ! -s $netlist ]]; then
  mkdir -p build/scan/3_place
  echo "read_db build/flow/3_place.odb
write_verilog $netlist" > build/scan/3_place/write_netlist.tcl
  openroad -no_splash -exit build/scan/3_place/write_netlist.tcl > /dev/null || exit 1
fi

failed=0
for fault in open enable; do
  echo "cases: chain 5 with fault $fault"
  python3 tests/cases/scan_cut_link.py "$netlist" "build/scan/chain_$fault.v" --fault "$fault" || exit 1
  scripts/check_scan_shift.sh "build/scan/chain_$fault.v" > "build/scan/chain_$fault.log" 2>&1
  status=$?
  grep -E '^ +5 |SCAN SHIFT' "build/scan/chain_$fault.log"
  if [[ $status -ne 0 ]] && grep -qE '^ +5 .*FAIL$' "build/scan/chain_$fault.log"; then
    echo "cases: the check failed on chain 5 as it must"
  else
    echo "cases: the check missed the fault"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "CASES FAIL"
  exit 1
fi
echo "CASES PASS"
