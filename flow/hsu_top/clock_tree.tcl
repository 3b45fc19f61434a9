source [file join [file dirname [file dirname [file normalize [info script]]]] scripts load.tcl]
source [file join $flow_dir clock_balance.tcl]
read_stage stitch
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layer $signal_wire_layer
set_cmd_units -time ps
set block [ord::get_db_block]
set db [ord::get_db]

proc new_buffer {name master_name input output x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# CLOCK SINKS
# The slices' gates and the SRAMs come off the clock, and every other sink
# moves to the register root. The SRAMs hang on the register tree's leaves
# once it is built, since a macro tree with the slices clocked them 150 ps
# ahead of the registers.
set clock_net [[$block findBTerm clk] getNet]
set slice_gates {}
set slices {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $slice_master} {
    set gclk [[$inst findITerm clk] getNet]
    set gate [[$gclk getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName] clk is not driven by a clock gate"
    }
    lappend slice_gates $gate
    lappend slices $inst
  } elseif {$master eq $sram_master} {
    lappend srams $inst
  }
}
foreach sram $srams {
  [$sram findITerm clk] disconnect
}
foreach gate $slice_gates {
  [$gate findITerm CLK] disconnect
}
set register_root [new_clock_net clk_register_root]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $register_root
  }
}
puts "slice gates [llength $slice_gates], SRAMs [llength $srams] off the register tree"

# SLICE GATES AT THEIR PINS
# Each gate stands on the spine side of its slice's clock pin, so that the
# two slices of a column hang on one tap over equal wires.
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach slice $slices {
  set box [$slice getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$middle < [[$block getDieArea] yMax] / 2} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
set spine_y [expr {($spine_low + $spine_high) / 2}]
set columns [dict create]
foreach slice $slices gate $slice_gates {
  set pin [[$slice findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set gate_x [expr {$pin_x - [[$gate getMaster] getWidth] / 2}]
  set halo [expr {round($macro_halo * 1000)}]
  if {[[$slice getBBox] yMin] >= $spine_y} {
    set gate_y [expr {[[$slice getBBox] yMin] - $halo - [[$gate getMaster] getHeight]}]
  } else {
    set gate_y [expr {[[$slice getBBox] yMax] + $halo}]
  }
  $gate setLocation $gate_x $gate_y
  $gate swapMaster [$db findMaster $slice_gate_master]
  dict lappend columns $pin_x $gate
}

# TRUNK
# Strong buffers on the spine's centre line: a run from the clock port to
# the middle of the columns, then a binary split, so that every column's tap
# sits at the same wire length from the port. A point on an SRAM moves to
# the SRAM's nearer side, since the SRAMs straddle the centre line.
proc clear_of_srams {x y} {
  global srams macro_halo
  set halo [expr {round($macro_halo * 1000) + 1000}]
  foreach sram $srams {
    set box [$sram getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo \
      && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      set west [expr {[$box xMin] - $halo}]
      set east [expr {[$box xMax] + $halo}]
      set x [expr {$x - $west < $east - $x ? $west : $east}]
    }
  }
  return $x
}

set trunk_buffers {}
set trunk_nodes {}
proc trunk_buffer {input x y} {
  global trunk_buffers clock_trunk_buffer
  set index [llength $trunk_buffers]
  set output [new_clock_net clk_trunk_net_$index]
  lappend trunk_buffers [new_buffer clk_trunk_$index $clock_trunk_buffer $input $output [clear_of_srams $x $y] $y]
  return $output
}

# Repeaters between two points of the centre line, at most a segment apart
proc trunk_run {input from to} {
  global clock_trunk_segment spine_y
  set segments [expr {int(ceil(abs($to - $from) / ($clock_trunk_segment * 1000.0)))}]
  for {set step 1} {$step < $segments} {incr step} {
    set input [trunk_buffer $input [expr {$from + ($to - $from) * $step / $segments}] $spine_y]
  }
  return $input
}

proc trunk_branch {taps input from} {
  global columns spine_y clock_tap_buffer trunk_buffers trunk_nodes
  set x [expr {([lindex $taps 0] + [lindex $taps end]) / 2}]
  set input [trunk_run $input $from $x]
  if {[llength $taps] == 1} {
    set column [lsearch -real [lsort -real [dict keys $columns]] $x]
    set output [new_clock_net clk_tap_net_$column]
    new_buffer clk_tap_$column $clock_tap_buffer $input $output [clear_of_srams $x $spine_y] $spine_y
    foreach gate [dict get $columns $x] {
      [$gate findITerm CLK] connect $output
    }
    return
  }
  set output [trunk_buffer $input $x $spine_y]
  lappend trunk_nodes [lindex $trunk_buffers end]
  set half [expr {[llength $taps] / 2}]
  trunk_branch [lrange $taps 0 $half-1] $output $x
  trunk_branch [lrange $taps $half end] $output $x
}

set port [lindex [[$block findBTerm clk] getBPins] 0]
set port_x [expr {[[$port getBBox] xMin] - 5000}]
set port_y [[$port getBBox] yMin]
set taps [lsort -real [dict keys $columns]]
trunk_branch $taps [trunk_buffer $clock_net $port_x $port_y] $port_x
set centre [lindex $trunk_nodes 0]
set centre_name [$centre getName]
set centre_net [[$centre findITerm Y] getNet]
set centre_children [lmap iterm [$centre_net getITerms] {[$iterm getInst] getName}]
set centre_children [lsearch -all -inline -not -exact $centre_children $centre_name]
puts [format "trunk: %d buffers, %d taps, centre at %.1f um" [llength $trunk_buffers] [llength $taps] \
  [expr {[lindex [$centre getLocation] 0] / 1000.0}]]

# The register tree's root hangs on the centre of the trunk, at the middle
# of the top's registers.
new_buffer clk_register_root $clock_root_buffer $centre_net $register_root {*}[$centre getLocation]

# TREES
# Only the register root and pclk are listed, so the builder leaves the
# trunk and the taps as placed.
repair_clock_inverters
set pclk_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -clk_nets [list [$register_root getName] [$pclk_net getName]]
set_propagated_clock [all_clocks]

# The trunk and tap nets take the register tree's own rule.
set clock_rule [$register_root getNonDefaultRule]
if {$clock_rule eq "NULL"} {
  error "clk_register_root has no non-default rule after the tree"
}
foreach net [$block getNets] {
  if {[string match clk_trunk_net_* [$net getName]] || [string match clk_tap_net_* [$net getName]]} {
    $net setNonDefaultRule $clock_rule
  }
}
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the leaf net whose driver lies nearest its clock pin.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set drives_register 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] \
      && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {$drives_register} {
    lassign [$inst getLocation] x y
    lappend leaves [list $output $x $y]
  }
}
foreach sram $srams {
  set pin [[$sram findITerm clk] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$sram findITerm clk] connect $best
  puts [format "%s clk on %s, %.1f um away" [$sram getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
estimate_parasitics -placement

# SLICE LEAD
# A slice's port registers sit its view's latency behind its clock pin. The
# top's registers on the other side of its boundary, and its port registers,
# are those of clk only: pclk's are asynchronous and arrive 700 ps earlier.
proc read_latency {corner} {
  set path [file join $::env(SLICE_VIEW_DIR) hsu_slice_$corner.latency]
  if {![file exists $path]} {
    error "$path missing: the slice views carry no latency"
  }
  set handle [open $path]
  set value [string trim [read $handle]]
  close $handle
  return $value
}
set slice_latency [dict create ss [read_latency ss] ff [read_latency ff]]
set register_pins [pins_of_clock [boundary_register_clock_pins $slice_master] clk]
set slice_pins {}
foreach gate $slice_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend slice_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
proc mean_arrival {pins property} {
  set values [lmap pin $pins {get_property $pin $property}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc lead_error {corner} {
  global register_pins slice_pins slice_latency
  set property [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]
  set registers [mean_arrival $register_pins $property]
  set slices [expr {[mean_arrival $slice_pins $property] + [dict get $slice_latency $corner]}]
  return [expr {$slices - $registers}]
}
# The slices first meet the latest of them, each through single-load stages
# ahead of its gate's clock pin.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set latest [tcl::mathfunc::max {*}[lmap pin $slice_pins {pin_arrival $pin}]]
set added 0
foreach gate $slice_gates pin $slice_pins {
  set stage_delay 20.0
  while {$latest - [pin_arrival $pin] > max($clock_balance_tolerance, $stage_delay / 2)} {
    incr added
    set before [pin_arrival $pin]
    set input [[$gate findITerm CLK] getNet]
    insert_buffer -net [sta::find_net [$input getName]] -buffer_cell [lindex $clock_lead_buffers 0] \
      -load_pins [list [sta::find_pin [$gate getName]/CLK]] -buffer_name clk_slice_lead_$added \
      -net_name clk_slice_lead_net_$added
    [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst] setLocation {*}[$gate getLocation]
    estimate_parasitics -placement
    set stage_delay [expr {[pin_arrival $pin] - $before}]
    if {$stage_delay < 1.0 || $added > 200} {
      error "slice clock pins do not converge"
    }
  }
}
puts [format "slice clock pins within %.1f ps of the latest after %d stages" \
  [expr {$latest - [tcl::mathfunc::min {*}[lmap pin $slice_pins {pin_arrival $pin}]]}] $added]

# Each stage drives one root's input from the centre of the trunk, so that
# it adds the same delay at every step: ahead of the register root when the
# slices are late at both corners, ahead of the two branches when they are
# early at both. Each stage takes the flavour that leaves the worse corner
# nearer, and the lead stops when no stage would.
set sides [dict create clk_register_root [list clk_register_root] $centre_name $centre_children]
set lead_stages 0
proc lead_cost {} {
  return [expr {max(abs([lead_error ss]), abs([lead_error ff]))}]
}
proc remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
proc lead {} {
  global block db sides centre_name clock_lead_buffers lead_stages
  while {$lead_stages < 60} {
    set cost [lead_cost]
    set ss [lead_error ss]
    set ff [lead_error ff]
    if {$ss > 0 && $ff > 0} {
      set root clk_register_root
    } elseif {$ss < 0 && $ff < 0} {
      set root $centre_name
    } else {
      break
    }
    set loads [dict get $sides $root]
    set name clk_lead_[expr {$lead_stages + 1}]
    set input [[[$block findInst [lindex $loads 0]] findITerm A] getNet]
    insert_buffer -net [sta::find_net [$input getName]] -buffer_cell [lindex $clock_lead_buffers 0] \
      -load_pins [lmap load $loads {sta::find_pin $load/A}] -buffer_name $name -net_name ${name}_net
    set stage [[[[[$block findInst [lindex $loads 0]] findITerm A] getNet] getFirstOutput] getInst]
    $stage setLocation {*}[[$block findInst $root] getLocation]
    estimate_parasitics -placement
    set best ""
    foreach master $clock_lead_buffers {
      $stage swapMaster [$db findMaster $master]
      set trial [lead_cost]
      if {$best eq "" || $trial < $best_cost} {
        set best $master
        set best_cost $trial
      }
    }
    if {$best_cost >= $cost} {
      remove_stage $stage
      estimate_parasitics -placement
      break
    }
    $stage swapMaster [$db findMaster $best]
    estimate_parasitics -placement
    incr lead_stages
    puts [format "lead stage %d, %s ahead of %s: slice registers %.1f ps at SS and %.1f ps at FF after the top's" \
      $lead_stages $best $root [lead_error ss] [lead_error ff]]
  }
  if {$lead_stages >= 60} {
    error "the lead does not converge"
  }
}
puts [format "slice registers %.1f ps at SS and %.1f ps at FF after the top's before the lead" \
  [lead_error ss] [lead_error ff]]
lead

# The legalizer spreads the stages that stand on one point, so the lead is
# judged again once they are legal.
detailed_placement
estimate_parasitics -placement
lead
detailed_placement
estimate_parasitics -placement

# WINDOW AT BOTH CORNERS
puts [format "trunk %d, balance %d and lead %d buffers" [expr {[llength $trunk_buffers] + [llength $taps] + 1}] $added $lead_stages]
foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
  set registers [mean_arrival $register_pins $property]
  set arrivals [lmap pin $slice_pins {get_property $pin $property}]
  puts [format "%s insertion: top boundary registers %.1f ps, slice clock pins %.1f to %.1f ps" $corner \
    $registers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  foreach pin $slice_pins {
    set arrival [expr {[get_property $pin $property] + [dict get $slice_latency $corner]}]
    puts [format "%s %s: slice registers %.1f ps, top boundary registers %.1f ps, %.1f apart" \
      $corner [get_full_name $pin] $arrival $registers [expr {$arrival - $registers}]]
  }
}

report_port_registers [port_register_clock_pins] $port_register_window
check_placement -verbose

write_stage clock_tree
