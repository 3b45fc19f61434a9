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
