# LEGALIZATION
# Repair buffers long routes where they run, over the slices and SRAMs and
# in the edge margins, where no row lies within the legalizer's reach. Each
# such cell first steps into the core and off any macro: off a slice to its
# spine edge, which a route over the slice runs to, and off an SRAM to its
# nearest edge.
proc step_off_macros {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo 1500
      set side [expr {[[$inst getMaster] getName] eq "hsu_slice" ? [$inst getOrient] : "any"}]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $side]
    }
  }
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]} {
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
    foreach box $macros {
      lassign $box x1 y1 x2 y2 side
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set candidates [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
          [list [expr {$y - $y1}] $x [expr {$y1 - 300}]] [list [expr {$y2 - $y}] $x $y2]]
        if {$side eq "R0"} {
          set candidates [lrange $candidates 2 2]
        } elseif {$side eq "MX"} {
          set candidates [lrange $candidates 3 3]
        }
        set moves {}
        foreach move $candidates {
          lassign $move distance new_x new_y
          if {$new_x >= [$core xMin] && $new_x < [$core xMax] && $new_y >= [$core yMin] && $new_y < [$core yMax]} {
            lappend moves $move
          }
        }
        if {![llength $moves]} {
          break
        }
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
        $inst setLocation $new_x $new_y
        incr moved
        break
      }
    }
  }
  if {$moved} {
    puts "cells stepped off the macros: $moved"
  }
}

if {![llength [info commands detailed_placement_over_macros]]} {
  rename detailed_placement detailed_placement_over_macros
  proc detailed_placement {args} {
    step_off_macros
    detailed_placement_over_macros {*}$args
  }
}
