#!/usr/bin/env bash
# Own checks on a routed database
# Usage: scripts/own_checks.sh FINAL.odb SYNTH.v PLACED.odb OUT_FOLDER
set -uo pipefail
cd "$(dirname "$0")/.."
final=$1
synth=$2
placed=$3
out=$4
mkdir -p "$out"
rm -f "$out/failed" "$out/done"
echo "checks: $final into $out"

# Run each check and note the ones that fail
run() {
  local name=$1
  shift
  echo "checks: $name"
  "$@" > "$out/$name.log" 2>&1 || echo "$name" >> "$out/failed"
}
run floorplan openroad -python -no_splash -exit scripts/check_floorplan.py "$final" --placed "$placed"
run vt_share openroad -python -no_splash -exit scripts/check_vt_share.py "$final"
run scan_shift scripts/check_scan_shift.sh "$final"
run reset_x scripts/check_reset_x.sh "$synth" "$final"
echo done > "$out/done"
if [[ -f $out/failed ]]; then
  echo "checks: failed: $(tr '\n' ' ' < "$out/failed")"
  exit 1
fi
echo "checks: every check passed on $final"
