#!/bin/bash
# Hand-off view checks

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
views=${VIEWS_OUT:-$root/build/views}
work=${VIEWS_CHECK_OUT:-$views/check}
corners=${VIEWS_CORNERS:-slow typical fast}
python=${PYTHON_EXE:-python3}
export PYTHONDONTWRITEBYTECODE=1
here=$root/tests/views
mkdir -p $work
status=0

# The largest difference between a model arc and flat timing, in ps
# OpenROAD and the flat run read the same paths about 1 ps apart, and the
# output arcs are interpolated in the model's load table at 4 fF.
tolerance=${VIEWS_TOLERANCE:-5}

# Run one check, keep its log and show its summary
# VIEWS_ONLY names the checks to run, for the bad-input cases.
check() {
  local name=$1
  shift
  if [ -n "${VIEWS_ONLY:-}" ] && [[ " $VIEWS_ONLY " != *" $name "* ]]; then
    echo "views check: $name not selected"
    return
  fi
  echo "views check: $name, log in $work/$name.log"
  "$@" >$work/$name.log 2>&1
  local result=$?
  grep -E "(check|reference): (PASS|FAIL|worst|drawn|clock insertion|[0-9]+ arcs)" $work/$name.log
  if [ $result -ne 0 ]; then
    echo "views check: $name FAIL"
    status=1
  fi
}

# Stop at a missing view
for file in kpm_top/kpm_top.gds kpm_top/kpm_top.lef kpm_top/kpm_top.v kpm_top/kpm_top.synth.v \
  kpm_top/kpm_top.spef kpm_top/kpm_top.func.sdc kpm_top/kpm_top.shift.sdc \
  kpm_tile/kpm_tile.gds kpm_tile/kpm_tile.lef kpm_tile/kpm_tile.v kpm_tile/kpm_tile.spef; do
  if [ ! -e $views/$file ]; then
    echo "views check: FAIL, missing $views/$file"
    exit 1
  fi
done
for corner in slow typical fast; do
  for level in kpm_top kpm_tile; do
    if [ ! -e $views/$level/${level}_$corner.lib ]; then
      echo "views check: FAIL, missing $views/$level/${level}_$corner.lib"
      exit 1
    fi
  done
done

# Check the names of every view against the final netlists
check names_top $python $here/check_names.py --cell kpm_top --netlist $views/kpm_top/kpm_top.v \
  --other-netlist $views/kpm_top/kpm_top.synth.v --lef $views/kpm_top/kpm_top.lef \
  --liberty $views/kpm_top/kpm_top_{slow,typical,fast}.lib --gds $views/kpm_top/kpm_top.gds \
  --spef $views/kpm_top/kpm_top.spef --sdc $views/kpm_top/kpm_top.{func,shift}.sdc \
  --instances kpm_tile=8 fakeram7_256x256=18
check names_tile $python $here/check_names.py --cell kpm_tile --netlist $views/kpm_tile/kpm_tile.v \
  --lef $views/kpm_tile/kpm_tile.lef --liberty $views/kpm_tile/kpm_tile_{slow,typical,fast}.lib \
  --gds $views/kpm_tile/kpm_tile.gds --spef $views/kpm_tile/kpm_tile.spef

# Check the LEF pins against the GDS
check pins_top $python $here/check_pins.py $views/kpm_top/kpm_top.lef $views/kpm_top/kpm_top.gds \
  --cell kpm_top --edge west --signal-layer M4 --supply-layer M9 --obstructions M1-M8 --open M9
check pins_tile $python $here/check_pins.py $views/kpm_tile/kpm_tile.lef $views/kpm_tile/kpm_tile.gds \
  --cell kpm_tile --edge north --signal-layer M5 --supply-layer M6 --obstructions M1-M6

command -v sta >/dev/null || { echo "views check: FAIL, sta not found"; exit 1; }

# Check the tile's setup and hold tables against the tile's flat timing
# Between grid points the tables are interpolated, which on the routed
# tile of the release build read up to 0.6 ps from flat timing.
table_tolerance=${VIEWS_TABLE_TOLERANCE:-1}
for corner in $corners; do
  check tile_tables_$corner $python $here/check_tile_tables.py --liberty $views/kpm_tile/kpm_tile_$corner.lib \
    --netlist $views/kpm_tile/kpm_tile.v --spef $views/kpm_tile/kpm_tile.spef --corner $corner \
    --work $work/tile_tables_$corner --tolerance $table_tolerance
done

# Check the top's timing models against flat timing, one corner a run
# The reference is kept until its netlists, parasitics, constraints or
# script change, so that a rerun of the comparison alone is quick.
for corner in $corners; do
  if [ -n "${VIEWS_ONLY:-}" ] && [[ " $VIEWS_ONLY " != *" liberty_$corner "* ]]; then
    echo "views check: liberty_$corner not selected"
    continue
  fi
  reference=$work/reference_$corner.txt
  stale=0
  for input in $views/kpm_top/kpm_top.v $views/kpm_top/kpm_top.spef $views/kpm_tile/kpm_tile.v \
    $views/kpm_tile/kpm_tile.spef $root/constraints/kpm_top.flow.sdc $root/constraints/kpm_top.func.sdc \
    $here/liberty_reference.tcl; do
    [ $input -nt $reference ] && stale=1
  done
  if [ ! -s $reference ] || [ $stale -eq 1 ]; then
    echo "views check: flat reference at $corner, log in $work/reference_$corner.log"
    (cd $root && KPM_CORNER=$corner KPM_REFERENCE=$reference.partial KPM_SDC=constraints/kpm_top.flow.sdc \
      KPM_TOP_NETLIST=$views/kpm_top/kpm_top.v KPM_TOP_SPEF=$views/kpm_top/kpm_top.spef \
      KPM_TILE_NETLIST=$views/kpm_tile/kpm_tile.v KPM_TILE_SPEF=$views/kpm_tile/kpm_tile.spef \
      timeout 3600 sta -no_init -no_splash -threads ${VIEWS_THREADS:-2} -exit tests/views/liberty_reference.tcl \
      >$work/reference_$corner.log 2>&1) && mv $reference.partial $reference
    if [ ! -s $reference ]; then
      echo "views check: FAIL, no flat reference at $corner"
      status=1
      continue
    fi
  fi
  check liberty_$corner $python $here/check_liberty.py $views/kpm_top/kpm_top_$corner.lib $reference \
    --tolerance $tolerance
done

result=$([ $status -eq 0 ] && echo PASS || echo FAIL)
echo "VIEWS CHECK $result${VIEWS_ONLY:+, only $VIEWS_ONLY}"
exit $status
