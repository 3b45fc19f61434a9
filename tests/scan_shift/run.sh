#!/bin/bash
# usage: tests/scan_shift/run.sh slice SLICE.v SLICE_CHAINS.txt | top TOP.v TOP_CHAINS.txt SLICE.v SLICE_CHAINS.txt
# SIMULATOR=icarus or verilator overrides the default: Icarus for the slice, Verilator for the top.
set -u
level=${1:-}
netlist=${2:-}
chains=${3:-}
slice_netlist=${4:-}
slice_chains=${5:-}
name="scan_shift_$level"
build=${CHECK_DIR:-build/own_checks}/$name
here=tests/scan_shift
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
kit=$platform/verilog/stdcell
seed=${SEED:-$(date +%s)}
jobs=4  # compile jobs, the model itself runs on one thread

fail() {
  echo "CHECK FAIL $name: $1"
  exit 1
}

case $level in
  slice)
    [ -n "$chains" ] || fail "slice netlist and chain list needed"
    simulator=${SIMULATOR:-icarus}
    defines=""
    sources="$netlist"
    ;;
  top)
    [ -n "$slice_chains" ] || fail "top and slice netlists and chain lists needed"
    simulator=${SIMULATOR:-verilator}
    defines="-DSCAN_TOP"
    sources="$netlist $slice_netlist tb/fakeram_256x64.sv"
    ;;
  *)
    fail "level must be slice or top"
    ;;
esac
case $simulator in
  icarus) tools="iverilog vvp" ;;
  verilator) tools="verilator make c++" ;;
  *) fail "SIMULATOR must be icarus or verilator" ;;
esac
for tool in $tools tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in $sources $chains $slice_chains; do
  [ -f $file ] || fail "$file missing"
done
rm -rf $build
mkdir -p $build

# CHAINS
tclsh $here/chains.tcl $build/chains.svh $netlist $chains $slice_netlist $slice_chains > $build/chains.log
status=$?
cat $build/chains.log
[ $status -eq 0 ] || fail "chain list rejected"

# ICARUS
# The kit's flop primitive is wrapped in a copy of its sequential models, so
# that every flop starts from random state (see random_flop.v).
if [ $simulator = icarus ]; then
  limit=${SIM_TIMEOUT:-$([ $level = top ] && echo 28800 || echo 3600)}
  models="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  sequential=$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
  for model in $models $sequential $kit/empty.v; do
    [ -f $model ] || fail "$model missing"
  done
  sed -e 's/^\(\s*\)altos_dff (/\1altos_dff_random u_state (/' $sequential > $build/sequential_random.v
  [ $(grep -c 'altos_dff_random u_state' $build/sequential_random.v) -gt 0 ] || fail "no flop primitive found in $sequential"
  tclsh tests/slices_off/cell_flavours.tcl $build/cell_flavours.v $models $sequential > /dev/null \
    || fail "no cell wrappers"

  start=$SECONDS
  iverilog -g2012 -o $build/sim.vvp -s scan_shift_tb -I $build $defines \
    $here/scan_shift_tb.sv $here/random_flop.v $sources $models $build/sequential_random.v $kit/empty.v \
    $build/cell_flavours.v > $build/compile.log 2>&1 \
    || { grep -v 'sorry: ifnone' $build/compile.log | head -20; fail "Icarus could not compile (see $build/compile.log)"; }
  compiled=$((SECONDS - start))
  command="vvp -n $build/sim.vvp +seed=$seed"
fi

# VERILATOR
# Two-state cell models come from the kit's Liberty, and every flop and latch
# starts from Verilator's random reset with the seed. At the top the slice is
# verilated once as a library that all eight instances share, because the
# flat netlist takes over half an hour and 40 GB to verilate.
if [ $simulator = verilator ]; then
  limit=${SIM_TIMEOUT:-600}
  compile_limit=${COMPILE_TIMEOUT:-3600}
  libraries=""
  for group in AO INVBUF OA SIMPLE SEQ; do
    for flavour in RVT LVT SLVT; do
      liberty=$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -1)
      [ -n "$liberty" ] || fail "no TT Liberty for ${group} ${flavour} in $platform/lib/NLDM"
      libraries="$libraries $liberty"
    done
  done
  [ -f $kit/empty.v ] || fail "$kit/empty.v missing"
  tclsh $here/liberty_cells.tcl $build/cells.v $libraries > $build/cells.log 2>&1 \
    || { cat $build/cells.log; fail "no cell models from Liberty"; }
  cat $build/cells.log
  cells="$build/cells.v $here/scan_clock_gate.v $kit/empty.v"
  options="--x-assign unique --x-initial unique -Wno-fatal -Wno-PINMISSING --threads 1
    --verilate-jobs $jobs --build-jobs $jobs"

  start=$SECONDS
  if [ $level = top ]; then
    library=$(cd $build && pwd)/slice_library
    timeout $compile_limit verilator --cc --build --lib-create hsu_slice --top-module hsu_slice \
      -Mdir $library $options $slice_netlist $cells > $build/slice_library.log 2>&1 \
      || { grep '%Error' $build/slice_library.log | head -20; fail "Verilator could not build the slice library (see $build/slice_library.log)"; }
    sources="$netlist tb/fakeram_256x64.sv $library/hsu_slice.sv $library/libhsu_slice.a"
  fi
  timeout $compile_limit verilator --binary --timing --top-module scan_shift_tb -Mdir $build/obj -I$build $defines \
    $options $here/scan_shift_tb.sv $sources $cells > $build/compile.log 2>&1 \
    || { grep '%Error' $build/compile.log | head -20; fail "Verilator could not compile (see $build/compile.log)"; }
  compiled=$((SECONDS - start))
  command="$build/obj/Vscan_shift_tb +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed"
fi

# RUN
echo "NOTE $simulator, seed $seed, compiled in $compiled s"
start=$SECONDS
timeout $limit $command > $build/sim.log 2>&1
status=$?
echo "NOTE simulated in $((SECONDS - start)) s"
grep -E '^(NOTE|CHAIN|FIGURE|CHECK)' $build/sim.log
[ $status -eq 124 ] && fail "time-out after $limit s"
[ $status -eq 0 ] || fail "simulator exited with status $status (see $build/sim.log)"
last=$(grep '^CHECK ' $build/sim.log | tail -1)
case "$last" in
  "CHECK PASS "*) echo "CHECK PASS $name" ;;
  "CHECK FAIL "*) fail "${last#CHECK FAIL *: }" ;;
  *) fail "no verdict from the simulation (see $build/sim.log)" ;;
esac
