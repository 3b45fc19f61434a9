#!/bin/bash
# usage: scripts/idle_power.sh SLICE.odb
set -u
odb=${1:-}
limit=${IDLE_LIMIT_PCT:-15}
annotated_min=${IDLE_ANNOTATED_PCT:-95}
build=${IDLE_BUILD:-build/own_checks/idle_power}
jobs=${NUM_CORES:-2}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
name=idle_power_share_hsu_slice

fail() {
  echo "FIGURE $name - $limit FAIL ($1)"
  exit 1
}

for tool in openroad verilator iverilog vvp python3 tclsh awk; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$odb" ] || fail "no slice database given"
[ -f "$odb" ] || fail "$odb missing"
rm -rf $build
mkdir -p $build
verilate="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --build-jobs $jobs -Itests/idle_power"
kit_models="$kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# NETLIST
# The activity has to name the database's own cells, so the netlist is
# written from it. Without a clock tree most of the idle power is missing.
# The tree builder marks its nets as clock nets, and a placed database has none.
# Fillers, decaps and taps are left out, since the kit's empty models cover
# only their R flavour and the routed slice has both.
cat > $build/netlist.tcl <<EOF
read_db $odb
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/hsu_slice.v
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[\$net getSigType] eq "CLOCK"} {
    incr count
  }
}
puts "clock tree nets \$count"
EOF
openroad -exit -no_init $build/netlist.tcl > $build/netlist.log 2>&1 || fail "no netlist from $odb"
tree=$(awk '$1 == "clock" && $2 == "tree" {print $4}' $build/netlist.log)
[ -n "$tree" ] && [ "$tree" -gt 0 ] || fail "no clock tree in $odb"

# WORKLOAD TRACE
# The top's testbench runs the workload on the RTL and records slice 0's
# ports in every cycle.
sources=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  || fail "cannot read design.json"
$verilate --Mdir $build/record --top-module hsu_slice_record -o sim $sources $kit_models tests/idle_power/slice_record.sv \
  > $build/record_build.log 2>&1 || fail "Verilator could not build the recorder (see $build/record_build.log)"
$build/record/sim +test=workload +trace_file=$build/slice.trace > $build/record.log 2>&1
grep -q '^BENCH PASS' $build/record.log || fail "the workload run failed (see $build/record.log)"

# NETLIST RUNS
# Icarus dumps every cell pin of the slice within seconds of compiling,
# where Verilator's traced build of the netlist takes hours.
tclsh tests/slices_off/cell_flavours.tcl $build/cell_flavours.v $kit_models > /dev/null || fail "no cell wrappers"
iverilog -g2012 -Itests/idle_power -o $build/slice.vvp -s hsu_slice_power_tb tests/idle_power/slice_power_tb.sv \
  $build/hsu_slice.v $kit_models $kit/empty.v $build/cell_flavours.v > $build/slice_compile.log 2>&1 \
  || fail "Icarus could not compile the netlist runs (see $build/slice_compile.log)"
vvp -n $build/slice.vvp +dump_file=$build/idle.vcd > $build/idle.log 2>&1
vvp -n $build/slice.vvp +dump_file=$build/workload.vcd +trace_file=$build/slice.trace > $build/workload.log 2>&1
grep -h '^POWER' $build/idle.log $build/workload.log
grep -q '^POWER DUMP idle' $build/idle.log || fail "no idle activity (see $build/idle.log)"
grep -q '^POWER DUMP cycles' $build/workload.log || fail "no workload activity (see $build/workload.log)"

# POWER
# At SS on placement parasitics, with every threshold flavour read, so that
# a cell of a flavour that the flow does not use still counts. A cell with
# no Liberty fails the run. Standard-cell power is the total less macros and
# pads. Each run prints its power and its clock network's in mW, and the
# share of pins that the activity annotates.
power() {
  cat > $build/power_$1.tcl <<EOF
source flow/scripts/load.tcl
set threshold_flavours {RVT LVT SLVT}
read_db $odb
load_timing
set missing 0
foreach cell [get_cells *] {
  if {[get_property \$cell liberty_cell] eq ""} {
    incr missing
  }
}
puts "cells without liberty \$missing"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_vcd -scope hsu_slice_power_tb/dut $build/$1.vcd
report_activity_annotation
report_power -scene ss -digits 6
EOF
  LEVEL=hsu_slice BUILD_DIR=$build NUM_CORES=$jobs openroad -exit -no_init $build/power_$1.tcl \
    > $build/power_$1.log 2>&1 || { echo "FAIL no $1 power (see $build/power_$1.log)"; return; }
  awk -v run=$1 -v floor=$annotated_min '
    $1 == "cells" && $2 == "without" { unlisted = $4 }
    $1 == "vcd" { annotated = $2 }
    $1 == "unannotated" { missing = $2 }
    $1 == "Clock" { clock = $5 }
    $1 == "Macro" || $1 == "Pad" { other += $5 }
    $1 == "Total" && NF >= 5 { total = $5 }
    END {
      if (unlisted == "" || annotated == "" || total == "") { print "FAIL no annotation or power in the " run " report"; exit }
      if (unlisted > 0) { printf "FAIL %d cells have no Liberty\n", unlisted; exit }
      share = 100 * annotated / (annotated + missing)
      if (share < floor) { printf "FAIL the %s activity annotates %.1f%% of pins\n", run, share; exit }
      printf "%s %.4f %.4f %.1f\n", run, 1e3 * (total - other), 1e3 * clock, share
    }' $build/power_$1.log
}

idle=$(power idle)
load=$(power workload)
for result in "$idle" "$load"; do
  case "$result" in
    FAIL*) fail "${result#FAIL }" ;;
  esac
  set -- $result
  echo "$1: $2 mW of standard cells, $3 mW of it in the clock network, $4% of pins annotated"
done

# SHARE
set -- $idle
idle_mw=$2
set -- $load
share=$(awk -v idle=$idle_mw -v load=$2 'BEGIN { printf "%.2f", 100 * idle / load }')
verdict=$(awk -v share=$share -v limit=$limit 'BEGIN { print (share <= limit) ? "PASS" : "FAIL" }')
echo "FIGURE $name $share $limit $verdict"
[ $verdict = PASS ]
