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

# ROOTS
# The clock port drives two roots: one for the slices, whose registers sit
# about 420 ps behind their clock pin, and one for the top's own registers.
# The slices' gates and the SRAMs come off the register tree first. The
# SRAMs hang on its leaves once it is built, since a macro tree with the
# slices clocked them 150 ps ahead of the registers.
set clock_net [[$block findBTerm clk] getNet]
set port [lindex [[$block findBTerm clk] getBPins] 0]
set port_x [[$port getBBox] xMin]
set port_y [[$port getBBox] yMin]
set port_x [expr {$port_x - 5000}]

set slice_gates {}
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
  } elseif {$master eq $sram_master} {
    lappend srams $inst
  }
}
set slice_feed [new_clock_net clk_slice_feed]
set register_root [new_clock_net clk_register_root]
foreach gate $slice_gates {
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $slice_feed
}
foreach sram $srams {
  [$sram findITerm clk] disconnect
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $register_root
  }
}
new_buffer clk_slice_root $clock_root_buffer $clock_net $slice_feed $port_x $port_y
new_buffer clk_register_root $clock_root_buffer $clock_net $register_root $port_x $port_y
puts "slice gates [llength $slice_gates], SRAMs [llength $srams] off the register tree"

# TREES
repair_clock_inverters
set pclk_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -clk_nets [list [$register_root getName] [$slice_feed getName] [$pclk_net getName]]
set_propagated_clock [all_clocks]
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
# slice root is led or the register root delayed, one light stage at a time,
# until they meet the top's boundary and port registers at the slow corner.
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
set register_pins [boundary_register_clock_pins $slice_master]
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
proc lead_error {} {
  global register_pins slice_pins slice_latency
  set registers [mean_arrival $register_pins arrival_max_rise]
  set slices [expr {[mean_arrival $slice_pins arrival_max_rise] + [dict get $slice_latency ss]}]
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
  while {$latest - [pin_arrival $pin] > max($clock_lead_tolerance, $stage_delay / 2)} {
    incr added
    set before [pin_arrival $pin]
    set input [[$gate findITerm CLK] getNet]
    insert_buffer -net [sta::find_net [$input getName]] -buffer_cell $clock_lead_buffer \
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

# Each stage goes ahead of a root buffer's input, so that it drives one pin
# and adds the same delay at every step. Stages stop once the error is
# within half a stage.
set stage 0
set error [lead_error]
puts [format "slice registers %.1f ps after the top's before the lead" $error]
set stage_delay 0.0
while {abs($error) > max($clock_lead_tolerance, $stage_delay / 2)} {
  incr stage
  set root [expr {$error > 0 ? "clk_register_root" : "clk_slice_root"}]
  set input [[[$block findInst $root] findITerm A] getNet]
  insert_buffer -net [sta::find_net [$input getName]] -buffer_cell $clock_lead_buffer \
    -load_pins [list [sta::find_pin $root/A]] -buffer_name clk_lead_$stage -net_name clk_lead_net_$stage
  set root_inst [$block findInst $root]
  [[[[$root_inst findITerm A] getNet] getFirstOutput] getInst] setLocation {*}[$root_inst getLocation]
  estimate_parasitics -placement
  set previous $error
  set error [lead_error]
  set stage_delay [expr {abs($previous - $error)}]
  puts [format "lead stage %d ahead of %s: slice registers %.1f ps after the top's" $stage $root $error]
  if {$stage > 60 || $stage_delay < 1.0} {
    error "the lead does not converge"
  }
}

# WINDOW AT BOTH CORNERS
foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
  set registers [mean_arrival $register_pins $property]
  foreach pin $slice_pins {
    set arrival [expr {[get_property $pin $property] + [dict get $slice_latency $corner]}]
    puts [format "%s %s: slice registers %.1f ps, top boundary registers %.1f ps, %.1f apart" \
      $corner [get_full_name $pin] $arrival $registers [expr {$arrival - $registers}]]
  }
}

detailed_placement
estimate_parasitics -placement
report_port_registers [port_register_clock_pins] $port_register_window
check_placement -verbose

write_stage clock_tree
