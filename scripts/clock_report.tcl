source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts load.tcl]
source [file join $flow_dir clock_balance.tcl]
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : ""}]

# LIMITS
# The registers on port paths lie within 30 ps of their mean at every corner,
# and at the top each slice's registers lie within 30 ps of the top's
# registers on the other side of its boundary.
set window_ps 30.0
set failed 0

proc figure {name value limit ok} {
  global level failed
  if {!$ok} {
    set failed 1
  }
  puts "FIGURE ${name}_$level $value $limit [expr {$ok ? "PASS" : "FAIL"}]"
}

proc give_up {name text} {
  global level
  puts "FIGURE ${name}_$level - - FAIL ($text)"
  exit 1
}

if {![file exists $odb]} {
  give_up port_register_spread_ps "$odb missing"
}
read_db $odb
set ::clock_tree_built 1
source [file join $flow_dir flavours.tcl]
use_db_flavours
load_timing
set block [ord::get_db_block]
puts "$level from $odb"

# TREE
# A database without clock buffers has no tree to judge.
set buffers 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    incr buffers
  }
}
puts "clock buffers $buffers"
if {$buffers == 0} {
  give_up port_register_spread_ps "no clock tree in $odb"
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set_cmd_units -time ps

# PORT REGISTERS
# Only the core clock's registers share the window. The top's pclk
# registers are asynchronous to them.
set pins [pins_of_clock [port_register_clock_pins] clk]
if {![llength $pins]} {
  give_up port_register_spread_ps "no register on a port path"
}
foreach {corner figures} [arrival_window $pins $window_ps] {
  if {![llength $figures]} {
    give_up port_register_spread_ps "no arrival at $corner"
  }
  lassign $figures count mean low high outside
  puts [format "port registers %s: %d, mean %.1f ps, %.1f to %.1f ps" $corner $count $mean $low $high]
  set spread [expr {max($high - $mean, $mean - $low)}]
  figure port_register_spread_ps_$corner [format %.1f $spread] $window_ps [expr {$outside == 0}]
}

# SLICE BOUNDARIES
# At the top a slice's registers sit the latency of its view behind its
# clock pin. The latency is the mean over the slice's own port registers,
# which the slice's views carry beside their Liberty.
if {$level eq "hsu_top"} {
  set registers [pins_of_clock [boundary_register_clock_pins $slice_master] clk]
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set path [file join $::env(SLICE_VIEW_DIR) hsu_slice_$corner.latency]
    if {![file exists $path]} {
      give_up boundary_offset_ps "$path missing"
    }
    set latency [string trim [read [open $path]]]
    set values [lmap pin $registers {get_property $pin $property}]
    set top_mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set worst 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $slice_master} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/clk]
      set offset [expr {[get_property $pin $property] + $latency - $top_mean}]
      puts [format "%s %s: slice registers %.1f ps, top registers %.1f ps" $corner [$inst getName] \
        [expr {$offset + $top_mean}] $top_mean]
      set worst [expr {max($worst, abs($offset))}]
    }
    figure boundary_offset_ps_$corner [format %.1f $worst] $window_ps [expr {$worst <= $window_ps}]
  }
}

exit $failed
