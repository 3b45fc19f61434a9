#!/bin/bash
# usage: tests/bist/run.sh rtl | netlist NETLIST.v [+broken_bank=N] [+seed=N]
set -u
mode=${1:-}
netlist=${2:-}
name="bist_$mode"
build=build/own_checks/$name
here=tests/bist
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit=${SIM_TIMEOUT:-1800}

fail() {
  echo "CHECK FAIL $name: $1"
  exit 1
}

for tool in iverilog vvp tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for model in $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/fakeram_256x64.sv \
  tb/hsu_regulator_model.sv tests/slices_off/hsu_slice_unknown.sv; do
  [ -f $model ] || fail "$model missing"
done
rm -rf $build
mkdir -p $build

# SOURCES
top_rtl="rtl/hsu_pkg.sv $(ls rtl/*.sv | grep -v -e '^rtl/hsu_pkg.sv$' -e '^rtl/hsu_slice' | tr '\n' ' ')"
kit_models="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"

case $mode in
  rtl)
    rams=$(for bank in 0 1 2 3 4 5 6 7; do echo "g_bank[$bank].u_bank.u_ram"; done)
    sources="$top_rtl $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    ;;
  netlist)
    [ -n "$netlist" ] || fail "no netlist given"
    [ -f "$netlist" ] || fail "$netlist missing"
    shift
    rams=$(sed -n -E 's/^ *fakeram_256x64 +\\?([^ ]+) .*/\1/p' $netlist)
    tclsh tests/slices_off/cell_flavours.tcl $build/cell_flavours.v $kit_models > /dev/null || fail "no cell wrappers"
    sources="rtl/hsu_pkg.sv $netlist $kit_models $kit/empty.v $build/cell_flavours.v"
    ;;
  *)
    fail "mode must be rtl or netlist"
    ;;
esac
shift

# SRAM PROBES
# The probe's bank number comes from the macro's name in the design, apart from the fault
# hook's own reading of its path, so that the two are checked against each other.
[ $(echo "$rams" | grep -c .) -eq 8 ] || fail "expected 8 SRAM macros, found $(echo "$rams" | grep -c .)"
pins=""
hooks=""
for ram in $rams; do
  bank=$(echo "$ram" | sed -n -E 's/^g_bank\[([0-7])\]\..*/\1/p')
  [ -n "$bank" ] || fail "no bank number in $ram"
  path="dut.$ram"
  [ $mode = netlist ] && path="dut.\\$ram "
  pins="$pins
assign ram_ce[$bank] = $path.ce_in;
assign ram_we[$bank] = $path.we_in;"
  hooks="$hooks
  hook_bank[$bank] = $path.bank;"
done
printf '%s\n\ntask automatic read_hook_banks();%s\nendtask\n' "$pins" "$hooks" > $build/rams.svh

# COMPILE AND RUN
iverilog -g2012 -gsupported-assertions -o $build/sim.vvp -s bist_tb -I $build -DSLICE_BENCH=bist_tb \
  tb/fakeram_256x64.sv $here/bist_tb.sv $sources tests/slices_off/hsu_slice_unknown.sv \
  tb/hsu_regulator_model.sv > $build/compile.log 2>&1 \
  || { grep -v 'sorry: ifnone' $build/compile.log | head -20; fail "Icarus could not compile (see $build/compile.log)"; }

timeout $limit vvp -n $build/sim.vvp "$@" > $build/sim.log 2>&1
status=$?
grep -E '^(BIST|FIGURE|NOTE|CHECK)' $build/sim.log
[ $status -eq 124 ] && fail "time-out after $limit s"
last=$(grep '^CHECK ' $build/sim.log | tail -1)
case "$last" in
  "CHECK PASS bist") echo "CHECK PASS $name" ;;
  "CHECK FAIL "*) fail "${last#CHECK FAIL bist: }" ;;
  *) fail "no verdict from the simulation (see $build/sim.log)" ;;
esac
