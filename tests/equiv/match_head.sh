#!/bin/bash
# Sequential equivalence of the match list before and after the head cell
# folds its constant inputs (HEAD parameter of kpm_match_cell): the list of
# commit 36bc1ff against the working tree's, flattened, proved by Yosys
# (equiv_make, equiv_simple and equiv_induct). With --bad, the head cell is
# broken first (it takes the entry above on every insert) and the proof
# must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/gold" "$work/gate"
for f in kpm_pkg.sv kpm_match_cell.sv kpm_match.sv; do
  git -C "$root" show 36bc1ff:rtl/$f > "$work/gold/$f"
  cp "$root/rtl/$f" "$work/gate/$f"
done
if [ "${1:-}" = "--bad" ]; then
  sed -i "s/assign from_above       = HEAD ? 1'b0 : above_greater;/assign from_above       = HEAD ? 1'b1 : above_greater;/" "$work/gate/kpm_match_cell.sv"
  grep -q "HEAD ? 1'b1" "$work/gate/kpm_match_cell.sv" || { echo "match_head: bad input not made"; exit 2; }
fi
cat > "$work/eq.ys" <<YS
read_slang $work/gold/kpm_pkg.sv $work/gold/kpm_match_cell.sv $work/gold/kpm_match.sv --top kpm_match
prep -top kpm_match -flatten
rename kpm_match gold
design -stash gold
read_slang $work/gate/kpm_pkg.sv $work/gate/kpm_match_cell.sv $work/gate/kpm_match.sv --top kpm_match
prep -top kpm_match -flatten
rename kpm_match gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
if yosys -q -l "$work/eq.log" -s "$work/eq.ys" > /dev/null 2>&1; then
  grep -E "Of those cells" "$work/eq.log"
  echo "match_head: equivalent"
  [ "${1:-}" = "--bad" ] && { echo "match_head: the broken head cell passed"; exit 1; }
  exit 0
else
  grep -E "unproven|ERROR" "$work/eq.log" | head -3
  if [ "${1:-}" = "--bad" ]; then echo "match_head: the broken head cell fails as it must"; exit 0; fi
  echo "match_head: not equivalent"; exit 1
fi
