#!/bin/bash
# Early column compare, checked in simulation
#
# The sequencer registers its compare of the column entry's row tag a
# cycle early, from the tag that the feeder takes from the word being
# loaded (column_tag_next). An assertion in kpm_seq_pass checks at every
# candidate step 8 that the registered compare equals the compare of the
# entry itself. This runs the top bench with assertions on, on the
# weights case (group 2, which holds the column maximum case) and on the
# back-to-back frames, and every run must pass with no assertion message.
# With --bad, the feeder gives the tag of the word already held instead,
# and the assertion must fire.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${KPM_WORK:-$root/build/tests/column_tag}
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$root"/rtl/*.sv "$work/rtl/"

# Break the tag for the bad case
if [ "${1:-}" = "--bad" ]; then
  sed -i 's/assign column_tag_next = column_word_next\[/assign column_tag_next = read_word[0][/' "$work/rtl/kpm_feeder.sv"
  grep -q "assign column_tag_next = read_word\[0\]\[" "$work/rtl/kpm_feeder.sv" || { echo "column_tag: bad input not made"; exit 2; }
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
echo "column_tag: building the top bench with assertions"
sources=("$root/rtl/kpm_pkg.sv")
for f in "$work"/rtl/*.sv; do
  [ "$(basename "$f")" = kpm_pkg.sv ] || sources+=("$f")
done
verilator --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$work/obj" --cc --main --exe --top-module kpm_top_tb -o bench --x-initial unique --x-assign unique \
  -I"$root/tb" -I"$work/rtl" -I"$root" "$work/icg.sv" "$root/models/fakeram7_256x256.sv" \
  "${sources[@]}" "$root/tb/kpm_top_tb.sv" > "$work/build.log" 2>&1 \
  || { echo "column_tag: verilator failed (see $work/build.log)"; exit 2; }
make -s -C "$work/obj" -f Vkpm_top_tb.mk -j "${JOBS:-4}" OPT_FAST=-O1 > "$work/make.log" 2>&1 \
  || { echo "column_tag: build failed (see $work/make.log)"; exit 2; }

# Run the cases
fired=0
failed=0
for run in "+test=weights +group=2" "+test=back_to_back"; do
  log="$work/run_${run//[^a-z0-9]/_}.log"
  echo "column_tag: running $run"
  status=0
  (cd "$root" && timeout 1800 "$work/obj/bench" +verilator+seed+1 $run +period_ns=1) > "$log" 2>&1 || status=$?
  if grep -q "early compare" "$log"; then
    grep -m1 "early compare" "$log"
    fired=1
  elif [ $status -ne 0 ] || ! grep -q "BENCH PASS" "$log"; then
    echo "column_tag: $run failed without the assertion (see $log)"
    failed=1
  fi
done

if [ "${1:-}" = "--bad" ]; then
  if [ $fired -eq 1 ]; then
    echo "COLUMN_TAG PASS: the assertion fired on the broken tag"
    exit 0
  fi
  echo "COLUMN_TAG FAIL: the assertion stayed silent on the broken tag"
  exit 1
fi
if [ $fired -eq 0 ] && [ $failed -eq 0 ]; then
  echo "COLUMN_TAG PASS: the early compare equals the entry's at every candidate step 8"
  exit 0
fi
echo "COLUMN_TAG FAIL"
exit 1
