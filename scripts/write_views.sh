#!/usr/bin/env bash
# Hand-off views of one revision
# Usage: scripts/write_views.sh ROUTED_FOLDER SPEF_NAME OUT_FOLDER
set -euo pipefail
cd "$(dirname "$0")/.."
source_folder=$1
spef=$2
out=$3
threads=${VIEW_THREADS:-2}
mkdir -p "$out"
echo "views: $source_folder to $out, five sessions of $threads threads"

# Start a timing-model session for each corner in the functional mode, and a
# constraints session for each mode at the slow corner
pids=()
for session in model:SS:func model:TT:func model:FF:func constraints:SS:func constraints:SS:shift; do
  IFS=: read -r kind corner mode <<< "$session"
  VIEW_KIND=$kind VIEW_CORNER=$corner VIEW_MODE=$mode VIEW_SOURCE=$source_folder VIEW_SPEF=$spef VIEW_OUT=$out \
    openroad -exit -no_splash -threads "$threads" flow/views.tcl > "$out/views_${kind}_${corner}_$mode.log" 2>&1 &
  pids+=($!)
done

# Wait for all of them, and fail on any that failed
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
grep -h "^views:" "$out"/views_*.log || true
[[ $failed == 0 ]] || { echo "views: a session failed, see $out/views_*.log"; exit 1; }

# Check that every view and every session's timing report is there
for name in lonavala_vtx.SS.lib lonavala_vtx.TT.lib lonavala_vtx.FF.lib lonavala_vtx.func.sdc \
            lonavala_vtx.shift.sdc lonavala_vtx.lef lonavala_vtx.v lonavala_vtx.SS.spef \
            lonavala_vtx.TT.spef lonavala_vtx.FF.spef lonavala_vtx.gds \
            lonavala_vtx.{SS,TT,FF}.func.model.timing.rpt lonavala_vtx.SS.{func,shift}.constraints.timing.rpt; do
  [[ -s $out/$name ]] || { echo "views: $out/$name is missing"; exit 1; }
done
echo "views: every view of $source_folder is in $out"
