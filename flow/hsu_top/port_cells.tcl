# PORT CELLS
# Every north and south port gets its buffer in the spine rows beside the pin
# edge of the slice that its M7 track crosses, where VDD comes from the
# bumps. A route that crosses the spine gets a second repeater beside the far
# slice's pin edge. Both sit under the port's track and are fixed before
# global placement, so that no port route turns over a slice or through the
# east column. The clamps stay with their slice's strip beside its pin edge.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_slice {inst} {
  global slice_master
  return [expr {[[$inst getMaster] getName] eq $slice_master}]
}

# SPINE EDGES
# North slices face the spine with their bottom edge, south slices with
# their top edge.
set spine_top ""
set spine_bottom ""
set slice_side [dict create]
foreach inst [$block getInsts] {
  if {![is_slice $inst]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    dict set slice_side [$inst getName] north
    set spine_top [expr {$spine_top eq "" ? [$box yMin] : min($spine_top, [$box yMin])}]
  } else {
    dict set slice_side [$inst getName] south
    set spine_bottom [expr {$spine_bottom eq "" ? [$box yMax] : max($spine_bottom, [$box yMax])}]
  }
}
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

# PORTS, BUFFERS AND CLAMPS
# Each entry: instance, x in database units, spine edge, role. The role
# names the cell's size in port_cell_masters.
set port_cells {}
set clamps {}
set clamp_tracks [dict create]
set crossings {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rz_|pm_|dc_)} $name] || [string match dc_bin* $name]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set edge [expr {[$pin yMin] > $die_middle ? "north" : "south"}]
  set net [$bterm getNet]

  if {[$bterm getIoType] eq "INPUT"} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      error "$name: [llength $loads] loads, expected its port buffer alone"
    }
    set buffer [[lindex $loads 0] getInst]
    set buffered [[$buffer findITerm Y] getNet]
    set loads [loads_of $buffered]
    if {[llength $loads] != 1 || ![is_slice [[lindex $loads 0] getInst]]} {
      error "$name: its buffer drives [llength $loads] pins, expected one slice pin"
    }
    set slice_pin [lindex $loads 0]
    set far [dict get $slice_side [[$slice_pin getInst] getName]]
    if {$far eq $edge} {
      lappend port_cells [list $buffer $x $edge input]
    } else {
      lappend port_cells [list $buffer $x $edge crossing]
      lappend crossings [list $slice_pin $x $far]
    }
  } else {
    set buffer [[driver_of $net] getInst]
    set clamped [[$buffer findITerm A] getNet]
    set clamp [[driver_of $clamped] getInst]
    if {![string match *_clamp* [$clamp getName]] || [llength [loads_of $clamped]] != 1} {
      error "$name: its buffer is driven by [$clamp getName], expected a clamp that drives it alone"
    }
    set source [driver_of [[$clamp findITerm A] getNet]]
    if {$source eq "" || ![is_slice [$source getInst]]} {
      error "$name: clamp [$clamp getName] is not driven by a slice pin"
    }
    set near [dict get $slice_side [[$source getInst] getName]]
    lappend port_cells [list $buffer $x $edge output]
    lappend clamps [list $clamp [expr {$near eq $edge ? "clamp" : "crossing_clamp"}]]
    dict set clamp_tracks $clamp $x
  }
}

# CROSSING REPEATERS
# The port buffer drives the spine crossing, and a repeater beside the far
# pin edge drives the slice pin, as the slice's own budget assumes.
set repeater_master [$db findMaster [dict get $port_cell_masters repeater]]
set index 0
foreach crossing $crossings {
  lassign $crossing slice_pin x far
  set net [$slice_pin getNet]
  set repeater [odb::dbInst_create $block $repeater_master port_repeater_$index]
  set repeated [odb::dbNet_create $block port_repeater_${index}_out]
  $slice_pin disconnect
  $slice_pin connect $repeated
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated
  lappend port_cells [list $repeater $x $far repeater]
  incr index
}

# SIZES
foreach entry [concat [lmap entry $port_cells {lreplace $entry 1 2}] $clamps] {
  lassign $entry inst role
  set master [$db findMaster [dict get $port_cell_masters $role]]
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
  }
}

# ROWS BESIDE THE PIN EDGES
# Rows in the band beside each edge, nearest the slices first, with the
# fixed taps that already stand in them.
set band [expr {round($port_cell_band * $dbu)}]
set edge_rows [dict create north {} south {}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_top && [$box yMin] >= $spine_top - $band} {
    dict lappend edge_rows north [list [expr {$spine_top - [$box yMax]}] $row]
  } elseif {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_bottom + $band} {
    dict lappend edge_rows south [list [expr {[$box yMin] - $spine_bottom}] $row]
  }
}
set obstacles [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Cells are taken from west to east, each into the row nearest the slice
# where it stands within its own width of its track, else into the row that
# puts it nearest its track within the allowed shift. Each row fills from
# the west, as a legalizer would.
proc row_start {row x width frontier} {
  global obstacles
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set start [expr {max($x - $width / 2, $frontier)}]
  set start [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $site)) * $site}]
  set spans [expr {[dict exists $obstacles [$box yMin]] ? [dict get $obstacles [$box yMin]] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span low high
      if {$start < $high && $start + $width > $low} {
        set start [expr {[$box xMin] + int(ceil(double($high - [$box xMin]) / $site)) * $site}]
        set moved 1
      }
    }
  }
  if {$start + $width > [$box xMax]} {
    return ""
  }
  return $start
}

proc pack_edge {cells rows} {
  global port_cell_shift dbu
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set frontier [dict create]
  foreach row $rows {
    dict set frontier $row [[$row getBBox] xMin]
  }
  set worst 0
  foreach entry [lsort -integer -index 1 $cells] {
    lassign $entry inst x
    set width [[$inst getMaster] getWidth]
    set near ""
    set best ""
    foreach row $rows {
      set start [row_start $row $x $width [dict get $frontier $row]]
      if {$start eq ""} {
        continue
      }
      set shift [expr {abs($start + $width / 2 - $x)}]
      if {$shift <= $width} {
        set near [list $row $start $shift]
        break
      }
      if {$best eq "" || $shift < [lindex $best 2]} {
        set best [list $row $start $shift]
      }
    }
    if {$near ne ""} {
      set best $near
    }
    if {$best eq ""} {
      error "no row beside the pin edge takes [$inst getName]"
    }
    lassign $best row start shift
    $inst setOrient [$row getOrient]
    $inst setLocation $start [[$row getBBox] yMin]
    $inst setPlacementStatus LOCKED
    dict set frontier $row [expr {$start + $width}]
    set worst [expr {max($worst, $shift)}]
  }
  return $worst
}

set counts [dict create]
foreach side {north south} {
  set cells {}
  foreach entry $port_cells {
    lassign $entry inst x edge role
    if {$edge eq $side} {
      lappend cells [list $inst $x]
      dict incr counts [string map {_ " "} $role]
    }
  }
  set worst [pack_edge $cells [dict get $edge_rows $side]]
  puts [format "port cells beside the %s pin edges: %d in %d rows, farthest %.3f um from its track" \
    $side [llength $cells] [llength [dict get $edge_rows $side]] [expr {$worst / double($dbu)}]]
  if {$worst > $port_cell_shift * $dbu} {
    error [format "port cells beside the %s pin edges: one lies %.3f um from its track, above %.1f um" \
      $side [expr {$worst / double($dbu)}] $port_cell_shift]
  }
}
puts "port cells: [join [lmap {role count} $counts {format "%d %s" $count $role}] {, }], with [llength $clamps] clamps sized"

# READ DATA BUFFERS
# An SRAM's read data runs to nine response registers up to 500 um away, and
# its view drives any load in the same time, so repair leaves a bare pin to
# drive the whole line. Each rd_out pin gets a buffer in the row beside it,
# at the pin's end of the logic column between the pair, and repair starts
# the line from that buffer.
set read_master [$db findMaster $read_buffer_master]
set read_buffers {}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$sram getBBox]
  set east [expr {[$sram getOrient] eq "MY"}]
  foreach iterm [$sram getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {$east ? [$box xMax] : [$box xMin]}]
    set row ""
    set nearest ""
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMin] > $y || $y >= [$row_box yMax]} {
        continue
      }
      set gap [expr {$east ? [$row_box xMin] - $x : $x - [$row_box xMax]}]
      if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
        set row $candidate
        set nearest $gap
      }
    }
    if {$row eq ""} {
      error "no row beside [$sram getName]/[[$iterm getMTerm] getName]"
    }
    set net [$iterm getNet]
    set name read_buffer_[llength $read_buffers]
    set buffer [odb::dbInst_create $block $read_master $name]
    set line [odb::dbNet_create $block ${name}_out]
    foreach load [loads_of $net] {
      $load disconnect
      $load connect $line
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $line

    # The buffer keeps room to grow toward the logic column, since repair may
    # size it up in place.
    set row_box [$row getBBox]
    set width [$read_master getWidth]
    if {$east} {
      set start [row_start $row [expr {[$row_box xMin] + $width / 2}] $width [$row_box xMin]]
    } else {
      set site [[$row getSite] getWidth]
      set start [expr {[$row_box xMax] - $read_buffer_room * $dbu}]
      set start [expr {[$row_box xMin] + int(($start - [$row_box xMin]) / $site) * $site}]
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $start [$row_box yMin]
    $buffer setPlacementStatus LOCKED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    lappend read_buffers $buffer
  }
}
puts "read data buffers: [llength $read_buffers] beside the SRAM pins"

# Repair leaves these cells and every wire that they drive or load as they
# are: the routes over the slices have no rows for a repeater, and the spine
# crossings are sized above. A wire with an untouchable load must itself be
# untouchable, since the resizer stops with an error when it tries to buffer
# before such a load (RSZ-3006).
foreach entry $port_cells {
  set inst [lindex $entry 0]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}
