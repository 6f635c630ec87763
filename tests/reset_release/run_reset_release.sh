#!/bin/bash
# Second compute reset during a reset release, checked in simulation
#
# The bench applies a first reset (core_rst_n, fabric_rst_n or both) for
# 16 fabric_clk cycles, asserts core_rst_n again at a spacing of 0 to
# 30 ns after the release, and offers a configuration header of length 0
# from that assertion on. s_axis_tready must stay low from the fifth
# fabric_clk edge of the second reset until its release, and the header
# must give a status beat with flag 3. A header that transfers on the
# first four edges is discarded with the input FIFO, so the source offers
# it again after the release. With --bad, kpm_axis_in is the version in
# tests/cases/reset_release, and the check must fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/reset_release
mode=${1:-}
if [ -n "$mode" ] && [ "$mode" != --bad ]; then
  echo "usage: tests/reset_release/run_reset_release.sh [--bad]" >&2
  exit 2
fi
work=${KPM_WORK:-$root/build/tests/reset_release}

fail() {
  echo "RESET_RELEASE FAIL: $*"
  exit 1
}

# Check the tools
for tool in verilator make timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Take the top's sources, with the bad input handshake for --bad
sources=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  "$root/designs/kpm_top.json") || fail "cannot read designs/kpm_top.json"
files=()
for source in $sources; do
  if [ "$mode" = --bad ] && [ "$(basename $source)" = kpm_axis_in.sv ]; then
    source=tests/cases/reset_release/kpm_axis_in.sv
    echo "reset_release: rtl/kpm_axis_in.sv replaced by $source"
  fi
  [ -f "$root/$source" ] || fail "no $source"
  files+=("$root/$source")
done
rm -rf "$work"
mkdir -p "$work"

# Model the clock gate as a latch and an AND
cat > "$work/icg.sv" <<'SV'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
SV

# Build the bench
echo "reset_release: building the bench around kpm_top"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir "$work/obj" --cc --main --exe --top-module reset_release_tb -o bench --x-initial unique --x-assign unique \
  "$work/icg.sv" "$root/models/fakeram7_256x256.sv" "${files[@]}" "$here/reset_release_tb.sv" \
  > "$work/build.log" 2>&1 || fail "verilator failed (see $work/build.log)"
make -s -C "$work/obj" -f Vreset_release_tb.mk -j "${JOBS:-4}" OPT_FAST=-O1 > "$work/make.log" 2>&1 \
  || fail "build failed (see $work/make.log)"

# Sweep the spacing after each kind of first reset
kinds=(core fabric both)
pids=()
for kind in "${kinds[@]}"; do
  echo "reset_release: sweeping after a first reset by $kind"
  timeout "${RESET_RELEASE_TIMEOUT:-300}" "$work/obj/bench" +verilator+seed+1 +first=$kind > "$work/$kind.log" 2>&1 &
  pids+=($!)
done
status=0
for index in "${!kinds[@]}"; do
  wait ${pids[$index]} || { echo "reset_release: the ${kinds[$index]} run stopped with status $?"; status=1; }
done
[ $status -eq 0 ] || fail "a run did not finish (see $work)"

# Summarize each run by spacing
python3 - "$work" "${kinds[@]}" <<'PY' | tee "$work/summary.txt"
import re
import sys

work = sys.argv[1]
point = re.compile(r"^POINT \d+ first (\w+) spacing ([\d.]+) ns phase \d+: .*: (PASS|EARLY|FAIL): ")


def ranges(values):
    spans = []
    for value in values:
        if spans and round(value - spans[-1][1], 3) <= 0.101:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ", ".join(f"{a:.1f}" if a == b else f"{a:.1f} to {b:.1f}" for a, b in spans) or "none"


for kind in sys.argv[2:]:
    verdicts = {}
    summary = None
    for line in open(f"{work}/{kind}.log"):
        match = point.match(line)
        if match:
            verdicts.setdefault(float(match.group(2)), []).append(match.group(3))
        elif line.startswith("SUMMARY"):
            summary = line.strip()
    if summary is None or not verdicts:
        print(f"reset_release: first {kind}: no summary in the log")
        continue
    print(summary)
    failed = sorted(s for s, v in verdicts.items() if "FAIL" in v)
    early = sorted(s for s, v in verdicts.items() if "EARLY" in v)
    print(f"  spacings with a failure (ns): {ranges(failed)}")
    print(f"  spacings with an early transfer (ns): {ranges(early)}")
PY

# Judge the runs
failed_points=0
for kind in "${kinds[@]}"; do
  grep -q "^SUMMARY first $kind" "$work/$kind.log" || fail "the $kind run gave no summary (see $work/$kind.log)"
  count=$(sed -n "s/^SUMMARY first $kind: .* \([0-9]*\) failed;.*/\1/p" "$work/$kind.log")
  failed_points=$((failed_points + count))
  grep -m3 ": FAIL: " "$work/$kind.log"
  if [ "$mode" != --bad ]; then
    grep -q "^RESET_RELEASE PASS" "$work/$kind.log" || fail "$count points failed after a first reset by $kind (see $work/$kind.log)"
  fi
done
if [ "$mode" = --bad ]; then
  [ $failed_points -gt 0 ] || fail "the bad input handshake passed every point"
  echo "RESET_RELEASE PASS: the bad input handshake failed at $failed_points points"
  exit 0
fi
echo "RESET_RELEASE PASS: no beat taken after the fourth edge of the second reset, every header answered"
