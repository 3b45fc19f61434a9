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
# The net takes a name of its own: in Verilog a net and an instance of one
# module share a name space, and the final netlist with both named
# clk_register_root stopped sign-off's gate-level simulation.
set register_root [new_clock_net clk_register_root_net]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $register_root
  }
}
puts "slice gates [llength $slice_gates], SRAMs [llength $srams] off the register tree"

# TOP GATES
# The top's own gates move to the register root with the registers. Each
# column's gates then take a gate tap of their own beside the column's
# register tap, and the builder grows a tree from that gate tap to the
# gates and one below each gate.
set top_gates [dict create]
foreach iterm [$register_root getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
    set loads [lmap load [[[$inst findITerm GCLK] getNet] getITerms] \
      {expr {[$load isInputSignal] ? [[$load getInst] getName] : [continue]}}]
    dict set top_gates [$inst getName] $loads
  }
}
set gated_count [tcl::mathop::+ 0 {*}[lmap loads [dict values $top_gates] {llength $loads}]]
puts "top gates [dict size $top_gates] with $gated_count registers on the register tree"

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
set column_extents [dict create]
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
  dict lappend column_extents $pin_x [[$slice getBBox] xMin] [[$slice getBBox] xMax]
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

set tap_nets [dict create]
proc trunk_branch {taps input from prefix} {
  global columns spine_y clock_tap_buffer trunk_buffers trunk_nodes tap_nets
  set x [expr {([lindex $taps 0] + [lindex $taps end]) / 2}]
  set input [trunk_run $input $from $x]
  if {[llength $taps] == 1} {
    set column [lsearch -real [lsort -real [dict keys $columns]] $x]
    set output [new_clock_net ${prefix}_net_$column]
    new_buffer ${prefix}_$column $clock_tap_buffer $input $output [clear_of_srams $x $spine_y] $spine_y
    dict set tap_nets ${prefix}_$column $output
    return
  }
  set output [trunk_buffer $input $x $spine_y]
  lappend trunk_nodes [lindex $trunk_buffers end]
  set half [expr {[llength $taps] / 2}]
  trunk_branch [lrange $taps 0 $half-1] $output $x $prefix
  trunk_branch [lrange $taps $half end] $output $x $prefix
}

set port [lindex [[$block findBTerm clk] getBPins] 0]
set port_x [expr {[[$port getBBox] xMin] - 5000}]
set port_y [[$port getBBox] yMin]
set taps [lsort -real [dict keys $columns]]
trunk_branch $taps [trunk_buffer $clock_net $port_x $port_y] $port_x clk_tap
foreach x $taps {
  set tap_net [dict get $tap_nets clk_tap_[lsearch -real $taps $x]]
  foreach gate [dict get $columns $x] {
    [$gate findITerm CLK] connect $tap_net
  }
}
set centre [lindex $trunk_nodes 0]
set centre_name [$centre getName]
set centre_net [[$centre findITerm Y] getNet]
set centre_children [lmap iterm [$centre_net getITerms] {[$iterm getInst] getName}]
set centre_children [lsearch -all -inline -not -exact $centre_children $centre_name]
puts [format "trunk: %d buffers, %d taps, centre at %.1f um" [llength $trunk_buffers] [llength $taps] \
  [expr {[lindex [$centre getLocation] 0] / 1000.0}]]

# The register root hangs on the centre of the trunk, at the middle of the
# top's registers.
new_buffer clk_register_root $clock_root_buffer $centre_net $register_root {*}[$centre getLocation]

# REGISTER TRUNK
# Each slice column's registers get a tree of their own from a tap at the
# column's x, on a second trunk after the register root, and the east
# column's registers one more at their centroid, fed from the east half of
# that trunk. A single tree over the 670 um of registers fed its leaves
# from branches up to 180 um away, which put the far leaves and the east
# column 50 to 90 ps late. A column's share of the spine runs to the middle
# of the channel east of it.
set edges {}
set column_x [lsort -real [dict keys $column_extents]]
foreach x $column_x next [lrange $column_x 1 end] {
  set east_side [tcl::mathfunc::max {*}[dict get $column_extents $x]]
  if {$next eq ""} {
    lappend edges $east_side
  } else {
    lappend edges [expr {($east_side + [tcl::mathfunc::min {*}[dict get $column_extents $next]]) / 2}]
  }
}
set column_sinks [dict create]
set column_gates [dict create]
foreach iterm [$register_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set x [lindex [[$iterm getInst] getLocation] 0]
  set column east
  set index 0
  foreach edge $edges {
    if {$x <= $edge} {
      set column $index
      break
    }
    incr index
  }
  if {[dict exists $top_gates [[$iterm getInst] getName]]} {
    dict lappend column_gates $column $iterm
  } else {
    dict lappend column_sinks $column $iterm
  }
}

set centre_x [lindex [$centre getLocation] 0]
set half [expr {[llength $taps] / 2}]
trunk_branch [lrange $taps 0 $half-1] $register_root $centre_x clk_register_tap
trunk_branch [lrange $taps $half end] $register_root $centre_x clk_register_tap
if {[dict exists $column_sinks east]} {
  set east_node [lindex $trunk_nodes end]
  set node_x [lindex [$east_node getLocation] 0]
  set locations [lmap iterm [dict get $column_sinks east] {[$iterm getInst] getLocation}]
  set east_x [expr {round([tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / double([llength $locations]))}]
  set east_y [expr {round([tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / double([llength $locations]))}]
  set east_net [new_clock_net clk_register_tap_net_east]
  set input [trunk_run [[$east_node findITerm Y] getNet] $node_x $east_x]
  new_buffer clk_register_tap_east $clock_tap_buffer $input $east_net $east_x $east_y
  dict set tap_nets clk_register_tap_east $east_net
}
set register_taps [dict create]
dict for {column sinks} $column_sinks {
  set net [dict get $tap_nets clk_register_tap_$column]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  dict set register_taps clk_register_tap_$column [lmap iterm $sinks {[$iterm getInst] getName}]
  puts "clk_register_tap_$column: [llength $sinks] registers"
}

# GATE TAPS
# With the gates on the register taps' nets, the centre column's tap drove
# 23 gates over 100 by 96 um; on global-route wires their clock pins saw
# 525 to 554 ps of slew, and the registers behind them came at 748 to
# 1,004 ps at SS against about 880 ps for the free ones (run
# top-engine-hold). With a tree of the builder's own below each register
# tap, the gated registers came 60 ps late (run top-clock-gates), and the
# leaf balance only adds delay. So each column's gates take a tap of their
# own at their centroid, fed from the input of the column's register tap:
# the gate and register trees start from one net, and the tree balance
# below brings each gate's registers and each register tree to the latest
# of them, ahead of the register tap or of the gate's clock pin.
set gate_tap_nets {}
dict for {column gates} $column_gates {
  set register_tap [$block findInst clk_register_tap_$column]
  set input [[$register_tap findITerm A] getNet]
  set locations [lmap iterm $gates {[$iterm getInst] getLocation}]
  set x [expr {round([tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / double([llength $locations]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / double([llength $locations]))}]
  set net [new_clock_net clk_gate_tap_net_$column]
  new_buffer clk_gate_tap_$column $clock_tap_buffer $input $net [clear_of_srams $x $y] $y
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect $net
  }
  lappend gate_tap_nets $net
  puts [format "clk_gate_tap_%s: %d gates at %.1f, %.1f um" $column [llength $gates] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# TREES
# Only the register and gate taps, the top gates' outputs and pclk are
# listed, so the builder leaves the trunks as placed. It takes a gate's clock
# pin as a sink of its gate tap and builds no tree below the gate unless the
# gate's output is listed too. The names go in joined, since a listed name with escaped
# brackets comes in braces, which the builder does not find (CTS-0056).
repair_clock_inverters
set pclk_net [[$block findBTerm pclk] getNet]
set tree_nets [concat [lmap tap [dict keys $register_taps] {[dict get $tap_nets $tap] getName}] \
  [lmap net $gate_tap_nets {$net getName}]]
set gated_nets {}
foreach gate [dict keys $top_gates] {
  lappend gated_nets [[[$block findInst $gate] findITerm GCLK] getNet]
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -clk_nets [join [concat $tree_nets [lmap net $gated_nets {$net getName}] [$pclk_net getName]]]
set_propagated_clock [all_clocks]

# The trunks take the register trees' own rule.
set clock_rule [[$block findNet [lindex $tree_nets 0]] getNonDefaultRule]
if {$clock_rule eq "NULL"} {
  error "[lindex $tree_nets 0] has no non-default rule after the tree"
}
foreach net [$block getNets] {
  if {[string match clk_trunk_net_* [$net getName]] || [string match clk_tap_net_* [$net getName]] \
    || [$net getName] eq [$register_root getName]} {
    $net setNonDefaultRule $clock_rule
  }
}

# The builder leaves some buffers over the macros, and legalizing moves
# them off. The buffers are legalized here, before the branches are judged,
# because column 2's branch into both of its strips ended 22 um north of
# the centre line after its split, with slice 6's request registers 18 ps
# behind their neighbours (run top-port-timing).
detailed_placement
estimate_parasitics -placement

# BRANCH PLACEMENT
# The builder sets its inner buffers on its own grid, and many ended far
# from their loads, some across the spine: column 1's branch into slice 5's
# strip stood 64 um north of it, beside slice 1's strip, and clocked slice
# 5's strip and centre registers 35 to 40 ps after slice 1's (run
# top-spine-centre). Each inner buffer moves to its loads' centroid, leaves
# first, before the tree is legalized again.
set inner_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set inner 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set inner 0
      break
    }
  }
  if {$inner} {
    lappend inner_buffers $inst
  }
}
set branch_moves [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $inner_buffers {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex [$load getLocation] 0}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex [$load getLocation] 1}]] / double([llength $loads]))}]
    set x [clear_of_srams $x $y]
    lassign [$inst getLocation] old_x old_y
    if {$pass == 0} {
      dict set branch_moves [$inst getName] [list $old_x $old_y]
    }
    $inst setLocation $x $y
  }
}
set moved 0
set longest 0.0
dict for {name start} $branch_moves {
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {(abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])) / 1000.0}]
  if {$distance > 10.0} {
    incr moved
  }
  set longest [expr {max($longest, $distance)}]
}
puts [format "inner tree buffers: %d, %d moved more than 10 um, up to %.1f um" [llength $inner_buffers] $moved $longest]
detailed_placement
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# branch that feeds the nearest register leaf, and of that leaf's size. The
# SRAM's clock pin takes 25 fF, as much as 50 register clock pins, so on a
# register leaf it held that leaf's registers 15 to 25 ps late.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] \
      && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
# An SRAM must never take a leaf behind a top gate, whose clock stops when
# its registers are idle.
set free_leaves {}
foreach leaf $leaves {
  set gated 0
  foreach name [clock_buffers_above [$leaf findITerm A]] {
    if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
      set gated 1
    }
  }
  if {!$gated} {
    lappend free_leaves $leaf
  }
}
foreach sram $srams {
  set pin [[$sram findITerm clk] getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $free_leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name clk_sram_[lsearch $srams $sram]
  set branch [[$best findITerm A] getNet]
  set output [new_clock_net ${name}_net]
  new_buffer $name [[$best getMaster] getName] $branch $output $px $py
  [$sram findITerm clk] connect $output
  puts [format "%s clk on %s beside %s, %.1f um away" [$sram getName] [$branch getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}
estimate_parasitics -placement

# BRANCHES
# Where the last branch of a tree spreads its leaves wide, the far leaves
# see their clock up to 40 ps after the near ones. The leaves that a branch
# reaches more than the allowed spread after its earliest move to a copy of
# the branch buffer at their centroid, on the branch's own input.
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
set fixed_buffers [concat [lmap inst $trunk_buffers {$inst getName}] [dict keys $register_taps] \
  [lmap net $gate_tap_nets {[[$net getFirstOutput] getInst] getName}]]
set branches [dict create]
foreach leaf $leaves {
  set driver [[[$leaf findITerm A] getNet] getFirstOutput]
  # A gate that drives a leaf is no branch to copy.
  if {$driver ne "NULL" && [[$driver getInst] getName] ni $fixed_buffers
    && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict lappend branches [[$driver getInst] getName] $leaf
  }
}
set branch_spread 10.0                ;# ps between the leaves of one branch
set split 0
dict for {name branch_leaves} $branches {
  set arrivals [lmap leaf $branch_leaves {pin_arrival [sta::find_pin [$leaf getName]/A]}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set far {}
  foreach leaf $branch_leaves arrival $arrivals {
    if {$arrival > $earliest + $branch_spread} {
      lappend far $leaf
    }
  }
  if {![llength $far]} {
    continue
  }
  incr split
  set branch [$block findInst $name]
  set x [expr {round([tcl::mathop::+ {*}[lmap leaf $far {lindex [$leaf getLocation] 0}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap leaf $far {lindex [$leaf getLocation] 1}]] / double([llength $far]))}]
  set output [new_clock_net clk_branch_net_$split]
  new_buffer clk_branch_$split [[$branch getMaster] getName] [[$branch findITerm A] getNet] $output $x $y
  foreach leaf $far {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $output
  }
}
estimate_parasitics -placement
puts "branches split: $split"

# TREE BALANCE
# The trees differ in size and the east tap sits further out, so each tap
# is brought to the latest tree by single-load stages ahead of it, of the
# size and flavour that leaves the worse corner nearer. Wire-heavy trees
# scale less from SS to FF than the others, so the best stage is not always
# the strongest. Each top gate counts as a tree of its own, by the mean of
# all its registers, and takes its stages ahead of its clock pin.
proc mean_arrival {pins property} {
  set values [lmap pin $pins {get_property $pin $property}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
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
set port_pins [pins_of_clock [port_register_clock_pins] clk]
set tree_pins [dict create]
dict for {tap names} $register_taps {
  set members [dict create]
  foreach name $names {
    dict set members $name 1
  }
  foreach pin $port_pins {
    if {[dict exists $members [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      dict lappend tree_pins $tap $pin
    }
  }
}
dict for {gate names} $top_gates {
  set pins [pins_of_clock [clock_pins_of $names] clk]
  if {![llength $pins]} {
    error "$gate gates no clk register"
  }
  dict set tree_pins $gate $pins
}
# The pin that a tree's stages go ahead of
proc tree_input {tree} {
  global top_gates
  return [expr {[dict exists $top_gates $tree] ? "$tree/CLK" : "$tree/A"}]
}
proc tree_offset {tap corner} {
  global tree_pins latest_tree
  set property [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]
  return [expr {[mean_arrival [dict get $tree_pins $tap] $property] \
    - [mean_arrival [dict get $tree_pins $latest_tree] $property]}]
}
proc tree_cost {tap} {
  return [expr {max(abs([tree_offset $tap ss]), abs([tree_offset $tap ff]))}]
}
proc report_trees {} {
  global tree_pins latest_tree
  dict for {tap pins} $tree_pins {
    puts [format "%s: %d registers, %.1f ps at SS and %.1f ps at FF from %s" $tap [llength $pins] \
      [tree_offset $tap ss] [tree_offset $tap ff] $latest_tree]
  }
}
set latest_tree ""
dict for {tap pins} $tree_pins {
  set mean [mean_arrival $pins arrival_max_rise]
  if {$latest_tree eq "" || $mean > $latest_mean} {
    set latest_tree $tap
    set latest_mean $mean
  }
}
report_trees
set delay_stages {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L}
# The stages go in by rounds: each round reads every tree once, and ahead of
# each tree that is early at both corners it puts the stages that four
# fifths of the nearer corner's lead takes, at the delay that the tree's
# last stages added, or one stage where none were added yet. One stage at a
# time with a trial of six cells took some 30 s a stage here, an estimate
# of the parasitics and a timing update each, and the gates take hundreds.
# A first stage can add little, since it also takes the tree's input off a
# long net, and counted at that delay five grant gates and bank 4's ended
# 70 to 100 ps late at SS; a stage counts at least a chain stage's delay.
set tree_stage_cell BUFx2_ASAP7_75t_L
set least_stage_delay {12.0 6.0}      ;# ps at SS and FF
set tree_stages 0
set tree_stage_limit 800
set stage_delays [dict create]
proc tree_run {tree count name_prefix counter} {
  upvar #0 $counter stages
  set pin_name [tree_input $tree]
  set load [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  for {set step 0} {$step < $count} {incr step} {
    set name ${name_prefix}_[incr stages]
    insert_buffer -net [sta::find_net [[$load getNet] getName]] -buffer_cell $::tree_stage_cell \
      -load_pins [list [sta::find_pin $pin_name]] -buffer_name $name -net_name ${name}_net
    [[[$load getNet] getFirstOutput] getInst] setLocation {*}[[$load getInst] getLocation]
  }
}
proc tree_offsets {} {
  global tree_pins
  set offsets [dict create]
  foreach tree [dict keys $tree_pins] {
    dict set offsets $tree [list [tree_offset $tree ss] [tree_offset $tree ff]]
  }
  return $offsets
}
# Stages that a tree early by ss and ff ps takes this round
proc stages_wanted {tree ss ff limit} {
  global stage_delays
  if {$ss >= 0 || $ff >= 0} {
    return 0
  }
  if {![dict exists $stage_delays $tree]} {
    return 1
  }
  lassign [dict get $stage_delays $tree] stage_ss stage_ff
  lassign $::least_stage_delay least_ss least_ff
  set stage_ss [expr {max($stage_ss, $least_ss)}]
  set stage_ff [expr {max($stage_ff, $least_ff)}]
  return [expr {min($limit, int(floor(0.8 * min(-$ss / $stage_ss, -$ff / $stage_ff))))}]
}
# The delay that the last round's stages added to each tree
proc measure_stages {before after added} {
  global stage_delays
  dict for {tree count} $added {
    lassign [dict get $before $tree] ss_before ff_before
    lassign [dict get $after $tree] ss_after ff_after
    set stage_ss [expr {($ss_after - $ss_before) / $count}]
    set stage_ff [expr {($ff_after - $ff_before) / $count}]
    if {$stage_ss > 2.0 && $stage_ff > 1.0} {
      dict set stage_delays $tree [list $stage_ss $stage_ff]
    }
  }
}
set offsets [tree_offsets]
for {set round 1} {$round <= 12} {incr round} {
  set tree_added [dict create]
  dict for {tree figures} $offsets {
    set count [stages_wanted $tree {*}$figures 16]
    if {$count > 0} {
      tree_run $tree $count clk_tree_delay tree_stages
      dict set tree_added $tree $count
    }
  }
  if {![dict size $tree_added] || $tree_stages >= $tree_stage_limit} {
    break
  }
  estimate_parasitics -placement
  set before $offsets
  set offsets [tree_offsets]
  measure_stages $before $offsets $tree_added
  puts [format "tree balance round %d: %d stages ahead of %d trees" $round \
    [tcl::mathop::+ {*}[dict values $tree_added]] [dict size $tree_added]]
}
if {$tree_stages >= $tree_stage_limit} {
  error "the register and gate trees do not converge"
}
report_trees
puts "tree balance stages: $tree_stages"

# LEAF BALANCE
# The centre registers are balanced with the port registers, so that each
# requester's centre stage takes its clock with the strips and banks that it
# exchanges data with. The leaves are held to a narrower window than the
# port registers' own, because the routed trunk runs faster than its M5
# estimate, the far column's most: column 0's tap 16 ps early against 6 ps
# for column 1, which left the strips of slices 0 and 4 outside the window on
# global-route parasitics (run top-spine-centre).
set centre_names {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]
    && ([regexp {^g_slice\[\d+\]\.u_(centre_request|grant|response)\.} $name]
      || [regexp {^u_engine_(request|grant|response)\.} $name])} {
    lappend centre_names [$inst getName]
  }
}
set centre_pins [pins_of_clock [clock_pins_of $centre_names] clk]
proc report_centre_registers {} {
  global centre_pins port_register_window
  foreach {corner figures} [arrival_window $centre_pins $port_register_window] {
    lassign $figures count mean low high outside
    puts [format "centre registers %s: %d, mean %.1f, from %.1f to %.1f ps, %d more than %.0f ps from the mean" \
      $corner $count $mean $low $high $outside $port_register_window]
  }
}
report_centre_registers
set leaf_window 20.0                  ;# ps, against the port registers' 30
set balance_buffers {3 BUFx2_ASAP7_75t_L 10 BUFx4_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L 1000 BUFx12f_ASAP7_75t_L}
balance_port_registers [concat $port_pins $centre_pins] $leaf_window $balance_buffers 4
report_port_registers $port_pins $port_register_window
report_centre_registers

# SRAM BALANCE
# An SRAM's leaf hangs one stage above the register leaves, which then gain
# balance stages, so the SRAMs took their clock 90 to 130 ps before the
# registers that write and read them (bank 0's at 763.6 ps against 854.6 ps
# at slice 7's centre register on global-route parasitics, run
# top-spine-centre). Each SRAM's leaf gets single-load stages ahead of it
# until it meets the mean of those registers at both corners.
proc sram_offset {pin partners corner} {
  set property [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]
  return [expr {[get_property $pin $property] - [mean_arrival $partners $property]}]
}
proc sram_cost {pin partners} {
  return [expr {max(abs([sram_offset $pin $partners ss]), abs([sram_offset $pin $partners ff]))}]
}
set sram_stages 0
set sram_partners [dict create]
foreach sram $srams {
  set inputs {}
  set outputs {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $net
    }
  }
  set partners [pins_of_clock [clock_pins_of [concat [registers_through $inputs backward] \
    [registers_through $outputs forward]]] clk]
  if {![llength $partners]} {
    error "[$sram getName] exchanges data with no clk register"
  }
  dict set sram_partners [$sram getName] $partners
  set pin [sta::find_pin [$sram getName]/clk]
  set leaf [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
  while {[sram_offset $pin $partners ss] < 0 && [sram_offset $pin $partners ff] < 0 && $sram_stages < 80} {
    set cost [sram_cost $pin $partners]
    set name [$leaf getName]_delay_[incr sram_stages]
    insert_buffer -net [sta::find_net [[[$leaf findITerm A] getNet] getName]] \
      -buffer_cell [lindex $delay_stages 0] -load_pins [list [sta::find_pin [$leaf getName]/A]] \
      -buffer_name $name -net_name ${name}_net
    set stage [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    $stage setLocation {*}[$leaf getLocation]
    estimate_parasitics -placement
    set best ""
    foreach master $delay_stages {
      $stage swapMaster [$db findMaster $master]
      set trial [sram_cost $pin $partners]
      if {$best eq "" || $trial < $best_cost} {
        set best $master
        set best_cost $trial
      }
    }
    if {$best_cost >= $cost} {
      remove_stage $stage
      incr sram_stages -1
      estimate_parasitics -placement
      break
    }
    $stage swapMaster [$db findMaster $best]
    estimate_parasitics -placement
  }
  puts [format "%s clk %.1f ps at SS and %.1f ps at FF from the mean of its %d registers" [$sram getName] \
    [sram_offset $pin $partners ss] [sram_offset $pin $partners ff] [llength $partners]]
}
if {$sram_stages >= 80} {
  error "the SRAM leaves do not converge"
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
proc lead_error {corner} {
  global register_pins slice_pins slice_latency
  set property [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]
  set registers [mean_arrival $register_pins $property]
  set slices [expr {[mean_arrival $slice_pins $property] + [dict get $slice_latency $corner]}]
  return [expr {$slices - $registers}]
}
# The slices first meet the latest of them, each through single-load stages
# ahead of its gate's clock pin.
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
# early at both. Each stage takes the size and flavour that leaves the worse
# corner nearer, and the lead stops when no stage would.
set sides [dict create clk_register_root [list clk_register_root] $centre_name $centre_children]
set lead_stages 0
proc lead_cost {} {
  return [expr {max(abs([lead_error ss]), abs([lead_error ff]))}]
}
proc lead {} {
  global block db sides centre_name clock_lead_buffers delay_stages lead_stages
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
    foreach master $delay_stages {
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
puts "M5 estimate, before the routed balance:"
report_port_registers $port_pins $port_register_window
report_centre_registers

# ROUTED BALANCE
# The M5 estimate misses the routed length of the clock nets that cross an
# SRAM pair. Column 2's root net took 31 ps more on global-route wires than
# estimated, and slice 6's strip ended 46 ps after the mean (run
# top-tree-leaves). The design is routed globally here as the route stage
# routes it, and the taps, leaves, SRAMs and lead are balanced again on those
# wires. Each edit is routed again incrementally, so stages are only added,
# all of one small size.
source [file join $flow_dir route_layers.tcl]
set_global_route_layers
global_route -congestion_iterations 50
estimate_parasitics -global_routing
puts "global route, before the routed balance:"
report_port_registers $port_pins $port_register_window
report_centre_registers

proc begin_change {} {
  global_route -start_incremental
}
proc end_change {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set routed_stage_cell BUFx2_ASAP7_75t_L
set routed_step 10.0                  ;# ps at SS, half of a routed stage
set routed_stages 0
# Each stage drives one load and stands on it.
proc routed_stage {pin_name} {
  global routed_stage_cell routed_stages
  set load [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  set name clk_routed_[incr routed_stages]
  insert_buffer -net [sta::find_net [[$load getNet] getName]] -buffer_cell $routed_stage_cell \
    -load_pins [list [sta::find_pin $pin_name]] -buffer_name $name -net_name ${name}_net
  [[[$load getNet] getFirstOutput] getInst] setLocation {*}[[$load getInst] getLocation]
}
proc early_at_both {ss ff} {
  global routed_step
  return [expr {$ss < -$routed_step && $ff < -$routed_step / 2}]
}

# Taps against the latest tree
set latest_tree ""
dict for {tap pins} $tree_pins {
  set mean [mean_arrival $pins arrival_max_rise]
  if {$latest_tree eq "" || $mean > $latest_mean} {
    set latest_tree $tap
    set latest_mean $mean
  }
}
report_trees
for {set round 1} {$round <= 4} {incr round} {
  set early_taps [lmap tap [dict keys $tree_pins] \
    {expr {[early_at_both [tree_offset $tap ss] [tree_offset $tap ff]] ? $tap : [continue]}}]
  if {![llength $early_taps]} {
    break
  }
  begin_change
  set before [tree_offsets]
  set tree_added [dict create]
  foreach tap $early_taps {
    lassign [dict get $before $tap] ss ff
    set count [expr {max(1, [stages_wanted $tap [expr {$ss + $routed_step}] [expr {$ff + $routed_step / 2}] 8])}]
    tree_run $tap $count clk_routed routed_stages
    dict set tree_added $tap $count
  }
  end_change
  measure_stages $before [tree_offsets] $tree_added
  puts "routed tap round $round: [join $early_taps {, }]"
}
report_trees

# Leaves against the mean of the port and centre registers
set leaf_pins [concat $port_pins $centre_pins]
for {set round 1} {$round <= 4} {incr round} {
  set values [lmap pin $leaf_pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set early [dict create]
  foreach pin $leaf_pins value $values {
    if {$value < $mean - 0.8 * $leaf_window} {
      dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] [get_full_name $pin]
    }
  }
  if {![dict size $early]} {
    break
  }
  begin_change
  set moved 0
  dict for {net loads} $early {
    set count [llength $loads]
    foreach {limit cell} $balance_buffers {
      if {$count <= $limit} {
        break
      }
    }
    set name clk_routed_[incr routed_stages]
    insert_buffer -net [sta::find_net $net] -buffer_cell $cell -load_pins [lmap load $loads {sta::find_pin $load}] \
      -buffer_name $name -net_name ${name}_net
    incr moved $count
  }
  end_change
  puts [format "routed leaf round %d: mean %.1f ps, %d registers on %d leaves delayed" \
    $round $mean $moved [dict size $early]]
}

# SRAMs against the registers they exchange data with
for {set round 1} {$round <= 3} {incr round} {
  set early_leaves {}
  foreach sram $srams {
    set pin [sta::find_pin [$sram getName]/clk]
    set partners [dict get $sram_partners [$sram getName]]
    if {[early_at_both [sram_offset $pin $partners ss] [sram_offset $pin $partners ff]]} {
      lappend early_leaves [[[[[$sram findITerm clk] getNet] getFirstOutput] getInst] getName]/A
    }
  }
  if {![llength $early_leaves]} {
    break
  }
  begin_change
  foreach leaf $early_leaves {
    routed_stage $leaf
  }
  end_change
  puts "routed SRAM round $round: [llength $early_leaves] leaves"
}
foreach sram $srams {
  set pin [sta::find_pin [$sram getName]/clk]
  set partners [dict get $sram_partners [$sram getName]]
  puts [format "%s clk %.1f ps at SS and %.1f ps at FF from the mean of its %d registers, global route" \
    [$sram getName] [sram_offset $pin $partners ss] [sram_offset $pin $partners ff] [llength $partners]]
}

# Slices against the top's boundary registers. Late slices take a stage
# ahead of the register root, and each early slice one at its gate's clock
# pin. A small stage ahead of the trunk's two branches drives both runs, and
# put the slices 145 ps late. On global-route wires the slices came out 21 to
# 50 ps early at SS but within 8 ps at FF, so a side takes a stage while the
# other corner is off by less than half a stage the other way.
proc lead_side {ss ff} {
  global routed_step
  if {$ss > $routed_step && $ff > -$routed_step / 2} {
    return late
  }
  if {$ss < -$routed_step && $ff < $routed_step / 2} {
    return early
  }
  return ""
}
proc slice_error {pin corner} {
  global register_pins slice_latency
  set property [dict get {ss arrival_max_rise ff arrival_min_rise} $corner]
  return [expr {[get_property $pin $property] + [dict get $slice_latency $corner] \
    - [mean_arrival $register_pins $property]}]
}
for {set round 1} {$round <= 3} {incr round} {
  set loads {}
  if {[lead_side [lead_error ss] [lead_error ff]] eq "late"} {
    set loads [list clk_register_root/A]
  } else {
    foreach gate $slice_gates pin $slice_pins {
      if {[lead_side [slice_error $pin ss] [slice_error $pin ff]] eq "early"} {
        lappend loads [$gate getName]/CLK
      }
    }
  }
  if {![llength $loads]} {
    break
  }
  begin_change
  foreach load $loads {
    routed_stage $load
  }
  end_change
  puts [format "routed lead round %d, %d stages: slice registers %.1f ps at SS and %.1f ps at FF after the top's" \
    $round [llength $loads] [lead_error ss] [lead_error ff]]
}

# WINDOW AT BOTH CORNERS
# Figures from here on are on global-route wires.
puts [format "trunks %d, SRAM %d, branch copies %d, tree balance %d, SRAM balance %d, slice balance %d, lead %d and routed balance %d buffers" \
  [expr {[llength $trunk_buffers] + [llength $taps] + [dict size $register_taps] + [llength $gate_tap_nets] + 1}] [llength $srams] $split \
  $tree_stages $sram_stages $added $lead_stages $routed_stages]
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
report_centre_registers
check_placement -verbose

write_stage clock_tree
