#!/bin/bash
# Input pair held for three cycles ahead of its memory write, checked in
# simulation
#
# The functional constraints give the paths from the input pair registers
# to the write data of the state and weight memories three cycles
# (constraints/kpm_top.func.sdc). An assertion in kpm_feeder holds that no
# pair register loads at either of the two edges before a memory samples a
# word from the pair. This runs the top bench with assertions on the
# workload frame (descriptor writes into the state memories) and on the
# weights case (ring writes into the weight memories). Each run must pass
# with no assertion message and report pair writes checked. With --bad,
# the parser takes the next beat in the cycle after a write's acknowledge,
# and the assertion must fire.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${KPM_WORK:-$root/build/tests/pair_hold}
mode=${1:-}
if [ -n "$mode" ] && [ "$mode" != --bad ]; then
  echo "usage: tests/equiv/pair_hold.sh [--bad]" >&2
  exit 2
fi

fail() {
  echo "PAIR_HOLD FAIL: $*"
  exit 1
}

# Check the tools
for tool in verilator make timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"

# Take beats one cycle early for the bad case
if [ "$mode" = --bad ]; then
  sed -i 's/^    if (write_pending || write_hold) begin$/    if (write_pending) begin/' "$work/rtl/kpm_seq_parser.sv"
  grep -q "^    if (write_pending) begin$" "$work/rtl/kpm_seq_parser.sv" || fail "bad input not made"
  echo "pair_hold: the parser no longer waits a cycle after a write's acknowledge"
fi

# Model the clock gate as a latch and an AND
cat > "$work/icg.sv" <<'SV'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
SV

# Build the bench with assertions
echo "pair_hold: building the top bench with assertions"
sources=("$work/rtl/kpm_pkg.sv")
for f in "$work"/rtl/*.sv; do
  [ "$(basename "$f")" = kpm_pkg.sv ] || sources+=("$f")
done
verilator --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$work/obj" --cc --main --exe --top-module kpm_top_tb -o bench --x-initial unique --x-assign unique \
  -I"$root/tb" -I"$work/rtl" -I"$root" "$work/icg.sv" "$root/models/fakeram7_256x256.sv" \
  "${sources[@]}" "$root/tb/kpm_top_tb.sv" > "$work/build.log" 2>&1 \
  || fail "verilator failed (see $work/build.log)"
make -s -C "$work/obj" -f Vkpm_top_tb.mk -j "${JOBS:-4}" OPT_FAST=-O1 > "$work/make.log" 2>&1 \
  || fail "build failed (see $work/make.log)"

# Run the cases
fired=0
for run in "+test=workload" "+test=weights +group=2"; do
  log="$work/run_${run//[^a-z0-9]/_}.log"
  echo "pair_hold: running $run"
  status=0
  (cd "$root" && timeout 1200 "$work/obj/bench" +verilator+seed+1 $run +period_ns=1) > "$log" 2>&1 || status=$?
  if grep -q "Assertion failed.*pair hold\|pair hold: a memory samples" "$log"; then
    grep -m1 "pair hold: a memory samples" "$log" || grep -m1 "Assertion failed" "$log"
    fired=1
    continue
  fi
  [ "$mode" = --bad ] && continue
  grep -q "Assertion failed\|%Error" "$log" && { grep -m1 "Assertion failed\|%Error" "$log"; fail "$run: an error stopped the run (see $log)"; }
  [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" || fail "$run failed with status $status (see $log)"
  writes=$(sed -n 's/^pair hold: \([0-9]*\) pair writes checked$/\1/p' "$log" | tail -1)
  [ -n "$writes" ] || fail "$run: no count of checked pair writes (see $log)"
  [ "$writes" -gt 0 ] || fail "$run: no pair write was checked (see $log)"
  echo "pair_hold: $run: $writes pair writes checked"
done

if [ "$mode" = --bad ]; then
  [ $fired -eq 1 ] || fail "the assertion stayed silent on the early beat"
  echo "PAIR_HOLD PASS: the assertion fired on the early beat"
  exit 0
fi
[ $fired -eq 0 ] || fail "the assertion fired"
echo "PAIR_HOLD PASS: no pair register loaded within two edges of a memory write from it"
