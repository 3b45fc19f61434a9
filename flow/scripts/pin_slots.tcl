# Slot pins on the spine edge (Floorplan section of the plan, review findings
# DR-13, DR-14 and DR-25).
#
# Every pin is on the bottom edge, the one that faces the spine, on M5. A slot
# is every fourth M5 track (192 nm, which is three M7 tracks), so a pin in a
# slot lies within 4 nm of an M7 track once the slice's origin is on a
# multiple of 1.728 um at the top. A slot is clear when that M7 track and the
# next one east are both clear of the top's M7 straps over the slice: the
# first carries this slice's route to the north or south edge, the second the
# route of the other slice in its column. Crossing pins take clear slots
# only. Pins that stay in the spine take the slots under the straps, and pack
# two M5 tracks apart between the crossing groups.
#
# Needs in the settings: pin_slot_groups (west to east: {crossing patterns}
# or {spine patterns}), top_m7_straps {width pitch first_centre} in slice
# coordinates, and pin_slot_margin (edge ends kept free, um).

proc slot_names {block patterns} {
  # Patterns in the order given, bus bits in index order within each
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && $name ni $names} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc place_slot_pins {} {
  global pin_slot_groups top_m7_straps pin_slot_margin die_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $top_m7_straps strap_width strap_pitch strap_first
  set m5_offset 12
  set m5_pitch 48
  set m7_offset 16
  set m7_pitch 64
  set m7_width 32
  set m7_space 40                       ;# spacing to a wide strap
  set slot_pitch [expr {4 * $m5_pitch}]
  set width_nm [expr {round($die_width * 1000)}]
  set lo [expr {round($pin_slot_margin * 1000)}]
  set hi [expr {$width_nm - $lo}]
  set keep [expr {round($strap_width * 500) + $m7_width / 2 + $m7_space}]

  # Slots along the edge, each with its M5 x and whether it is clear
  set slots {}
  for {set k 0} {$m5_offset + $k * $slot_pitch <= $hi} {incr k} {
    set x [expr {$m5_offset + $k * $slot_pitch}]
    if {$x < $lo} {
      continue
    }
    set track [expr {$m7_offset + 3 * $k * $m7_pitch}]
    set clear 1
    foreach t [list $track [expr {$track + $m7_pitch}]] {
      set n [expr {round(($t / 1000.0 - $strap_first) / $strap_pitch)}]
      set centre [expr {round(($strap_first + $n * $strap_pitch) * 1000)}]
      if {abs($t - $centre) < $keep} {
        set clear 0
      }
    }
    lappend slots [list $x $clear]
  }

  # Crossing groups take clear slots from the west and the east ends inward,
  # spine pins take the strap slots inside the crossing groups and then the
  # middle.
  set groups {}
  set crossing_total 0
  foreach group $pin_slot_groups {
    lassign $group kind patterns
    set names [slot_names $block $patterns]
    if {![llength $names]} {
      error "pin slot group $patterns matches no port"
    }
    lappend groups [list $kind $names]
    if {$kind eq "crossing"} {
      incr crossing_total [llength $names]
    }
  }
  set clear_total 0
  foreach slot $slots {
    incr clear_total [lindex $slot 1]
  }
  if {$crossing_total > $clear_total} {
    error "$crossing_total crossing pins for $clear_total clear slots"
  }

  # West groups fill from the west, groups after the spine group from the
  # east, so that the spine group takes what is left in the middle.
  set spine_index -1
  for {set i 0} {$i < [llength $groups]} {incr i} {
    if {[lindex $groups $i 0] eq "spine"} {
      set spine_index $i
    }
  }
  if {$spine_index < 0} {
    error "pin slot groups have no spine group"
  }
  set spine_names [lindex $groups $spine_index 1]
  set locations {}
  set used [dict create]
  set west_end 0
  set k 0
  set n [llength $slots]
  for {set i 0} {$i < $spine_index} {incr i} {
    foreach name [lindex $groups $i 1] {
      while {![lindex $slots $k 1]} {
        dict set used $k strap
        incr k
      }
      lappend locations $name [lindex $slots $k 0]
      dict set used $k $name
      incr k
    }
  }
  set west_end $k
  set k [expr {$n - 1}]
  for {set i [expr {[llength $groups] - 1}]} {$i > $spine_index} {incr i -1} {
    foreach name [lreverse [lindex $groups $i 1]] {
      while {![lindex $slots $k 1]} {
        dict set used $k strap
        incr k -1
      }
      lappend locations $name [lindex $slots $k 0]
      dict set used $k $name
      incr k -1
    }
  }
  set east_end $k
  if {$east_end < $west_end} {
    error "crossing groups overlap"
  }

  # Spine pins: first the strap slots inside the crossing groups, then the
  # middle, two M5 tracks apart.
  set strap_slots {}
  dict for {k what} $used {
    if {$what eq "strap"} {
      lappend strap_slots [lindex $slots $k 0]
    }
  }
  set count [llength $spine_names]
  set extra [lrange [lsort -integer $strap_slots] 0 [expr {$count - 1}]]
  set in_middle [expr {$count - [llength $extra]}]
  set middle_lo [lindex $slots $west_end 0]
  set middle_hi [lindex $slots $east_end 0]
  set pitch [expr {2 * $m5_pitch}]
  set capacity [expr {($middle_hi - $middle_lo) / $pitch + 1}]
  if {$in_middle > $capacity} {
    error "$count spine pins for [llength $strap_slots] strap slots and $capacity middle places"
  }
  set start [expr {$middle_lo + (($middle_hi - $middle_lo) - ($in_middle - 1) * $pitch) / 2 / $m5_pitch * $m5_pitch}]
  set places $extra
  for {set j 0} {$j < $in_middle} {incr j} {
    lappend places [expr {$start + $j * $pitch}]
  }
  set places [lsort -integer $places]
  foreach name $spine_names x $places {
    lappend locations $name $x
  }

  set m5 [[[ord::get_db] getTech] findLayer M5]
  set pin_length 0.192
  foreach {name x} $locations {
    place_pin -pin_name $name -layer M5 -location [list [expr {$x / 1000.0}] [expr {$pin_length / 2}]] \
      -pin_size [list 0.024 $pin_length]
  }
  puts [format "pin slots: %d slots, %d clear, %d crossing pins, %d spine pins (%d in the middle, %d under straps)" \
    [llength $slots] $clear_total $crossing_total $count $in_middle [llength $extra]]
}
