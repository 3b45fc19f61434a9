# GATE CLONES
# A synthesized clock gate with a hundred or more flops sits a whole subtree
# ahead of them, so its enable loses that much of the cycle. Each such gate
# is split by location into clones of at most gate_clone_size flops, each
# placed at its flops' centre, so that a clone drives one leaf cluster and
# sees the clock nearly when its flops do. Gates that the RTL places for idle
# power stay single, near the root.
proc split_by_location {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set parts [expr {int(ceil([llength $items] / double($size)))}]
  set half [expr {($parts / 2) * $size}]
  if {$half == 0} {
    set half [expr {[llength $items] / 2}]
  }
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

proc clone_gates {size exclude} {
  set block [ord::get_db_block]
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$skip || $gclk eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] <= $size || [llength [$gclk getBTerms]]} {
      continue
    }
    incr gates
    set groups [split_by_location $sinks $size]
    set first 1
    set part 0
    foreach group $groups {
      set cx [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      if {$first} {
        $inst setLocation $cx $cy
        set first 0
        continue
      }
      incr part
      set clone [odb::dbInst_create $block $master ${name}_clone$part]
      set net [odb::dbNet_create $block [$gclk getName]_clone$part]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        set source [[$inst findITerm $pin] getNet]
        if {$source ne "NULL"} {
          [$clone findITerm $pin] connect $source
        }
      }
      [$clone findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      incr clones
    }
  }
  puts "gate clones: $gates gates split, $clones clones added"
}

# GATES AT THE LEAVES
# The tree builder balances a small gated branch by growing a subtree of
# buffers under its gate, which leaves the gate 130 ps ahead of its flops
# and takes that much from its enable. Each cloned gate's subtree is taken
# out, the gate drives its flops itself, and the delay goes back as a chain
# of buffers ahead of the gate's clock pin, until its flops arrive where
# they did.
proc gate_subtree {gate} {
  set buffers {}
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc sink_arrival {sinks} {
  set values [lmap iterm $sinks {get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sink_gates {exclude max_sinks gate_master buffer_cell stage_ps rounds} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    lassign [gate_subtree $inst] buffers sinks
    if {![llength $buffers] || [llength $sinks] > $max_sinks} {
      continue
    }
    set gated 0
    foreach iterm $sinks {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated} {
      continue
    }
    lappend moved [list $inst $sinks [sink_arrival $sinks] [llength $buffers]]
  }

  # Out with the subtrees
  set removed 0
  foreach entry $moved {
    lassign $entry gate sinks
    set gclk [[$gate findITerm GCLK] getNet]
    lassign [gate_subtree $gate] buffers
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $gclk
    }
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne "NULL" && $net ne $gclk} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
    $gate swapMaster [$db findMaster $gate_master]
  }
  estimate_parasitics -placement

  # Delay back ahead of each gate
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set short 0
    foreach entry $moved {
      lassign $entry gate sinks target
      set deficit [expr {$target - [sink_arrival $sinks]}]
      set stages [expr {int(floor($deficit / $stage_ps + 0.25))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set clock_pin [$gate findITerm CLK]
        incr added
        insert_buffer -net [sta::find_net [[$clock_pin getNet] getName]] -buffer_cell $buffer_cell \
          -load_pins [list [sta::find_pin [$gate getName]/CLK]] \
          -buffer_name gate_lead_$added -net_name gate_lead_net_$added
      }
      if {$stages > 0} {
        incr short
      }
    }
    estimate_parasitics -placement
    puts "gate sinking round $round: $short gates given more lead, $added buffers in all"
    if {!$short} {
      break
    }
  }
  set worst 0.0
  foreach entry $moved {
    lassign $entry gate sinks target
    set worst [expr {max($worst, abs($target - [sink_arrival $sinks]))}]
  }
  puts [format "gates at the leaves: %d gates, %d subtree buffers removed, %d lead buffers, flops within %.1f ps of their old arrival" \
    [llength $moved] $removed $added $worst]
}
