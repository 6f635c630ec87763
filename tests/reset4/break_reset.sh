#!/bin/bash
# Reset fault case: one control register without its reset

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset4
broken=$root/build/reset4/broken
missed=0

# Copy a source with the reset of one register taken out
break_source() {
  local source=$1 register=$2 old=$3 new=$4
  mkdir -p $broken/$register
  python3 - $root/$source $broken/$register/$(basename $source) "$old" "$new" <<'PYTHON' || exit 1
import sys
source, copy, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"Reset4 break: the reset of the register is not in {source} exactly once")
open(copy, "w").write(text.replace(old, new, 1))
PYTHON
  echo "Reset4 break: $source with no reset of $register"
}

# The check must fail and name the register
expect_failure() {
  local level=$1 register=$2
  $here/run_reset4.sh $level $broken/$register >$broken/$register.log 2>&1
  if [ $? -eq 0 ]; then
    echo "Reset4 break: $level passed without the reset of $register"
    missed=1
  elif ! grep -q "^  .*\.$register$" $broken/$register.log; then
    echo "Reset4 break: $level failed, but $register is not among the unknown signals"
    grep "^RESET4 FAIL $level:" $broken/$register.log
    missed=1
  else
    grep -m1 "^RESET4 FAIL" $broken/$register.log
    echo "Reset4 break: $level fails without the reset of $register, as it must"
  fi
}

break_source rtl/kpm_axis_out.sv abort_pending "    if (!fabric_reset_n) begin
      abort_pending <= 1'b0;
    end else if (abort_load) begin" "    if (abort_load) begin"
expect_failure kpm_top abort_pending

break_source rtl/kpm_tile.sv drain_s1 "      drain_s1   <= DRAIN_NONE;
" ""
expect_failure kpm_tile drain_s1

if [ $missed -ne 0 ]; then
  echo "RESET4 BREAK FAIL: a missing reset went unseen"
  exit 1
fi
echo "RESET4 BREAK PASS: both missing resets are found"
