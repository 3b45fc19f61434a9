source [file join [file dirname [info script]] load.tcl]
read_stage detail_route
set ::clock_tree_built 1
load_timing
source [file join $flow_dir route_layers.tcl]
set_global_route_layers
set_propagated_clock [all_clocks]

# As in the repair stages, shift paths are timed with scan_en free and the
# scan inputs at the 10 ns shift period.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
set_multicycle_path -setup 10 -to [get_pins -quiet */SI]
set_multicycle_path -hold 9 -to [get_pins -quiet */SI]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
proc extract_and_report {label} {
  global platform_dir timing_corners
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set_cmd_units -time ps
  set summary [report_file eco_$label.txt]
  sta::redirect_file_begin $summary
  report_tns
  report_wns
  report_worst_slack -min
  foreach corner [dict keys $timing_corners] {
    puts "$corner setup"
    report_checks -scenes $corner -path_delay max -format slack_only
    puts "$corner hold"
    report_checks -scenes $corner -path_delay min -format slack_only
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts [read [open $summary]]
}
extract_and_report before

# REPAIR
# Cells that repair leaves alone stay where they are; only new and resized
# cells are legalized, and only their nets are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -max_iterations $route_repair_iterations -verbose
source [file join $flow_dir clock_balance.tcl]
repair_hold 0 $route_repair_iterations
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus PLACED
    if {[dict get $before $name] eq $now} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]
puts "ECO: [llength $touched] nets routed again"

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -or_seed 42 -verbose 1 -drc_report_iter_step 5 \
  -output_drc [report_file eco_drc.rpt]

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
extract_and_report after

write_def [file join $build_dir final.def]
check_wires_below [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]
write_stage final
