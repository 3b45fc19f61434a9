source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir scan_cells.tcl]
read_stage synth
set db [ord::get_db]
set block [ord::get_db_block]

# CELL AREA
# The core is sized for the netlist as it will be placed, so each plain flop
# counts at its scan twin's area.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {[llength $twin]} {
    lassign $twin twin_name inverted
    set growth [expr {[master_area [$db findMaster $twin_name]] - [master_area $master]}]
    if {$inverted} {
      set inverter [$db findMaster [scan_inverter [$master getName]]]
      set growth [expr {$growth + [master_area $inverter]}]
    }
    set scan_growth [expr {$scan_growth + $growth}]
  }
}

# CORE SIZE
# Taps are counted in the utilization, so the side is found in two passes.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / 1e3}]
set site_width [expr {[$site getWidth] / 1e3}]
set tap_area [master_area [$db findMaster $tap_cell]]
set placed_area [expr {$cell_area + $scan_growth}]
# The die is square when the aspect ratio is 1. The edge that holds the pins
# keeps a wider margin, for the pins' fan-out.
if {![info exists core_margin_pin_edge]} {
  set core_margin_pin_edge $core_margin
}
set extra_margin [expr {$core_margin_pin_edge - $core_margin}]
proc core_side {area} {
  global aspect_ratio extra_margin
  # core width w = aspect * (h + extra) and w * h = area
  set a $aspect_ratio
  set b [expr {$aspect_ratio * $extra_margin}]
  return [expr {(-$b + sqrt($b * $b + 4 * $a * $area)) / (2 * $a)}]
}
set core_height [core_side [expr {$placed_area / $utilization}]]
set rows [expr {int($core_height / $row_height)}]
set taps [expr {$rows * (ceil($core_height * $aspect_ratio / $tap_distance) + 2)}]
set core_height [core_side [expr {($placed_area + $taps * $tap_area) / $utilization}]]
# Rows and sites are rounded down, so that the die never grows past the area
# that the utilization gives.
set core_height [expr {floor($core_height / $row_height) * $row_height}]
set core_width [expr {floor(($core_height + $extra_margin) * $aspect_ratio / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + $core_margin + $core_margin_pin_edge}]
puts [format "cells %.1f um2, scan growth %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $scan_growth $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin_pin_edge [expr {$core_margin + $core_width}] [expr {$core_margin_pin_edge + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
if {[info exists pin_slot_groups]} {
  source [file join $flow_dir pin_slots.tcl]
  place_slot_pins
} else {
  set edge_length [dict create bottom $die_width top $die_width left $die_height right $die_height]
  set used_edges {}
  foreach group $pin_groups {
    lassign $group edge start end patterns
    set names {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    if {![llength $names]} {
      error "pin group $patterns on $edge matches no port"
    }
    set length [dict get $edge_length $edge]
    set_io_pin_constraint -pin_names $names \
      -region $edge:[format %.3f [expr {$start * $length}]]-[format %.3f [expr {$end * $length}]]
    lappend used_edges $edge
  }
  set excluded {}
  foreach edge {bottom top left right} {
    if {$edge ni $used_edges} {
      lappend excluded -exclude $edge:*
    }
  }
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
    -min_distance $pin_min_distance {*}$excluded
}

write_stage floorplan
