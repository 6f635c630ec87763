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
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
work=$root/build/scan/$level/$stage

fail() {
  echo "SCAN FAIL $level $stage: $*"
  exit 1
}

# Check the tools and inputs
for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
ls $kit/asap7sc7p5t_*.v >/dev/null 2>&1 || fail "no cell models in $kit"
databases=("$level:$results/$level/${KPM_VARIANT:-base}/$stage.odb")
if [ "$level" = kpm_top ]; then
  tile_stage=${KPM_TILE_STAGE:-6_final}
  databases+=("kpm_tile:$results/kpm_tile/${KPM_TILE_VARIANT:-eco}/$tile_stage.odb")
fi
mkdir -p $work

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
  --top $level --work $work || trace_status=1
[ -s $work/chains.txt ] || fail "the trace wrote no chain table"
chains=$(wc -l <$work/chains.txt)

# Compile the bench with the kit's cell models
models=()
[ "$level" = kpm_top ] && models+=("$root/models/fakeram7_256x256.sv")
echo "Scan shift: compiling $level with $chains chains"
iverilog -g2012 -o $work/scan.vvp -s scan_tb -P scan_tb.CHAINS=$chains \
  $here/scan_tb.sv $work/scan_dut.v $work/cells.v $kit/asap7sc7p5t_*.v "${models[@]}" "${netlists[@]}" \
  >$work/compile.log 2>&1 || fail "iverilog failed (see $work/compile.log)"

# Shift the pattern through every chain
echo "Scan shift: simulating, log in $work/scan.log"
timeout ${SCAN_TIMEOUT:-14400} vvp -n $work/scan.vvp +chains=$work/chains.txt | tee $work/scan.log
sim_status=${PIPESTATUS[0]}
[ $sim_status -eq 0 ] || fail "vvp stopped with status $sim_status"
grep -q "^SCAN PASS" $work/scan.log || fail "the simulation found faults"
[ $trace_status -eq 0 ] || fail "the trace found faults"
echo "SCAN PASS $level $stage"
