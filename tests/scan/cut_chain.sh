#!/bin/bash
# Scan fault case: one chain cut

set -uo pipefail

level=${1:-}
stage=${2:-3_place}
chain=${3:-1}
if [ -z "$level" ]; then
  echo "usage: tests/scan/cut_chain.sh kpm_tile|kpm_top [stage] [chain]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
work=${SCAN_WORK:-$root/build/scan/$level/$stage}
cut=$work/cut

fail() {
  echo "SCAN CUT FAIL $level $stage: $*"
  exit 1
}

source $here/simulate.sh

# Start from the intact run of run_scan.sh
for file in $level.v chains.txt chain_$chain.txt cells.v scan_dut.v scan.log; do
  [ -s $work/$file ] || fail "no $work/$file, run tests/scan/run_scan.sh $level $stage first"
done
command -v python3 >/dev/null || fail "python3 not found"
check_simulator
mkdir -p $cut

# Leave one scan input of the chain open
python3 $here/trace_chains.py cut --netlist $work/$level.v --order $work/chain_$chain.txt \
  --out $cut/$level.v || fail "could not cut chain $chain"
netlists=("$cut/$level.v")
models=()
if [ "$level" = kpm_top ]; then
  netlists+=("$work/kpm_tile.v")
  models+=("$root/models/fakeram7_256x256.sv")
fi

# The trace must find the break
trace_args=()
for netlist in "${netlists[@]}"; do
  trace_args+=(--netlist "$netlist")
done
python3 $here/trace_chains.py trace "${trace_args[@]}" --macro $root/models/fakeram7_256x256.sv \
  --top $level --work $cut/trace --simulator $scan_simulator | tee $cut/trace.log
grep -q "FAULT chain $chain breaks" $cut/trace.log || fail "the trace did not find the break in chain $chain"
echo "Scan cut: the trace finds the break in chain $chain"

# The simulation with the intact chain table must fail on that chain
simulate_shift $work $cut "${models[@]}" "${netlists[@]}"
grep -q "^SCAN FAIL" $cut/scan.log || fail "the simulation passed with chain $chain cut"

# Count against the intact run, which may already have failed bits of its own
wrong_bits() {
  sed -n "s/^Scan shift: chain $chain, .*, \([0-9]*\) wrong bits$/\1/p" $1
}
intact=$(wrong_bits $work/scan.log)
broken=$(wrong_bits $cut/scan.log)
[ -n "$intact" ] && [ -n "$broken" ] || fail "no result for chain $chain in the logs"
[ "$broken" -gt "$intact" ] || fail "chain $chain has $broken wrong bits cut and $intact intact"
echo "Scan cut: chain $chain has $broken wrong bits cut, $intact intact"
echo "SCAN CUT PASS $level $stage: the cut in chain $chain is found"
