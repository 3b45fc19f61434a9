# PLACEMENT REGIONS
# Each bank's arbiter, request multiplexer and read-owner register go beside
# its SRAM, and each slice's request and response registers, isolation flop
# and clamps beside its pin edge. Left free, the placer gathers the crossbar
# in the middle of the spine, between SRAMs that block M1 to M4. The regions
# are sized for their cells, clear of the macros and their halos.
#
# The global placer cannot place a group itself: it charges each region with
# fixed area from the whole die (8,810 um2 against a 438 um2 strip), so its
# density turns negative and it diverges (GPL-0305). The legalizer cannot
# either, stopping on a member in the middle of a half-empty strip
# (DPL-0017). The members are therefore moved into their boxes after a first
# global placement, legalized there without regions, and held while a
# second global placement places everything else around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc owner_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_crossbar\.)?g_bank\[(\d+)\]\.} $name -> prefix bank]} {
    return bank$bank
  }
  if {[regexp {^g_slice\[(\d+)\]\.} $name -> slice]} {
    return slice$slice
  }
  return ""
}

proc is_anchor {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# OWNERS
# A combinational cell takes an owner when everything that it drives,
# through other logic, ends at registers or macro pins of that one bank or
# slice. Labels flow backward from the anchors' inputs.
set label [dict create]
set work {}
foreach inst [$block getInsts] {
  if {[is_anchor $inst]} {
    set owner [owner_of $inst]
    if {$owner eq "" && [[$inst getMaster] isBlock]} {
      continue
    }
    lappend work [list $inst [expr {$owner eq "" ? "shared" : $owner}]]
  }
}
while {[llength $work]} {
  set work_next {}
  foreach item $work {
    lassign $item inst owner
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[is_anchor $source] || [[$source getMaster] getType] ne "CORE"} {
          continue
        }
        set key [$source getName]
        set old [expr {[dict exists $label $key] ? [dict get $label $key] : ""}]
        set new [expr {$old eq "" || $old eq $owner ? $owner : "shared"}]
        if {$new ne $old} {
          dict set label $key $new
          lappend work_next [list $source $new]
        }
      }
    }
  }
  set work $work_next
}
set members [dict create]
set member_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set owner [owner_of $inst]
  if {$owner eq "" && [dict exists $label [$inst getName]]} {
    set owner [dict get $label [$inst getName]]
  }
  if {![regexp {^(bank|slice)\d+$} $owner]} {
    continue
  }
  dict lappend members $owner $inst
  dict set member_area $owner [expr {([dict exists $member_area $owner] ? [dict get $member_area $owner] : 0.0) \
    + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# BOXES
# A slice's region is a strip across its column beside its pin edge, as
# high as its cells need at the region density. A bank's region is its half
# of the logic column between the pair of SRAMs.
proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set slice_boxes [dict create]
set sram_boxes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set owner [owner_of $inst]
  if {[regexp {^slice(\d+)$} $owner -> index]} {
    dict set slice_boxes $index [box_um $inst]
  } elseif {[regexp {^bank(\d+)$} $owner -> index]} {
    dict set sram_boxes $index [box_um $inst]
  }
}
# Rows stop short of a macro by its halo and a little more, so the region
# edges come from the rows themselves.
proc row_edge {x y direction} {
  global block dbu
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu} {
      continue
    }
    set low [expr {[$box yMin] / double($dbu)}]
    set high [expr {[$box yMax] / double($dbu)}]
    if {$direction eq "below" && $high <= $y && ($best eq "" || $high > $best)} {
      set best $high
    }
    if {$direction eq "above" && $low >= $y && ($best eq "" || $low < $best)} {
      set best $low
    }
  }
  return $best
}

proc row_span {x y} {
  global block dbu
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu && [$box yMin] <= $y * $dbu && [$box yMax] >= $y * $dbu} {
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  error "no row at $x $y"
}

# The port cells fixed beside a pin edge take their own rows at the head of
# the strip, so the strip grows by their area.
proc fixed_area {x1 x2 y1 y2} {
  global block dbu
  set area 0.0
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x1 * $dbu && $x < $x2 * $dbu && $y >= $y1 * $dbu && $y < $y2 * $dbu} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

set row_height 0.27
set boxes [dict create]
dict for {slice box} $slice_boxes {
  lassign $box x1 y1 x2 y2
  set band [expr {$slice < 4 ? [list [expr {$y1 - $port_cell_band - 1.0}] $y1] : [list $y2 [expr {$y2 + $port_cell_band + 1.0}]]}]
  set area [expr {[dict get $member_area slice$slice] / $region_density + [fixed_area $x1 $x2 {*}$band]}]
  set height [expr {ceil($area / ($x2 - $x1) / $row_height) * $row_height}]
  set centre [expr {($x1 + $x2) / 2}]
  if {$slice < 4} {
    set top [row_edge $centre $y1 below]
    dict set boxes slice$slice [list $x1 [expr {$top - $height}] $x2 $top]
  } else {
    set bottom [row_edge $centre $y2 above]
    dict set boxes slice$slice [list $x1 $bottom $x2 [expr {$bottom + $height}]]
  }
}
dict for {bank box} $sram_boxes {
  lassign $box x1 y1 x2 y2
  set partner [dict get $sram_boxes [expr {$bank ^ 1}]]
  set middle [expr {$bank % 2 == 0 ? ($x2 + [lindex $partner 0]) / 2 : ([lindex $partner 2] + $x1) / 2}]
  lassign [row_span $middle [expr {($y1 + $y2) / 2}]] left right
  set middle [expr {$left + round(($right - $left) / 2 / 0.054) * 0.054}]
  set bottom [row_edge $middle $y1 above]
  set top [row_edge $middle $y2 below]
  if {$bank % 2 == 0} {
    dict set boxes bank$bank [list $left $y1 $middle $y2]
  } else {
    dict set boxes bank$bank [list $middle $y1 $right $y2]
  }
}

# CAPACITY
# A slice strip is sized at the region density. A bank's box is its half of
# the logic column, and above 70% its members would not legalize inside it.
dict for {owner box} $boxes {
  lassign $box x1 y1 x2 y2
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set cells [expr {[dict exists $members $owner] ? [llength [dict get $members $owner]] : 0}]
  set used [expr {[dict exists $member_area $owner] ? [dict get $member_area $owner] : 0.0}]
  puts [format "region %-7s %8.2f %8.2f %8.2f %8.2f  %5d cells %7.1f um2 in %7.1f um2 (%.0f%%)" \
    $owner {*}$box $cells $used $area [expr {100 * $used / $area}]]
  if {$used > 0.7 * $area} {
    error "region $owner overfilled"
  }
}

# Each group keeps its members' order from global placement, scaled into
# its region, so that legalization only settles them locally.
proc move_into_regions {} {
  global boxes members dbu
  dict for {owner cells} $members {
    lassign [dict get $boxes $owner] x1 y1 x2 y2
    set xs {}
    set ys {}
    foreach inst $cells {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set low_x [tcl::mathfunc::min {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set span_x [expr {max([tcl::mathfunc::max {*}$xs] - $low_x, 1)}]
    set span_y [expr {max([tcl::mathfunc::max {*}$ys] - $low_y, 1)}]
    set width [expr {($x2 - $x1) * $dbu - 1000}]
    set height [expr {($y2 - $y1) * $dbu - 300}]
    foreach inst $cells x $xs y $ys {
      $inst setLocation [expr {round($x1 * $dbu + ($x - $low_x) * $width / $span_x)}] \
        [expr {round($y1 * $dbu + ($y - $low_y) * $height / $span_y)}]
    }
  }

  # Other cells in a slice strip step out of it on the side away from the
  # slice, so that legalization leaves the strip to its members.
  set member [dict create]
  dict for {owner cells} $members {
    foreach inst $cells {
      dict set member $inst 1
    }
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $member $inst] || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    dict for {owner box} $boxes {
      if {![regexp {^slice(\d+)$} $owner -> slice]} {
        continue
      }
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 * $dbu && $x < $x2 * $dbu && $y >= $y1 * $dbu && $y < $y2 * $dbu} {
        $inst setLocation $x [expr {$slice < 4 ? round($y1 * $dbu) - 540 : round($y2 * $dbu) + 270}]
      }
    }
  }
}

proc hold_members {status} {
  global members
  dict for {owner cells} $members {
    foreach inst $cells {
      $inst setPlacementStatus $status
    }
  }
}

# Members left outside their box after legalization
proc report_regions {} {
  global boxes members dbu
  dict for {owner cells} $members {
    lassign [dict get $boxes $owner] x1 y1 x2 y2
    set outside 0
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 * $dbu - 1000 || [$box xMax] > $x2 * $dbu + 1000 \
        || [$box yMin] < $y1 * $dbu - 1000 || [$box yMax] > $y2 * $dbu + 1000} {
        incr outside
      }
    }
    puts "region $owner: [llength $cells] cells, $outside more than 1 um outside"
  }
}
