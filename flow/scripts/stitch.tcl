source [file join [file dirname [info script]] load.tcl]
read_stage [expr {$stitch_after_tree ? "clock_tree" : "place"}]
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# CLOCK OF EACH FLOP
# A CLK net is followed back through buffers, inverters and clock gates to its
# port. Nets already traced are kept, since one gate drives hundreds of flops.
set net_clocks [dict create]
proc clock_port {net} {
  global net_clocks
  set path {}
  set port ""
  while {$net ne "NULL"} {
    if {[dict exists $net_clocks [$net getName]]} {
      set port [dict get $net_clocks [$net getName]]
      break
    }
    lappend path [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$port ne "" || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach name $path {
    dict set net_clocks $name $port
  }
  return $port
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $clock]} {
    error "[$inst getName] is clocked from '$clock', which has no chains"
  }
  dict lappend domains $clock $inst
}

# SYNCHRONIZERS
# A first stage is put just ahead of its second stage, the flop that its QN
# reaches through buffers and inverters only. Its QN then feeds the second
# stage alone, and it never ends a chain.
set first_stages [dict create]
set second_stages [dict create]
foreach flops [dict values $domains] {
  foreach inst $flops {
    if {![string match $scan_sync_first_stage [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm QN] getNet]]
    set second ""
    while {[llength $nets] && $second eq ""} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$load getMaster] getName]] && $pin eq "D"} {
          set second $load
        } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]] && $pin eq "A"} {
          lappend nets [[$load findITerm Y] getNet]
        }
      }
    }
    if {$second eq ""} {
      puts "synchronizer [$inst getName] has no second stage behind buffers and inverters"
      continue
    }
    dict set first_stages $inst $second
    dict set second_stages $second $inst
    puts "synchronizer [$inst getName] put ahead of [$second getName]"
  }
}

# ORDER BY LOCATION
# Each domain is swept in a serpentine over horizontal stripes. The stripe
# height balances the run along a stripe against the zigzag across it.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops} {
  set boxes [lmap inst $flops {list $inst {*}[centre $inst]}]
  set xs [lmap entry $boxes {lindex $entry 1}]
  set ys [lmap entry $boxes {lindex $entry 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x0) * max(1.0, [tcl::mathfunc::max {*}$ys] - $y0)}]
  set stripe [expr {sqrt(3.0 * $area / [llength $flops])}]
  set keyed {}
  foreach entry $boxes {
    lassign $entry inst x y
    set row [expr {int(($y - $y0) / $stripe)}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]
}

proc distance {a b} {
  set p [$a getBBox]
  set q [$b getBBox]
  return [expr {abs([$p xMin] - [$q xMin]) + abs([$p yMin] - [$q yMin])}]
}

# ORDER BY CLOCK LEAF
# On the built tree the flops are grouped by the net on their clock pin, the
# output of a gate or of a leaf buffer. The groups are visited along a short
# path over their centres, and each group's flops along a short path from
# where the chain enters it, so that a chain changes leaf once per group.
# A path is grown by nearest neighbour from a fixed start and shortened by
# reversing segments.
proc short_path {points x y} {
  set path [list [list {} $x $y]]
  while {[llength $points]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
      set span [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$span < $best_distance} {
        set best $index
        set best_distance $span
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lappend path $point
    lassign $point -> x y
  }

  set count [llength $path]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      lassign [lindex $path $i] -> ax ay
      lassign [lindex $path $i+1] -> bx by
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        lassign [lindex $path $j] -> cx cy
        set gain [expr {abs($ax - $bx) + abs($ay - $by) - abs($ax - $cx) - abs($ay - $cy)}]
        if {$j + 1 < $count} {
          lassign [lindex $path $j+1] -> dx dy
          set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
        }
        if {$gain > 0} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path $i+1 $j]] [lrange $path $j+1 end]]
          lassign [lindex $path $i+1] -> bx by
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lmap point [lrange $path 1 end] {lindex $point 0}]
}

proc leaf_order {flops x y} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst {*}[centre $inst]]
  }
  set centres {}
  dict for {net points} $leaves {
    set count [llength $points]
    lappend centres [list $net \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]]
  }
  set order {}
  foreach net [short_path $centres $x $y] {
    foreach inst [short_path [dict get $leaves $net] $x $y] {
      lappend order $inst
      lassign [centre $inst] x y
    }
  }
  puts "[dict size $leaves] clock leaves"
  return $order
}

# CHAINS
# Each domain is cut into its chains, the first ones taking the extra flop.
# A cut that would leave a first stage last moves it and the flop behind it
# ahead of the flop before it.
set chain_flops [dict create]
dict for {clock flops} $domains {
  if {$stitch_after_tree} {
    set first [lindex [dict get $scan_chains $clock] 0]
    set box [[lindex [[$block findBTerm "$scan_in_port\[$first\]"] getBPins] 0] getBBox]
    set located [leaf_order $flops [$box xMin] [$box yMin]]
  } else {
    set located [serpentine $flops]
  }
  set order {}
  foreach inst $located {
    if {[dict exists $first_stages $inst]} {
      continue
    }
    if {[dict exists $second_stages $inst]} {
      lappend order [dict get $second_stages $inst]
    }
    lappend order $inst
  }

  set chains [dict get $scan_chains $clock]
  set count [llength $chains]
  set start 0
  foreach chain $chains {
    set length [expr {[llength $order] / $count + ([lsearch $chains $chain] < [llength $order] % $count)}]
    set end [expr {$start + $length - 1}]
    if {[string match $scan_sync_first_stage [[lindex $order $end] getName]]} {
      set order [lreplace $order $end-1 $end+1 {*}[lrange $order $end $end+1] [lindex $order $end-1]]
    }
    dict set chain_flops $chain [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
}

# STITCHING
# SI of the first flop takes the scan_in port after its input buffer, and the
# buffer or port that the tie cell drove on scan_out moves to the last QN.
# Where the chain passes to another leaf, a latch on the launching leaf,
# open while its clock is low, holds the bit for half a cycle, so that the
# skew between the leaves cannot break hold. It adds no shift cycle.
set dbu [$block getDbUnitsPerMicron]
set lockups 0
set old_nets {}
set chain_file [open [report_file scan_chains.txt] w]
puts $chain_file "# chain order instance parity"
foreach chain [lsort -integer [concat {*}[dict values $scan_chains]]] {
  if {![dict exists $chain_flops $chain] || ![llength [dict get $chain_flops $chain]]} {
    error "chain $chain has no flops"
  }
  set flops [dict get $chain_flops $chain]
  set last [lindex $flops end]
  if {[string match $scan_sync_first_stage [$last getName]]} {
    error "chain $chain ends on synchronizer [$last getName]"
  }

  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set wire 0
  set latches 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$stitch_after_tree && $previous ne "" && [[$previous findITerm CLK] getNet] ne $leaf} {
      incr lockups
      incr latches
      regexp {_(R|L|SL)$} [[$previous getMaster] getName] -> flavour
      set master [[ord::get_db] findMaster [regsub {_(R|L|SL)$} $scan_lockup_latch _$flavour]]
      set latch [odb::dbInst_create $block $master scan_lockup_$lockups]
      set latched [odb::dbNet_create $block scan_lockup_net_$lockups]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set net $latched
    }
    set scan_input [$inst findITerm SI]
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$previous ne ""} {
      incr wire [distance $previous $inst]
    }
    set previous $inst
  }

  set load [$block findBTerm "$scan_out_port\[$chain\]"]
  set tied [$load getNet]
  set driver [$tied getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set load [[$driver getInst] findITerm A]
    set tied [$load getNet]
    set driver [$tied getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "$scan_out_port\[$chain\] is not tied off"
  }
  # Outside shift the chain end holds scan_out low, as the RTL does for the
  # chains through the slices, so that func mode has no path to the port.
  if {[info exists scan_out_gate]} {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm $scan_enable_port] getNet]
    [$gate findITerm Y] connect $gated
    set box [[lindex [[$block findBTerm "$scan_out_port\[$chain\]"] getBPins] 0] getBBox]
    $gate setLocation [expr {min([$box xMin], [[$block getCoreArea] xMax] - 2000)}] [$box yMin]
    $gate setPlacementStatus PLACED
    set net $gated
  }
  $load disconnect
  $load connect $net
  if {[llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tied
  }

  # QN only, so every flop inverts
  set order 0
  foreach inst $flops {
    puts $chain_file "$chain $order [$inst getName] [expr {($order + 1) % 2}]"
    incr order
  }
  puts [format "chain %2d clock %-4s flops %5d lock-up latches %3d inverted %d wire %.0f um from %s to %s" \
    $chain [clock_port [[$last findITerm CLK] getNet]] [llength $flops] $latches [expr {[llength $flops] % 2}] \
    [expr {double($wire) / $dbu}] [[lindex $flops 0] getName] [$last getName]]
}
close $chain_file

# Repair buffers that fed only an SI go
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $input
    incr removed
  }
}
puts "buffers left without a load and removed $removed"

puts "lock-up latches: $lockups"

if {[info exists scan_out_gate] || $lockups} {
  detailed_placement
}
write_stage stitch
write_verilog [file join $build_dir stitch.v]
