#!/bin/bash
# Scan shift simulation

set -uo pipefail

level=${1:-}
stage=${2:-3_place}
if [ -z "$level" ]; then
  echo "usage: tests/scan/run_scan.sh kpm_tile|kpm_top [stage]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
results=${KPM_RESULTS:-$root/build/flow/results/asap7}
work=${SCAN_WORK:-$root/build/scan/$level/$stage}

fail() {
  echo "SCAN FAIL $level $stage: $*"
  exit 1
}

source $here/simulate.sh

# Check the tools and inputs
for tool in openroad python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
check_simulator
databases=("$level:$results/$level/${KPM_VARIANT:-base}/$stage.odb")
if [ "$level" = kpm_top ]; then
  tile_stage=${KPM_TILE_STAGE:-6_final}
  databases+=("kpm_tile:$results/kpm_tile/${KPM_TILE_VARIANT:-eco}/$tile_stage.odb")
fi
mkdir -p $work
echo "Scan shift: $level $stage with $scan_simulator in $work"

# Write a netlist from each database
netlists=()
for entry in "${databases[@]}"; do
  name=${entry%%:*}
  odb=${entry#*:}
  [ -f "$odb" ] || fail "no database $odb"
  echo "Scan shift: writing the netlist of $odb"
  SCAN_ODB=$odb SCAN_NETLIST=$work/$name.v \
    openroad -no_init -no_splash -threads 4 -exit $here/write_netlist.tcl >$work/$name.netlist.log 2>&1 ||
    fail "openroad could not write $work/$name.v (see $work/$name.netlist.log)"
  netlists+=("$work/$name.v")
done

# Trace the chains
rm -f $work/chains.txt $work/chain_*.txt $work/scan.log
trace_status=0
trace_args=()
for netlist in "${netlists[@]}"; do
  trace_args+=(--netlist "$netlist")
done
python3 $here/trace_chains.py trace "${trace_args[@]}" --macro $root/models/fakeram7_256x256.sv \
  --top $level --work $work --simulator $scan_simulator || trace_status=1
[ -s $work/chains.txt ] || fail "the trace wrote no chain table"

# Shift the pattern through every chain
models=()
[ "$level" = kpm_top ] && models+=("$root/models/fakeram7_256x256.sv")
simulate_shift $work $work "${models[@]}" "${netlists[@]}"
grep -q "^SCAN PASS" $work/scan.log || fail "the simulation found faults"
[ $trace_status -eq 0 ] || fail "the trace found faults"
echo "SCAN PASS $level $stage"
