#!/bin/bash
# usage: tests/slices_off/run.sh rtl | netlist NETLIST.v
set -u
mode=${1:-}
netlist=${2:-}
name="slices_off_$mode"
build=build/own_checks/$name
here=tests/slices_off
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
limit=${SIM_TIMEOUT:-1800}

fail() {
  echo "CHECK FAIL $name: $1"
  exit 1
}

for tool in iverilog vvp yosys tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for model in $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/fakeram_256x64.sv; do
  [ -f $model ] || fail "$model missing"
done
rm -rf $build
mkdir -p $build

# TOP SOURCES
top_rtl="rtl/hsu_pkg.sv $(ls rtl/*.sv | grep -v -e '^rtl/hsu_pkg.sv$' -e '^rtl/hsu_slice' | tr '\n' ' ')"
kit_models="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"

case $mode in
  rtl)
    # Flops of the RTL by name from yosys, before any optimization renames them.
    liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
    cat > $build/state.ys <<EOF
read_liberty -lib $liberty/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_slang --blackboxed-module hsu_slice --blackboxed-module fakeram_256x64 tb/fakeram_256x64.sv $top_rtl $(ls rtl/hsu_slice*.sv | tr '\n' ' ')
hierarchy -top hsu_top
proc
memory_map
tee -q -o $build/state.txt select -list t:\$*dff* %x:+[Q] t:* %d
tee -q -o $build/cells.txt select -list t:AND*_ASAP7_75t_* t:fakeram_256x64
EOF
    yosys -q -l $build/state.log -s $build/state.ys > /dev/null \
      || fail "yosys could not list the RTL flops (see $build/state.log)"
    tclsh $here/probes.tcl rtl $build/probes.svh $build/state.txt $build/cells.txt $top_rtl \
      || fail "no probes"
    sources="$top_rtl $here/hsu_slice_unknown.sv tb/fakeram_256x64.sv
      $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    ;;
  netlist)
    [ -n "$netlist" ] || fail "no netlist given"
    [ -f "$netlist" ] || fail "$netlist missing"
    tclsh $here/probes.tcl netlist $build/probes.svh $netlist || fail "no probes"
    tclsh $here/cell_flavours.tcl $build/cell_flavours.v $kit_models > /dev/null || fail "no cell wrappers"
    sources="rtl/hsu_pkg.sv $netlist $here/hsu_slice_unknown.sv tb/fakeram_256x64.sv
      $kit_models $kit/empty.v $build/cell_flavours.v"
    ;;
  *)
    fail "mode must be rtl or netlist"
    ;;
esac

# COMPILE AND RUN
iverilog -g2012 -gsupported-assertions -o $build/sim.vvp -s slices_off_tb -I $build \
  $here/slices_off_tb.sv $sources > $build/compile.log 2>&1 \
  || { grep -v 'sorry: ifnone' $build/compile.log | head -20; fail "Icarus could not compile (see $build/compile.log)"; }

# The second run starts every flop from the complement of the first one's value.
for start in drawn complement; do
  plusarg=""
  [ $start = complement ] && plusarg=+start_complement
  echo "START $start"
  timeout $limit vvp -n $build/sim.vvp $plusarg > $build/sim_$start.log 2>&1
  status=$?
  grep -E '^(UNKNOWN|COMMAND|SLICES|HANDSHAKE|FIGURE|NOTE|CHECK)' $build/sim_$start.log
  [ $status -eq 124 ] && fail "$start start: time-out after $limit s"
  last=$(grep '^CHECK ' $build/sim_$start.log | tail -1)
  [ "$last" = "CHECK PASS slices_off" ] || fail "$start start: ${last#CHECK FAIL slices_off: }"
done
echo "CHECK PASS $name"
