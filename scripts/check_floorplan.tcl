set project_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $project_dir $::env(CHECK_TARGETS)]
read_db $::env(CHECK_ODB)
set check_chains [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : 1}]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
set skipped {}

# Checks named in CHECK_SKIP belong to another stage's database. They are
# printed and listed as not checked, never as passed.
set skip_checks [expr {[info exists ::env(CHECK_SKIP)] ? $::env(CHECK_SKIP) : ""}]

proc result {name ok text} {
  global failures skip_checks skipped
  if {$name in $skip_checks} {
    puts [format "%-4s %-18s %s" skip $name "not judged on this database ($text)"]
    lappend skipped $name
    return
  }
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-18s %s" [expr {$ok ? "ok" : "FAIL"}] $name $text]
}

proc um {value} {
  return [expr {$value / 1e3}]
}

proc box_area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

proc routing_level {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / [box_area $core]}]
if {$utilization_pct eq ""} {
  result utilization 1 [format "%.2f%%, no target" $utilization]
} else {
  result utilization [expr {abs($utilization - $utilization_pct) <= $utilization_tolerance}] \
    [format "%.2f%% against %.1f +- %.1f" $utilization $utilization_pct $utilization_tolerance]
}

# ASPECT RATIO
set ratio [expr {double([$die dx]) / [$die dy]}]
result aspect_ratio [expr {abs($ratio - $aspect_ratio) <= $aspect_tolerance * $aspect_ratio}] \
  [format "die %.3f x %.3f um, %.3f against %.2f" [um [$die dx]] [um [$die dy]] $ratio $aspect_ratio]

# PLACEMENT AND KEEP-OUTS
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![[$inst getMaster] isBlock] && !$inside} {
    incr outside
  }
}
result placed [expr {$unplaced == 0 && $outside == 0}] \
  "$unplaced cells unplaced, $outside standard cells outside the core"

proc cells_in {x1 y1 x2 y2 {skip ""}} {
  global block
  set found 0
  foreach inst [$block getInsts] {
    if {$inst eq $skip || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      incr found
    }
  }
  return $found
}

# Keep-out corners may name die_width and die_height.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
foreach keepout $keepouts {
  lassign $keepout name x1 y1 x2 y2
  foreach corner {x1 y1 x2 y2} {
    set $corner [expr [set $corner]]
  }
  set dbu [$block getDbUnitsPerMicron]
  set inside [cells_in [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  result keepout [expr {$inside == 0}] "$name: $inside cells inside"
}
set blocked 0
set blockages [$block getBlockages]
foreach blockage $blockages {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  incr blocked [cells_in [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result blockages [expr {$blocked == 0}] "[llength $blockages] placement blockages, $blocked cells inside"

# MACROS
set macros 0
set misoriented {}
set crowded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set allowed {}
  foreach rule $macro_orientations {
    if {[string match [lindex $rule 0] [$master getName]]} {
      set allowed [lindex $rule 1]
      break
    }
  }
  if {[$inst getOrient] ni $allowed} {
    lappend misoriented "[$inst getName] [$inst getOrient]"
  }
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set box [$inst getBBox]
    incr crowded [cells_in [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] $inst]
  }
}
result macros [expr {![llength $misoriented] && $crowded == 0}] \
  "$macros macros, [llength $misoriented] misoriented [join $misoriented {, }], $crowded cells in halos"

# PINS
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set rule {}
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {![llength $rule]} {
    lappend wrong "$name has no rule"
    continue
  }
  lassign $rule pattern edge layer
  set boxes 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      incr boxes
      set sides {}
      if {[$box yMin] == [$die yMin]} { lappend sides bottom }
      if {[$box yMax] == [$die yMax]} { lappend sides top }
      if {[$box xMin] == [$die xMin]} { lappend sides left }
      if {[$box xMax] == [$die xMax]} { lappend sides right }
      set pin_layer [[$box getTechLayer] getName]
      if {$edge ni $sides || $pin_layer ne $layer} {
        lappend wrong "$name on $pin_layer [join $sides /]"
      }
    }
  }
  if {$boxes == 0} {
    lappend wrong "$name not placed"
  }
}
result pins [expr {![llength $wrong]}] \
  "$signal_pins signal pins, [llength $wrong] off their edge or layer [join [lrange $wrong 0 9] {, }]"

# SUPPLY PINS
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {$supply_pin_layer eq ""} {
  result supply_pins 1 "pins on [dict keys $supply_layers], no target"
} else {
  result supply_pins [expr {[dict keys $supply_layers] eq $supply_pin_layer}] \
    "pins on [dict keys $supply_layers] against $supply_pin_layer"
}

# ROUTING LAYERS
proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers [dict create]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# The top's settings wrap the legalizer and the slice's set the placement
# padding, which a plain interpreter lacks.
set settings [interp create]
$settings eval {proc detailed_placement {args} {}}
$settings eval {proc set_placement_padding {args} {}}
$settings eval [list source [file join $project_dir $flow_settings]]
set flow_min [$settings eval {set min_routing_layer}]
set flow_max [$settings eval {set max_routing_layer}]
interp delete $settings
set top_level [routing_level $max_routing_layer]
set bottom_level [routing_level $min_routing_layer]
set flow_ok [expr {[routing_level $flow_min] >= $bottom_level && [routing_level $flow_max] == $top_level}]

# Supply nets may reach the supply layer above the signal layers.
set supply_level $top_level
if {[info exists max_supply_layer]} {
  set supply_level [routing_level $max_supply_layer]
}
proc level_limit {net} {
  global top_level supply_level
  return [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
}
set high {}
foreach bterm [$block getBTerms] {
  set limit [level_limit $bterm]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  set limit [level_limit $net]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {[routing_level $layer] > $top_level || [routing_level $layer] < $bottom_level} {
        lappend high "[$net getName] $layer"
      }
    }
  }
}
result routing_layers [expr {$flow_ok && ![llength [lsort -unique $high]]}] \
  "flow $flow_min-$flow_max, target $min_routing_layer-$max_routing_layer, supply to [[$tech findRoutingLayer $supply_level] getName],\
 [llength [lsort -unique $high]] shapes beyond [join [lrange [lsort -unique $high] 0 4] {, }]"

# SCAN
# Repair puts buffers on scan_en and on the chains, so nets are followed
# through buffers to their source and to their loads.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Sources are cached by net, since an unbuffered scan_en reaches every flop.
set net_sources [dict create]
proc source_net {net} {
  global net_sources
  set key $net
  if {[dict exists $net_sources $key]} {
    return [dict get $net_sources $key]
  }
  set net [find_source $net]
  dict set net_sources $key $net
  return $net
}

proc find_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

proc load_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[load_pins $next]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set plain {}
set off_enable {}
set scan_flops {}
set latches [dict create]
set scan_blocks 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $scan_enable]
    if {$pin ne "NULL"} {
      incr scan_blocks
      set enable [expr {[$pin getNet] eq "NULL" ? "NULL" : [source_net [$pin getNet]]}]
      if {$enable eq "NULL" || [$block findBTerm $scan_enable] ni [$enable getBTerms]} {
        lappend off_enable [$inst getName]
      }
    }
  } elseif {[string match SDF* $master_name]} {
    lappend scan_flops $inst
    set enable [source_net [[$inst findITerm SE] getNet]]
    if {$enable eq "NULL" || [$block findBTerm $scan_enable] ni [$enable getBTerms]} {
      lappend off_enable [$inst getName]
    }
  } elseif {$check_chains && [regexp {^(DHL|DLL)} $master_name]} {
    dict set latches [$inst getName] $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    set exempt 0
    foreach pattern $scan_exempt {
      if {[string match $pattern $master_name]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      lappend plain "[$inst getName] $master_name"
    }
  }
}
result scan_flops [expr {![llength $plain] && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops [join [lrange $plain 0 4] {, }]"
result scan_enable [expr {![llength $off_enable]}] \
  "[llength $off_enable] of [llength $scan_flops] scan flops and $scan_blocks blocks with their enable off $scan_enable [join [lrange $off_enable 0 4] {, }]"

# CHAINS
# A chain runs from a scan_in bit through SI and QN of each flop to the
# scan_out bit of the same index. Between two leaves it passes a lock-up
# latch, which must be clocked by the leaf of the flop ahead of it. A latch
# that no chain passes is counted with the flops on no chain.
if {!$check_chains} {
  puts [format "%-4s %-18s %s" skip scan_chains "not checked, chains are not stitched at this stage"]
  lappend skipped scan_chains
} else {
  set lengths {}
  set broken {}
  set misclocked {}
  set lockups 0
  set seen [dict create]
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set end [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL" || $end eq "NULL"} {
      lappend broken "chain $index has no ports"
      continue
    }
    set net [$port getNet]
    set length 0
    set previous ""
    while 1 {
      set next ""
      foreach pin [load_pins $net] {
        if {$pin eq $end} {
          set next end
          break
        }
        if {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SI"} {
          set next [$pin getInst]
        } elseif {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "D" && [dict exists $latches [[$pin getInst] getName]]} {
          set next [$pin getInst]
        }
      }
      if {$next eq "end"} {
        lappend lengths $length
        break
      }
      if {$next ne "" && [dict exists $latches [$next getName]]} {
        if {[dict exists $seen [$next getName]]} {
          lappend broken "chain $index passes [$next getName] twice"
          break
        }
        dict set seen [$next getName] 1
        incr lockups
        if {$previous eq "" || [[$next findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
          lappend misclocked [$next getName]
        }
        set net [[$next findITerm Q] getNet]
        continue
      }
      if {$next eq "" || [dict exists $seen [$next getName]]} {
        lappend broken "chain $index breaks after $length flops"
        break
      }
      dict set seen [$next getName] 1
      incr length
      set previous $next
      set net [[$next findITerm QN] getNet]
    }
  }
  set missing [expr {[llength $scan_flops] + [dict size $latches] - [dict size $seen]}]
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  set balanced [expr {$scan_chain_spread eq "" || $spread <= $scan_chain_spread}]
  result scan_chains [expr {![llength $broken] && $missing == 0 && $balanced && ![llength $misclocked]}] \
    "lengths [join $lengths { }], $lockups lock-up latches, $missing scan flops or latches on no chain,\
 [llength $misclocked] latches off their leaf [join [concat [lrange $misclocked 0 4] $broken] {, }]"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
if {[llength $skipped]} {
  puts "floorplan check: passed, not checked: [join $skipped {, }]"
} else {
  puts "floorplan check: passed"
}
