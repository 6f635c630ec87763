# Shift simulation with Icarus or Verilator

# Sourced by run_scan.sh and cut_chain.sh, whose fail() ends the run.
scan_simulator=${SCAN_SIMULATOR:-icarus}
scan_bench=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
scan_kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
scan_liberty=/opt/orfs/flow/platforms/asap7/lib/NLDM

# Check the simulator's tools and cell models
check_simulator() {
  local tool
  case $scan_simulator in
    icarus)
      for tool in iverilog vvp timeout; do
        command -v $tool >/dev/null || fail "$tool not found"
      done
      ls $scan_kit/asap7sc7p5t_*.v >/dev/null 2>&1 || fail "no cell models in $scan_kit"
      ;;
    verilator)
      for tool in verilator yosys timeout; do
        command -v $tool >/dev/null || fail "$tool not found"
      done
      ls $scan_liberty/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_2*.lib* >/dev/null 2>&1 ||
        fail "no LVT and SLVT Liberty files in $scan_liberty"
      [ -s $scan_bench/clock_gates.v ] || fail "no $scan_bench/clock_gates.v"
      ;;
    *)
      fail "SCAN_SIMULATOR is $scan_simulator, not icarus or verilator"
      ;;
  esac
}

# Print the build's progress every minute until it ends
build_ticker() {
  local start=$SECONDS
  while sleep 60 && kill -0 $$ 2>/dev/null; do
    echo "Scan shift: still building after $((SECONDS - start)) s"
  done
}

# Build the bench on the traced views in WORK and shift the pattern,
# with the macro models and netlists as the remaining arguments.
simulate_shift() {
  local work=$1
  local out=$2
  shift 2
  local chains
  chains=$(wc -l <$work/chains.txt)
  local limit=${SCAN_TIMEOUT:-14400}
  local jobs=${SCAN_JOBS:-3}
  local status
  mkdir -p $out
  rm -f $out/scan.log

  if [ $scan_simulator = icarus ]; then

    # Compile with the kit's cell models
    echo "Scan shift: compiling $chains chains with Icarus, log in $out/compile.log"
    iverilog -g2012 -o $out/scan.vvp -s scan_tb -P scan_tb.CHAINS=$chains \
      $scan_bench/scan_tb.sv $work/scan_dut.v $work/cells.v $scan_kit/asap7sc7p5t_*.v "$@" \
      >$out/compile.log 2>&1 || fail "iverilog failed (see $out/compile.log)"

    # Shift the pattern through every chain
    echo "Scan shift: simulating, log in $out/scan.log"
    timeout $limit vvp -n $out/scan.vvp +chains=$work/chains.txt | tee $out/scan.log
    status=${PIPESTATUS[0]}
    [ $status -eq 0 ] || fail "vvp stopped with status $status"
    return 0
  fi

  # Write cell models from the LVT, SLVT and RVT Liberty files
  echo "Scan shift: writing cell models from $scan_liberty"
  yosys -q -l $out/liberty_cells.log \
    -p "read_liberty -ignore_miss_func $(echo $scan_liberty/asap7sc7p5t_*_{LVT,SLVT,RVT}_TT_nldm_2*.lib*);
        write_verilog -noattr $out/liberty_cells.v" >/dev/null 2>&1 ||
    fail "yosys could not read the Liberty files (see $out/liberty_cells.log)"

  # Stub the taps, fillers and decaps, which have no pins and no Liberty cell
  grep -ohE '^\s*\w+\s+\S+\s*\(\s*\)\s*;' "$@" | awk '{print $1}' | sort -u |
    grep -vxFf <(sed -n 's/^module \(\w*\).*/\1/p' $out/liberty_cells.v $scan_bench/clock_gates.v) |
    awk '{print "module " $1 ";\nendmodule\n"}' >$out/physical_cells.v
  echo "Scan shift: $(grep -c '^module' $out/physical_cells.v) cells without pins stubbed"

  # Build the bench, two-state and without delays
  echo "Scan shift: building $chains chains with Verilator on $jobs threads, log in $out/compile.log"
  build_ticker &
  local ticker=$!
  local start=$SECONDS
  timeout $limit verilator --binary --timing -j $jobs --threads 1 \
    --top-module scan_tb -GCHAINS=$chains --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --Mdir $out/obj -o scan_tb \
    $scan_bench/scan_tb.sv $work/scan_dut.v $out/liberty_cells.v $scan_bench/clock_gates.v \
    $out/physical_cells.v "$@" >$out/compile.log 2>&1
  status=$?
  kill $ticker
  [ $status -eq 0 ] || {
    grep -m 3 '%Error' $out/compile.log
    fail "verilator stopped with status $status (see $out/compile.log)"
  }
  echo "Scan shift: built in $((SECONDS - start)) s"

  # Shift the pattern from random start values, which stand in for the
  # unknowns that a two-state simulator cannot hold
  local seed=${SCAN_SEED:-1}
  echo "Scan shift: simulating from random start values (seed $seed), log in $out/scan.log"
  timeout $limit $out/obj/scan_tb +chains=$work/chains.txt +verilator+rand+reset+2 +verilator+seed+$seed |
    tee $out/scan.log
  status=${PIPESTATUS[0]}
  [ $status -eq 0 ] || fail "the Verilator bench stopped with status $status"
}
