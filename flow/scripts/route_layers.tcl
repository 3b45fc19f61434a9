# GLOBAL ROUTE LAYERS
# The global router blocks the top layer of its range over a macro whose
# obstructions reach the layer below it. The top routes over its slices on
# M7, so its global route alone runs up to global_route_top_layer, which gets
# no capacity, and every guide must still end at max_routing_layer.
proc set_global_route_layers {} {
  global min_routing_layer max_routing_layer min_clock_routing_layer route_adjustment
  set tech [ord::get_db_tech]
  set top $max_routing_layer
  if {[info exists ::global_route_top_layer]} {
    set top $::global_route_top_layer
  }
  set_routing_layers -signal $min_routing_layer-$top -clock $min_clock_routing_layer-$top

  if {[llength $route_adjustment] == 1} {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  } else {
    foreach {layer adjustment} $route_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set last [[$tech findLayer $max_routing_layer] getRoutingLevel]
  for {set level [expr {$last + 1}]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
    set_global_routing_layer_adjustment [[$tech findRoutingLayer $level] getName] 1.0
  }
}

proc check_guides_below {} {
  global max_routing_layer
  set last [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
  set high_guides 0
  set high_nets 0
  foreach net [[ord::get_db_block] getNets] {
    set count 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $last} {
        incr count
      }
    }
    if {$count > 0} {
      incr high_guides $count
      incr high_nets
    }
  }
  puts "Guides above $max_routing_layer: $high_guides on $high_nets nets"
  if {$high_guides > 0} {
    error "$high_guides route guides lie above $max_routing_layer"
  }
}

# Reads the routed nets of a DEF, not its special nets, for wires above the
# top signal layer.
proc check_wires_below {def_file} {
  global max_routing_layer
  set tech [ord::get_db_tech]
  set last [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set high {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $last} {
      lappend high [$layer getName]
    }
  }
  set in_nets 0
  set nets_seen 0
  set count 0
  set file [open $def_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS [0-9]+} $line]} {
      set in_nets 1
      incr nets_seen
      continue
    }
    if {[regexp {^END NETS} $line]} {
      set in_nets 0
      continue
    }
    if {$in_nets} {
      foreach layer $high {
        if {[regexp "(ROUTED|NEW) $layer " $line]} {
          incr count
        }
      }
    }
  }
  close $file
  if {$nets_seen != 1} {
    error "$def_file has no NETS section"
  }
  puts "Signal wires above $max_routing_layer: $count"
  if {$count > 0} {
    error "$count signal wires lie above $max_routing_layer"
  }
}

# PIN STRIP
# The top reaches a slice's pins along their own tracks from outside the
# outline, and the view's obstruction leaves the pin layer open over a strip
# of the pins' depth and one track. The routed slice must then keep that
# layer out of the strip between the pins (4 M5 wire points lay there in
# run slice-default-rule), so it is blocked there for the route and opened
# again before the database is written. Each free track gets a blockage of
# the layer's width, since one wide blockage needs the wide-metal spacing of
# 72 nm from the pins and left 1,004 spacing markers that no pass cleared.
proc pin_strip_extent {} {
  set block [ord::get_db_block]
  set box [$block getDieArea]
  set layer ""
  set depth 0
  set spans {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[$shape yMin] != [$box yMin]} {
          error "pin [$bterm getName] is not on the south edge"
        }
        set layer [$shape getTechLayer]
        set depth [expr {max($depth, [$shape yMax] - [$shape yMin])}]
        lappend spans [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  set strip [expr {[$box yMin] + $depth + [$layer getPitch]}]
  return [list $layer $strip [lsort -integer -index 0 $spans]]
}

proc block_pin_strip {} {
  set block [ord::get_db_block]
  set box [$block getDieArea]
  lassign [pin_strip_extent] layer strip spans
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x - $half < [$box xMin] || $x + $half > [$box xMax]} {
      continue
    }
    set on_pin 0
    foreach span $spans {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set on_pin 1
        break
      }
    }
    if {!$on_pin} {
      odb::dbObstruction_create $block $layer [expr {$x - $half}] [$box yMin] [expr {$x + $half}] $strip
      incr count
    }
  }
  puts "pin strip: $count [$layer getName] track blockages up to [expr {$strip / 1000.0}] um"
}

proc open_pin_strip {} {
  lassign [pin_strip_extent] layer strip
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMax] == $strip} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  puts "pin strip: $count blockages removed"
}
