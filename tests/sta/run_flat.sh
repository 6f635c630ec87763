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
work=${FLAT_OUT:-$root/build/flat}
mkdir -p $work
command -v sta >/dev/null || { echo "FLAT FAIL: sta not found"; exit 1; }

# Take the final netlists and the extracted parasitics of both levels
# The flow extracts one set of RC rules, which serves both corners.
results=$root/build/flow/results/asap7
export KPM_TILE_NETLIST=${KPM_TILE_NETLIST:-$results/kpm_tile/eco/6_final.v}
export KPM_TILE_SPEF=${KPM_TILE_SPEF:-$results/kpm_tile/eco/6_final.spef}
export KPM_TOP_NETLIST=${KPM_TOP_NETLIST:-$results/kpm_top/eco/6_final.v}
export KPM_TOP_SPEF=${KPM_TOP_SPEF:-$results/kpm_top/eco/6_final.spef}

# Time the top with every tile copy flat
echo "Flat timing: $mode at $corner, log in $work/flat_${mode}_${corner}.log"
cd $root
KPM_MODE=$mode KPM_CORNER=$corner KPM_REPORT_DIR=$work \
  timeout 3600 sta -no_init -no_splash -threads ${FLAT_THREADS:-4} -exit tests/sta/flat_timing.tcl >$work/flat_${mode}_${corner}.log 2>&1
status=$?
grep "^flat timing:" $work/flat_${mode}_${corner}.log
grep -q "^flat timing: PASS" $work/flat_${mode}_${corner}.log || status=1
[ $status -eq 0 ] && echo "FLAT PASS $mode $corner" || echo "FLAT FAIL $mode $corner"
exit $status
