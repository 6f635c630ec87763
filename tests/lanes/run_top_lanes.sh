#!/bin/bash
# kpm_top elaborated at 16 and 32 lanes
#
# kpm_top is built at 16 lanes only, and any other LANES must stop
# elaboration. Yosys reads the top with read_slang as the top flow does
# (flow/kpm_top/config.mk): the same options and sources, the library
# cells and the memory from the platform's Liberty files. The tile is a
# macro there, read from its built Liberty view, so here its sources are
# read and the module is blackboxed instead. LANES = 16 must elaborate and
# LANES = 32 must stop at the top's $error. Verilator lints the top at 16
# lanes. With --bad, kpm_top is the version in tests/cases/top_lanes, and
# the check must fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-}
if [ -n "$mode" ] && [ "$mode" != --bad ]; then
  echo "usage: tests/lanes/run_top_lanes.sh [--bad]" >&2
  exit 2
fi
work=${KPM_WORK:-$root/build/tests/top_lanes}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libraries=("$platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$platform/lib/NLDM/fakeram7_256x256.lib")
message="kpm_top: LANES = 32, but kpm_top is built at 16 lanes only"

fail() {
  echo "TOP_LANES FAIL: $*"
  exit 1
}

# Check the tools and files
for tool in yosys verilator; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "no $library"
done
top=rtl/kpm_top.sv
if [ "$mode" = --bad ]; then
  top=tests/cases/top_lanes/kpm_top.sv
  echo "top_lanes: rtl/kpm_top.sv replaced by $top"
fi
[ -f "$root/$top" ] || fail "no $top"
rm -rf "$work"
mkdir -p "$work"

# Take the top flow's sources, then the tile's
cd "$root"
sources=(rtl/kpm_pkg.sv)
for source in rtl/*.sv; do
  case $(basename $source) in
    kpm_pkg.sv | kpm_tile.sv | kpm_lane.sv | kpm_exp_table.sv) ;;
    kpm_top.sv) sources+=("$top") ;;
    *) sources+=("$source") ;;
  esac
done
sources+=(rtl/kpm_tile.sv rtl/kpm_lane.sv rtl/kpm_exp_table.sv)

# Elaborate with yosys at each width
elaborate() {
  yosys -q -l "$work/yosys_$1.log" -p "read_liberty -overwrite -setattr liberty_cell -lib ${libraries[*]}; \
    read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top kpm_top ${sources[*]} \
    -G LANES=$1 --blackboxed-module kpm_tile; hierarchy -check -top kpm_top" > /dev/null 2>&1
}

echo "top_lanes: elaborating kpm_top at LANES = 16"
elaborate 16 || { grep -m3 "error" "$work/yosys_16.log"; fail "kpm_top does not elaborate at LANES = 16 (see $work/yosys_16.log)"; }
grep -q "Build succeeded: 0 errors" "$work/yosys_16.log" || fail "no elaboration verdict at LANES = 16 (see $work/yosys_16.log)"
echo "top_lanes: LANES = 16 elaborates"

echo "top_lanes: elaborating kpm_top at LANES = 32"
stopped=0
if elaborate 32; then
  grep -q "Build succeeded: 0 errors" "$work/yosys_32.log" || fail "no elaboration verdict at LANES = 32 (see $work/yosys_32.log)"
  echo "top_lanes: LANES = 32 elaborates"
elif grep -q "error: \$error encountered: $message" "$work/yosys_32.log"; then
  grep -m1 "error: \$error encountered" "$work/yosys_32.log"
  stopped=1
else
  grep -m3 "error" "$work/yosys_32.log"
  fail "LANES = 32 stopped on another error (see $work/yosys_32.log)"
fi

# Lint the top at 16 lanes, with an empty clock gate
cat > "$work/icg.sv" <<'SV'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  assign GCLK = CLK;
endmodule
SV
echo "top_lanes: linting kpm_top at LANES = 16 with verilator"
verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -GLANES=16 --top-module kpm_top \
  "$work/icg.sv" models/fakeram7_256x256.sv rtl/kpm_pkg.sv $(printf '%s\n' "${sources[@]}" | grep -v kpm_pkg.sv) \
  > "$work/verilator_16.log" 2>&1 || { grep -m3 "%Error" "$work/verilator_16.log"; fail "verilator lint failed at LANES = 16 (see $work/verilator_16.log)"; }

if [ "$mode" = --bad ]; then
  [ $stopped -eq 0 ] || fail "the bad top stopped at LANES = 32"
  echo "TOP_LANES PASS: the bad top elaborated at LANES = 32 without an error"
  exit 0
fi
[ $stopped -eq 1 ] || fail "kpm_top elaborated at LANES = 32 without an error"
echo "TOP_LANES PASS: LANES = 16 elaborates and LANES = 32 stops at the top's error"
