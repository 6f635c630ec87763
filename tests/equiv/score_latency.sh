#!/bin/bash
# Score-read to column-sum latency, checked in simulation
#
# An assertion at the end of kpm_top holds every COLSUM term that a lane's
# acc takes to the u_kv read SCORE_LATENCY edges earlier, in all eight
# tiles. This runs the top bench on the workload frame, whose column sums
# cover 256 rows of both slots, and passes when the bench passes, no
# assertion fires and both slots report their checked steps. With --bad,
# the spine's lane-row register gets a second stage, and the assertion
# must fire.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${KPM_WORK:-$root/build/tests/score_latency}
mode=${1:-}
if [ -n "$mode" ] && [ "$mode" != --bad ]; then
  echo "usage: tests/equiv/score_latency.sh [--bad]" >&2
  exit 2
fi

fail() {
  echo "SCORE_LATENCY FAIL: $*"
  exit 1
}

# Check the tools
for tool in verilator make timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"

# Delay the lane row by one more register for the bad case
if [ "$mode" = --bad ]; then
  sed -i -e 's/^  logic \[7:0\]\[255:0\] lane_row;$/&\n  logic [7:0][255:0] lane_row_early;/' \
    -e 's/^    lane_row <= kv_rdata;$/    lane_row_early <= kv_rdata;\n    lane_row <= lane_row_early;/' "$work/rtl/kpm_feeder.sv"
  grep -q "lane_row <= lane_row_early;" "$work/rtl/kpm_feeder.sv" && grep -q "logic \[7:0\]\[255:0\] lane_row_early;" "$work/rtl/kpm_feeder.sv" \
    || fail "bad input not made"
  echo "score_latency: lane-row register doubled in kpm_feeder"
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
echo "score_latency: building the top bench with assertions"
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

# Run the workload frame
log="$work/workload.log"
echo "score_latency: running +test=workload"
status=0
(cd "$root" && timeout 600 "$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=1) > "$log" 2>&1 || status=$?
grep "^score latency:" "$log" || true
fired=$(grep -c "Assertion failed.*score latency" "$log" || true)
steps=$(grep -c "^score latency: 256 COLSUM steps checked in 128 lanes" "$log" || true)

if [ "$mode" = --bad ]; then
  if [ "$fired" -gt 0 ]; then
    grep -m1 "Assertion failed.*score latency" "$log"
    echo "SCORE_LATENCY PASS: the assertion fired on the doubled lane-row register"
    exit 0
  fi
  fail "the assertion stayed silent on the doubled lane-row register (see $log)"
fi

[ "$fired" -eq 0 ] || { grep -m1 "Assertion failed" "$log"; fail "the assertion fired (see $log)"; }
grep -q "Assertion failed\|%Error" "$log" && { grep -m1 "Assertion failed\|%Error" "$log"; fail "an error stopped the run (see $log)"; }
[ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" || fail "the workload run failed with status $status (see $log)"
[ "$steps" -eq 2 ] || fail "$steps of the 2 column-sum slots were checked (see $log)"
cycles=$(sed -n 's/^score latency: .* acc loaded \([0-9]*\) cycles .*/\1/p' "$log" | head -1)
echo "SCORE_LATENCY PASS: every COLSUM term reached acc $cycles cycles after its u_kv read, in both slots of all 8 tiles"
