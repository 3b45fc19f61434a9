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
source [file join $flow_dir flavours.tcl]
use_db_flavours
load_timing

# The model adds the top's load to each output's delay from no load, while
# the parasitics keep the port load that they were made with, so the SDC's
# output load is taken off first.
set_load 0 [all_outputs]

# Routed views take extracted parasitics, globally routed ones the router's
# estimate, earlier ones the placement estimate
if {$view_stage eq "final"} {
  source [file join $flow_dir extract.tcl]
  extract_wires [file join $view_dir ${level}_[string tolower $view_corner].spef]
  if {$view_corner eq "SS"} {
    file copy -force [file join $view_dir ${level}_ss.spef] [file join $view_dir $level.spef]
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file join $view_dir $level.v]
  }
} elseif {$view_stage eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_cmd_units -time ps

# PORT DRIVERS
# The view counts from the block's pins, and the top times its own drivers
# into them. set_drive and set_input_transition leave a driving cell in
# force, so the cell is cleared with the command behind set_driving_cell.
# Clock ports get a sharp edge, and data inputs keep the slew that the SDC's
# cell gives them.
set clock_ports [get_ports -quiet {clk pclk}]
foreach port [all_inputs] {
  if {$port in $clock_ports} {
    set rise 0
    set fall 0
  } else {
    set pin [sta::find_pin [get_full_name $port]]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
  }
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
  set_input_transition -rise $rise $port
  set_input_transition -fall $fall $port
}

# CLOCK LATENCY
# The top balances its tree against the mean arrival at the registers on
# port paths, which the timing model does not carry. Before the tree it is 0.
set latency {rise 0.0 fall 0.0}
if {[info exists ::clock_tree_built]} {
  source [file join $flow_dir clock_balance.tcl]
  set_propagated_clock [all_clocks]
  set pins [port_register_clock_pins]
  set side [expr {$view_corner eq "FF" ? "min" : "max"}]
  foreach edge {rise fall} {
    set values [lmap pin $pins {get_property $pin arrival_${side}_$edge}]
    set edge_time [sta::time_sta_ui [[get_clocks clk] time $edge]]
    dict set latency $edge [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) - $edge_time}]
  }
  set handle [open [file join $view_dir ${level}_[string tolower $view_corner].latency] w]
  puts $handle [format "%.1f" [dict get $latency rise]]
  close $handle
}

set lib_file [file join $view_dir ${level}_[string tolower $view_corner].lib]
write_timing_model -library_name ${level}_[string tolower $view_corner] -cell_name $level $lib_file

# INPUT CHECKS WITH OCV
# write_timing_model sets the derates aside, so its setup and hold values
# leave out the block's 5% OCV, and the top derates no check. Each input's
# values are taken again from the derated required times at its pin,
# relative to the clock pin, without uncertainty, which the top adds. An
# input whose paths carry an exception (the reset's bound) keeps the
# writer's values.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min
set handle [open $lib_file]
set text [read $handle]
close $handle
set patched 0
set kept {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    continue
  }
  if {![regexp {\mclk_src (\S+) crpr_pin \S+ input \S+$} [$path tag] -> clock]} {
    lappend kept $name
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set first [string first "pin(\"$name\")" $text]
  if {$first < 0} {
    error "$lib_file has no pin group for $name"
  }
  set last [string first "pin(" $text [expr {$first + 4}]]
  if {$last < 0} {
    set last [string length $text]
  }
  set group [string range $text $first [expr {$last - 1}]]
  foreach edge {rise fall} {
    if {[catch {expr {$period - [get_property $pin arrival_max_$edge] - [get_property $pin slack_max_$edge]}} setup]} {
      set setup ""
    }
    if {[catch {expr {[get_property $pin arrival_min_$edge] - [get_property $pin slack_min_$edge]}} hold]} {
      set hold ""
    }
    foreach role {setup hold} {
      set value [set $role]
      set pattern "(timing_type : ${role}_rising;\\s*(?:rise_constraint\\(scalar\\) \\x7b\\s*values\\(\"\[^\"\]*\"\\);\\s*\\x7d\\s*)?${edge}_constraint\\(scalar\\) \\x7b\\s*values\\(\")\[^\"\]*"
      if {![regexp $pattern $group]} {
        continue
      }
      if {![string is double -strict $value] || abs($value) > $period} {
        error "$name has no $role $edge time at its pin ($value)"
      }
      regsub $pattern $group "\\1[format %.5f $value]" group
      incr patched
    }
  }
  set text [string replace $text $first [expr {$last - 1}] $group]
}
puts "input checks taken with OCV: $patched, kept as written on [join $kept {, }]"

# Ideal clocks at the top move the slice's clock pin ahead by its clock-tree
# path, which must then be the latency that the top's tree leads by, not the
# spread of every register, and 0 on a view without a tree.
foreach type {min_clock_tree_path max_clock_tree_path} {
  foreach edge {rise fall} {
    set pattern "(timing_type : $type;\\s*(?:cell_rise\\(scalar\\) \\x7b\\s*values\\(\"\[^\"\]*\"\\);\\s*\\x7d\\s*)?cell_${edge}\\(scalar\\) \\x7b\\s*values\\(\")\[^\"\]*"
    if {![regsub -all $pattern $text "\\1[format %.5f [dict get $latency $edge]]" text]} {
      error "$lib_file has no $type $edge"
    }
  }
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle

# The top's abstract goes to chip integration as written: its pins stand
# on all four edges and on two layers.
if {$view_corner eq "SS" && $level ne "hsu_slice"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
}

# The slice's abstract is read by the top's router. Its obstructions stop
# where the block's shapes stop, which left strips of 1.1 um at the sides and
# 2.1 um at the far edge that the top's router used to cross a slice on
# layers that the slice fills. Each layer's obstruction is widened to the
# whole outline.
if {$view_corner eq "SS" && $level eq "hsu_slice"} {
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
      # A patch's RECT gives offsets from the point before it, not points.
      regsub -all {RECT\s*\([^)]*\)} $rest "" rest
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
