#!/usr/bin/env bash
# Reset X check on a register without its reset
# The case removes the reset of the DMA write valid register from the
# synthesized netlist, and the check must report dma_wr_valid as unknown.
set -uo pipefail
cd "$(dirname "$0")/../.."
mkdir -p build/reset_x

echo "cases: dma_wr_valid register without reset"
python3 tests/cases/reset_x_drop_reset.py build/flow/1_synth.v build/reset_x/drop_reset.v || exit 1
scripts/check_reset_x.sh build/reset_x/drop_reset.v > build/reset_x/drop_reset.log 2>&1
status=$?
grep -E 'dma_wr_valid|RESET X' build/reset_x/drop_reset.log
if [[ $status -ne 0 ]] && grep -qE '^reset_x: dma_wr_valid +UNKNOWN' build/reset_x/drop_reset.log; then
  echo "cases: the check found the register without reset"
  echo "CASES PASS"
else
  echo "cases: the check missed the register without reset"
  echo "CASES FAIL"
  exit 1
fi
