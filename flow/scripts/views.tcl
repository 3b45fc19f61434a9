source [file join [file dirname [info script]] load.tcl]

# CI writes views from global placement, the top's flow from the placed
# slice, and hand-off from the routed database.
set view_stage place
if {[info exists ::env(VIEW_STAGE)]} {
  set view_stage $::env(VIEW_STAGE)
}
read_stage $view_stage

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set view_corner $::env(VIEW_CORNER)
set timing_corners [list [string tolower $view_corner] $view_corner]
set view_dir [file join $build_dir views]
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir
if {$view_stage in {cts route final}} {
  set ::clock_tree_built 1
}
load_timing

# Routed views take extracted parasitics, earlier ones the placement estimate
if {$view_stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  if {$view_corner eq "SS"} {
    write_spef [file join $view_dir $level.spef]
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $view_dir $level.v]
  }
} else {
  estimate_parasitics -placement
}

# The view must not carry the clock port's driving cell, which write_timing_model
# would count into every arc.
set clock_ports [get_ports -quiet {clk pclk}]
set_drive 0 $clock_ports
set_input_transition 0 $clock_ports

# The top balances its tree against the mean arrival at the registers on
# port paths, which the timing model does not carry.
if {[info exists ::clock_tree_built]} {
  source [file join $flow_dir clock_balance.tcl]
  set_propagated_clock [all_clocks]
  set_cmd_units -time ps
  set pins [port_register_clock_pins]
  set property [expr {$view_corner eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]
  set values [lmap pin $pins {get_property $pin $property}]
  set handle [open [file join $view_dir ${level}_[string tolower $view_corner].latency] w]
  puts $handle [format "%.1f" [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
  close $handle
}

write_timing_model -library_name ${level}_[string tolower $view_corner] -cell_name $level \
  [file join $view_dir ${level}_[string tolower $view_corner].lib]
# The abstract's obstructions stop where the block's shapes stop, which left
# strips of 1.1 um at the sides and 2.1 um at the far edge that the top's
# router used to cross a slice on layers that the slice fills. Each layer's
# obstruction is widened to the whole outline.
if {$view_corner eq "SS"} {
  set lef [file join $view_dir $level.lef]
  write_abstract_lef -bloat_occupied_layers $lef
  set box [[ord::get_db_block] getDieArea]
  set outline [format "RECT  0 0 %.3f %.3f ;" [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  set handle [open $lef]
  set text [read $handle]
  close $handle
  regexp -indices {\n  OBS\n.*?\n  END\n} $text span
  if {![info exists span]} {
    error "$lef has no obstructions"
  }
  lassign $span first last
  set section [string range $text $first $last]
  regsub -all {(LAYER M[1-6] ;\n)\s*RECT[^;]*;} $section "\\1     $outline" section

  # The signal pins stand on one edge. On their layer the obstruction stops
  # short of that edge by the pins' depth and one track, so that the top
  # reaches every pin from outside the outline.
  set tech [ord::get_db_tech]
  set edges {}
  set depth 0
  set pin_layers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $pin_layers} {
          lappend pin_layers $layer
        }
        if {[$shape yMin] == [$box yMin]} {
          set edge bottom
          set depth [expr {max($depth, [$shape yMax] - [$shape yMin])}]
        } elseif {[$shape yMax] == [$box yMax]} {
          set edge top
          set depth [expr {max($depth, [$shape yMax] - [$shape yMin])}]
        } elseif {[$shape xMin] == [$box xMin]} {
          set edge left
          set depth [expr {max($depth, [$shape xMax] - [$shape xMin])}]
        } elseif {[$shape xMax] == [$box xMax]} {
          set edge right
          set depth [expr {max($depth, [$shape xMax] - [$shape xMin])}]
        } else {
          error "pin [$bterm getName] is not on the outline"
        }
        if {$edge ni $edges} {
          lappend edges $edge
        }
      }
    }
  }
  if {[llength $edges] != 1 || [llength $pin_layers] != 1} {
    error "signal pins on edges {$edges} and layers {$pin_layers}, where one edge and one layer are expected"
  }
  set pin_layer [lindex $pin_layers 0]
  set strip [expr {($depth + [[$tech findLayer $pin_layer] getPitch]) / 1000.0}]
  set width [expr {[$box xMax] / 1000.0}]
  set height [expr {[$box yMax] / 1000.0}]
  switch $edges {
    bottom { set cut [list 0 $strip $width $height] }
    top { set cut [list 0 0 $width [expr {$height - $strip}]] }
    left { set cut [list $strip 0 $width $height] }
    right { set cut [list 0 0 [expr {$width - $strip}] $height] }
  }
  set cut [format "RECT  %.3f %.3f %.3f %.3f ;" {*}$cut]
  regsub "(LAYER $pin_layer ;\n)\\s*RECT\[^;\]*;" $section "\\1     $cut" section
  puts "pin edge $edges, $pin_layer obstruction held [format %.3f $strip] um off it"

  # On the routed slice, the strip must hold no wire of the slice's own on that
  # layer except on the pins' tracks.
  if {$view_stage eq "final" && $edges eq "bottom"} {
    set spans {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          lappend spans [list [$shape xMin] [$shape xMax]]
        }
      }
    }
    set limit [expr {round($strip * 1000)}]
    set strays 0
    set in_nets 0
    set handle [open [file join $build_dir final.def]]
    while {[gets $handle line] >= 0} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
      }
      if {!$in_nets || ![regexp "(ROUTED|NEW) $pin_layer (.*)" $line -> kind rest]} {
        continue
      }
      set x ""
      foreach {all px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
        if {$px ne "*"} {
          set x $px
        }
        if {$py ne "*"} {
          set y $py
        }
        if {$y >= $limit} {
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
          incr strays
        }
      }
    }
    close $handle
    puts "$pin_layer wire points in the pin strip off the pins: $strays"
    if {$strays > 0} {
      error "$strays $pin_layer wire points lie in the pin strip off the pins"
    }
  }
  set text [string replace $text $first $last $section]
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
