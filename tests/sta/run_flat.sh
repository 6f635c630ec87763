#!/bin/bash
# Flat timing run

set -uo pipefail
mode=${1:-}
corner=${2:-}
if [ -z "$mode" ] || [ -z "$corner" ]; then
  echo "usage: tests/sta/run_flat.sh func|shift slow|fast" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/flat
mkdir -p $work
command -v sta >/dev/null || { echo "FLAT FAIL: sta not found"; exit 1; }

# Time the top with every tile copy flat
echo "Flat timing: $mode at $corner, log in $work/flat_${mode}_${corner}.log"
cd $root
KPM_MODE=$mode KPM_CORNER=$corner KPM_REPORT_DIR=$work \
  KPM_TILE_OUT=${KPM_TILE_OUT:-build/signoff/kpm_tile} KPM_TOP_OUT=${KPM_TOP_OUT:-build/signoff/kpm_top} \
  timeout 3600 sta -no_init -no_splash -threads 4 -exit tests/sta/flat_timing.tcl >$work/flat_${mode}_${corner}.log 2>&1
status=$?
grep "^flat timing:" $work/flat_${mode}_${corner}.log
grep -q "^flat timing: PASS" $work/flat_${mode}_${corner}.log || status=1
[ $status -eq 0 ] && echo "FLAT PASS $mode $corner" || echo "FLAT FAIL $mode $corner"
exit $status
