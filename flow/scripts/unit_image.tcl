# Writes each placed cell's box and unit for unit_image.py. Synthesis keeps
# the unit in the names of registers only, so every other cell takes the unit
# found most often among the cells on its nets, over a few rounds.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set units $::env(IMAGE_UNITS)
set dbu [$block getDbUnitsPerMicron]

set unit_of [dict create]
set open {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set unit ""
  foreach {label pattern} $units {
    if {[regexp $pattern [$inst getName]]} {
      set unit $label
      break
    }
  }
  if {$unit ne ""} {
    dict set unit_of [$inst getName] $unit
  } else {
    lappend open $inst
  }
}

# NEIGHBOUR LABELS
for {set round 0} {$round < 4} {incr round} {
  set still_open {}
  set found [dict create]
  foreach inst $open {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $unit_of $name]} {
          dict incr votes [dict get $unit_of $name]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend still_open $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set found [$inst getName] $best
  }
  set unit_of [dict merge $unit_of $found]
  set open $still_open
}

set file [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $file "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set unit other
  if {[dict exists $unit_of [$inst getName]]} {
    set unit [dict get $unit_of [$inst getName]]
  }
  set box [$inst getBBox]
  puts $file "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [[$inst getMaster] getName]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $file "pin [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
  }
}
close $file
puts "cells left without a unit: [llength $open]"
