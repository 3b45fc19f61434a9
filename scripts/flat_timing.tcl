set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
set report_dir $::env(FLAT_REPORTS)
set key flat_${mode}_[string tolower $corner]
set failures {}
file mkdir $report_dir

proc fail {reason} {
  global failures
  puts "FLAT FAIL $reason"
  lappend failures $reason
}

proc stop {} {
  global failures
  puts "FLAT FAIL [llength $failures] problems"
  exit 1
}

# INPUTS
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set sdc constraints/${top}_${mode}.sdc
set sram_lib [file join $platform_dir lib NLDM fakeram_256x64.lib]
set netlists $::env(FLAT_NETLISTS)
set spef [expr {[info exists ::env(FLAT_SPEF)] ? $::env(FLAT_SPEF) : ""}]
set slice_spef [expr {[info exists ::env(FLAT_SLICE_SPEF)] ? $::env(FLAT_SLICE_SPEF) : ""}]
foreach file [list {*}$netlists $sdc $sram_lib] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
foreach file [list $spef $slice_spef] {
  if {$file ne "" && ![file readable $file]} {
    fail "missing $file"
  }
}

# A SPEF names its design in its header.
proc spef_design {file} {
  set handle [open $file]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $handle
  }
  set head [read $handle 4000]
  close $handle
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design]} {
    return ""
  }
  return $design
}

foreach {file design} [list $spef $top $slice_spef hsu_slice] {
  if {$file ne "" && [file readable $file] && [spef_design $file] ne $design} {
    fail "$file is a SPEF of \"[spef_design $file]\", not of $design"
  }
}
if {[llength $failures]} {
  stop
}

# LIBRARIES
# One corner a session, with every threshold flavour of the kit. The SRAM
# has a typical view only, which the SDC derates.
suppress_msg 1212
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib*]]
  }
}
read_liberty $sram_lib

# NETLISTS
# The slice's own netlist stands for every copy, so no slice view may be read.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -no_black_boxes $top
if {[catch {get_cells *}]} {
  fail "$top does not link"
  stop
}
set slices [get_cells -quiet -filter "ref_name == hsu_slice" *]
puts "FLAT $top with [llength $slices] slices, mode $mode, corner $corner"

# PARASITICS
# The top's SPEF goes first. Each slice copy then takes the slice's SPEF
# under its instance path, which joins its port nets to the top's.
# The reader's messages go to a log of their own, and any of them fails the run.
proc read_parasitics {} {
  global spef slice_spef slices report_dir key
  set log [file join $report_dir $key.spef.log]
  sta::redirect_file_begin $log
  read_spef $spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
  sta::redirect_file_end
  set handle [open $log]
  set messages [regexp -all -line {^(Warning|Error)} [read $handle]]
  close $handle
  return $messages
}

set parasitics [expr {$spef ne "" && (![llength $slices] || $slice_spef ne "")}]
if {$parasitics} {
  set messages [read_parasitics]
  if {$messages} {
    fail "$messages messages from read_spef, in $key.spef.log"
  }
} elseif {$estimate} {
  puts "FLAT ESTIMATE no parasitics, ideal clocks"
} else {
  fail "no parasitics: set FLAT_SPEF, and FLAT_SLICE_SPEF for the slices, or FLAT_ESTIMATE=1"
  stop
}

# CONSTRAINTS
# With parasitics the netlist is taken as routed, so its clocks are
# propagated and the port budgets count from their mean arrival.
if {$parasitics} {
  set clock_tree_built 1
}
read_sdc $sdc

# The functional SDCs give every chain input ten cycles, naming each slice's
# scan inputs as endpoints, which they are where the slice is a macro. Flat,
# they are hierarchical pins and the SDC's exception misses them (STA-1551),
# which timed slice 0's chain leg at 1 ns (-439.1 ps at SS, run
# top-flush-centre). The same multicycle is set through those pins here.
if {$mode in {func func_off}} {
  set flat_scan_inputs {}
  foreach slice $slices {
    foreach pin [get_pins -quiet [get_full_name $slice]/scan_in*] {
      lappend flat_scan_inputs $pin
    }
  }
  if {[llength $slices] && ![llength $flat_scan_inputs]} {
    fail "no scan inputs found on the slices"
  }
  if {[llength $flat_scan_inputs]} {
    set_multicycle_path -setup 10 -through $flat_scan_inputs
    set_multicycle_path -hold 9 -through $flat_scan_inputs
    puts "FLAT chain multicycle through [llength $flat_scan_inputs] slice scan inputs"
  }
}

# OpenSTA passes no clock edge through an ASAP7 clock gate whose SE is held
# at 1, which would leave every register behind a gate untimed in shift. The
# shift mode is therefore timed with scan_en free: each scan flop's SI path
# is timed at the shift clock as in shift, and its D path is added at the
# same 10 ns, which only adds checks.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {$parasitics} {
  set_propagated_clock [all_clocks]

  # A load set after the SPEF is timed wrongly until the SPEF is read again,
  # and the top's SPEF read alone would cut its nets from the slices'.
  read_parasitics
}

# ANNOTATION
# Every driver with a load needs parasitics to all of its loads. Tie cells
# and drivers of unused input bits are left out.
if {$parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set handle [open [file join $report_dir $key.annotation.rpt] w]
  puts $handle $annotation
  close $handle
  if {![regexp {Found \d+ unannotated drivers} $annotation]
      || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    fail "unreadable parasitic annotation report"
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
        && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} continue
    lappend missing $name
  }
  if {[llength $missing]} {
    fail "[llength $missing] drivers not fully annotated, first [lindex $missing 0]"
  }
}

# SLACK
set prefix [expr {$parasitics ? "FIGURE" : "ESTIMATE"}]
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  if {$wns > 1e6} {
    fail "no $check path"
    continue
  }
  puts "$prefix ${key}_${check}_wns_ps [format %.1f $wns]"
  puts "$prefix ${key}_${check}_tns_ps [format %.1f $tns]"
  if {$wns < 0} {
    fail "$check WNS [format %.1f $wns] ps"
  }
  report_checks -path_delay $side -sort_by_slack -group_path_count 10 -fields {slew cap input_pins} -digits 1 \
    > [file join $report_dir $key.$check.rpt]
}

# SLICE BOUNDARY
# With the slices off, the clamps must stop every path out of them.
if {[llength $slices]} {
  set crossings [dict create \
    into [get_pins -of_objects $slices -filter "direction == input"] \
    out [get_pins -of_objects $slices -filter "direction == output"]]
  dict for {direction pins} $crossings {
    foreach {check side} {setup max hold min} {
      report_checks -path_delay $side -sort_by_slack -through $pins -fields {slew cap input_pins} -digits 1 \
        > [file join $report_dir $key.$direction.$check.rpt]
      set ends [find_timing_paths -path_delay $side -sort_by_slack -through $pins]
      if {$mode eq "func_off" && $direction eq "out"} {
        if {[llength $ends]} {
          fail "$check path out of an isolated slice to [get_full_name [[[lindex $ends 0] vertex] pin]]"
        } else {
          puts "FLAT out slices $check none, isolated"
        }
        continue
      }
      if {![llength $ends]} {
        fail "no $check path $direction the slices"
        continue
      }
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      puts "FLAT $direction slices $check [format %.1f $slack] ps at [get_full_name [[$end vertex] pin]]"
    }
  }
}

if {[llength $failures]} {
  stop
}
puts "FLAT [expr {$parasitics ? {PASS} : {ESTIMATE}}]"
