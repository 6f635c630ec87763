#!/bin/bash
# Four-state reset simulation

set -uo pipefail

level=${1:-}
overlay=${2:-}
if [ "$level" != kpm_top ] && [ "$level" != kpm_tile ]; then
  echo "usage: tests/reset4/run_reset4.sh kpm_top|kpm_tile [directory of replacement sources]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset4
kit_sequential=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
work=$root/build/reset4/$level${overlay:+_$(basename $overlay)}

fail() {
  echo "RESET4 FAIL $level: $*"
  exit 1
}

# Check the tools and sources
for tool in iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f $kit_sequential ] || fail "no clock gate model $kit_sequential"
sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  $root/designs/$level.json) || fail "cannot read designs/$level.json"
files=()
for source in $sources; do
  if [ -n "$overlay" ] && [ -f $overlay/$(basename $source) ]; then
    echo "Reset4: $source replaced by $overlay/$(basename $source)"
    files+=("$overlay/$(basename $source)")
  else
    [ -f $root/$source ] || fail "no $source"
    files+=("$root/$source")
  fi
done
[ "$level" = kpm_top ] && files+=("$root/models/fakeram7_256x256.sv")
mkdir -p $work

# Compile the RTL with the bench and the clock gate model
bench=${level#kpm_}_reset_tb
echo "Reset4: compiling $level"
iverilog -g2012 -o $work/reset4.vvp -s $bench $here/$bench.sv $here/ICGx1_ASAP7_75t_L.v $kit_sequential "${files[@]}" \
  >$work/compile.log 2>&1 || fail "iverilog failed (see $work/compile.log)"

# Run each release order
cases=(single)
[ "$level" = kpm_top ] && cases=(together fabric_first core_first)
failed=0
for case in "${cases[@]}"; do
  echo "Reset4: $level, $case"
  timeout ${RESET4_TIMEOUT:-1800} vvp -n $work/reset4.vvp +release=$case +vcd=$work/$case.vcd | tee $work/$case.log
  status=${PIPESTATUS[0]}
  [ $status -eq 0 ] || fail "vvp stopped with status $status in $case"
  if ! grep -q "^RESET4 PASS" $work/$case.log; then
    failed=1
    first=$(sed -n 's/^Reset4: first unknown at \([0-9]*\) ps$/\1/p' $work/$case.log)
    [ -n "$first" ] && python3 $here/x_sources.py $work/$case.vcd $first | tee -a $work/$case.log
  fi
done
[ $failed -eq 0 ] || fail "unknown or wrong control outputs (see $work)"
echo "RESET4 PASS $level"
