# PLACEMENT REGIONS
# Each bank's arbiter, request multiplexer and read-owner register go beside
# its SRAM pair, each slice's strip request register, isolation and control
# flops, clamps and its stages of slices_idle and slices_flushed beside its
# pin edge, every requester's centre request register, grant replica and
# response register at the spine's centre, and the L2 engine itself beside
# its pins. Left free, the placer gathers the crossbar in the middle of the
# spine, between SRAMs that block M1 to M4.
# The regions are sized for their cells, clear of the macros and their halos.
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
  if {[regexp {^g_slice\[\d+\]\.u_(centre_request|grant|response)\.} $name]
    || [regexp {^u_engine_(request|grant|response)\.} $name]} {
    return centre
  }
  if {[regexp {^g_slice\[(\d+)\]\.} $name -> slice]
    || [regexp {^u_flush_control\.empty_(?:idle|flushed)\[(\d+)\]} $name -> slice]} {
    return slice$slice
  }
  if {[regexp {^u_l2_engine\.} $name]} {
    return l2
  }
  if {[regexp {^u_flush_control\.(ctl_flush|age|all_flushed|slices_idle)} $name]} {
    return flush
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
# slice. Labels flow backward from the anchors' inputs. A cell whose name
# gives its owner passes that owner on instead: slice k's scan clamps drive
# slice k + 4's scan input, and would otherwise hand slice k's isolation
# tree to the slice across the spine.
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
        set named [owner_of $source]
        set old [expr {[dict exists $label $key] ? [dict get $label $key] : ""}]
        if {$named ne ""} {
          set new $named
        } else {
          set new [expr {$old eq "" || $old eq $owner ? $owner : "shared"}]
        }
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
  if {![regexp {^(bank\d+|slice\d+|centre|l2|flush)$} $owner]} {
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
# A bank's logic sits over the logic column between its SRAM pair, above
# the pair for the even bank and below it for the odd one, and reaches its
# SRAM's pins straight down the column. Beside the SRAMs only M6 runs
# horizontally, and a bank multiplexer there would draw the request buses of
# all nine requesters over every SRAM of the row. A box across the whole
# pair left the multiplexers 15 to 30 um from the column, so that their
# outputs crossed the partner's SRAM.
dict for {bank box} $sram_boxes {
  lassign $box x1 y1 x2 y2
  lassign [dict get $sram_boxes [expr {$bank ^ 1}]] partner_x1 partner_y1 partner_x2 partner_y2
  set left [expr {min($x2, $partner_x2)}]
  set right [expr {max($x1, $partner_x1)}]
  set area [dict get $member_area bank$bank]
  set height [expr {ceil($area / $region_density / ($right - $left) / $row_height) * $row_height}]
  set centre [expr {($left + $right) / 2}]
  if {$bank % 2 == 0} {
    set bottom [row_edge $centre $y2 above]
    dict set boxes bank$bank [list $left $bottom $right [expr {$bottom + $height}]]
  } else {
    set top [row_edge $centre $y1 below]
    dict set boxes bank$bank [list $left [expr {$top - $height}] $right $top]
  }
}

# Every requester's centre request register, grant replica and response
# register sit between the two middle SRAM pairs, across the gap between them
# and centred on the spine's centre line, so that no bank is more than half
# the spine away.
if {[dict exists $members centre]} {
  set middle [expr {[dict size $sram_boxes] / 2}]
  set left [expr {max([lindex [dict get $sram_boxes [expr {$middle - 1}]] 2], \
    [lindex [dict get $sram_boxes [expr {$middle - 2}]] 2]) + 2 * $macro_halo}]
  set right [expr {min([lindex [dict get $sram_boxes $middle] 0], \
    [lindex [dict get $sram_boxes [expr {$middle + 1}]] 0]) - 2 * $macro_halo}]
  lassign [dict get $sram_boxes 0] sram_x1 sram_y1 sram_x2 sram_y2
  set middle_y [expr {($sram_y1 + $sram_y2) / 2}]
  set height [expr {ceil([dict get $member_area centre] / $region_density / ($right - $left) / $row_height) * $row_height}]
  set bottom [row_edge [expr {($left + $right) / 2}] [expr {$middle_y - $height / 2}] above]
  dict set boxes centre [list $left $bottom $right [expr {$bottom + $height}]]
}

# The flush hold drives the ctl_flush pin of every slice, so its register
# and settle count sit in a small square in the spine at the middle of the
# slice columns, in the first rows at or above its centre line. Beside the
# flush control in the east column the register reached the pins of slices
# 4 and 0 across the die and missed by 77.63 ps (run top-spine-centre),
# while its path east to the sequencer has a whole cycle. The eight-way ANDs
# into all_flushed and slices_idle start at the per-slice stages in the
# strips and stand with it: in the east column slices_idle missed by
# 73.39 ps (run top-tree-routed), and from the middle the farthest strip is
# half as far.
if {[dict exists $members flush] && [dict exists $boxes centre]} {
  lassign [dict get $boxes centre] x1 y1 x2 y2
  set side [expr {max(sqrt([dict get $member_area flush] / $region_density), 4.0)}]
  set middle_x [expr {($x1 + $x2) / 2}]
  set height [expr {ceil($side / $row_height) * $row_height}]
  set bottom [row_edge $middle_x [expr {($y1 + $y2 - $height) / 2}] above]
  dict set boxes flush [list [expr {$middle_x - $side / 2}] $bottom [expr {$middle_x + $side / 2}] [expr {$bottom + $height}]]
}

# The L2 engine itself stays square against the east edge, centred on its
# l2_ pins, so that its port logic does not stretch toward the spine.
if {[dict exists $members l2]} {
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if {[string match l2_* [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
  set side [expr {sqrt([dict get $member_area l2] / $region_density)}]
  set right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  set height [expr {ceil($side / $row_height) * $row_height}]
  set bottom [expr {[row_edge [expr {$right - 1}] [expr {$centre - $height / 2}] above]}]
  dict set boxes l2 [list [expr {$right - $side}] $bottom $right [expr {$bottom + $height}]]
}

# CAPACITY
# Every box is sized at the region density, and above 70% its members would
# not legalize inside it.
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

# Each group keeps its members' order from global placement and spreads
# evenly over its region, by rank in x and in y, so that legalization only
# settles them locally. Scaled by their span instead, most members of a
# group fell within a few microns of each other and were legalized into a
# dense pile at one end of the box.
proc spread {positions low size} {
  set order [lsort -integer -indices $positions]
  set count [llength $positions]
  set spread [lrepeat $count 0]
  set rank 0
  foreach index $order {
    lset spread $index [expr {round($low + ($rank + 0.5) * $size / $count)}]
    incr rank
  }
  return $spread
}

# The centre box is as wide as it is high, and spread by rank its 16,000
# cells lost their neighbours: a replica's arbiter ended across the box from
# its centre register, and repair strung buffers through the whole spine.
# Its members are scaled into the box instead, keeping their places relative
# to one another, and are left free in the second global placement.
proc scale {positions low size} {
  set min [tcl::mathfunc::min {*}$positions]
  set span [expr {max([tcl::mathfunc::max {*}$positions] - $min, 1)}]
  return [lmap position $positions {expr {round($low + ($position - $min) * double($size) / $span)}}]
}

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
    set place [expr {$owner eq "centre" ? "scale" : "spread"}]
    set xs [$place $xs [expr {$x1 * $dbu}] [expr {($x2 - $x1) * $dbu - 1000}]]
    set ys [$place $ys [expr {$y1 * $dbu}] [expr {($y2 - $y1) * $dbu - 300}]]
    foreach inst $cells x $xs y $ys {
      $inst setLocation $x $y
    }
  }

  # A port clamp goes back under its track, in its strip's row nearest the
  # slice, so that the route from its slice pin to the port runs straight.
  global clamp_tracks
  dict for {inst x} $clamp_tracks {
    lassign [dict get $boxes [owner_of $inst]] x1 y1 x2 y2
    regexp {^slice(\d+)$} [owner_of $inst] -> slice
    set y [expr {$slice < 4 ? $y2 - 0.27 : $y1}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {round($y * $dbu)}]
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

# The engine requester's registers are held in the centre box with the
# banks and strips. Its requests come from the L2 engine at the east edge,
# and left free its gated skid entry followed them there, some 265 um from
# its head register (run top-reset-mends).
proc hold_members {status} {
  global members
  dict for {owner cells} $members {
    foreach inst $cells {
      if {$owner ne "centre" || ([string match {u_engine_request.*} [$inst getName]] \
        && [[$inst getMaster] isSequential])} {
        $inst setPlacementStatus $status
      }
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
