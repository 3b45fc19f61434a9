source [file join [file dirname [info script]] load.tcl]
read_stage cts
set ::clock_tree_built 1
source [file join $flow_dir flavours.tcl]
use_db_flavours
load_timing
source [file join $flow_dir route_layers.tcl]
set_global_route_layers
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
# Chains shift at 10 ns, so a scan input has ten cycles of setup, as in the
# shift mode's own constraints, and its hold stays on the same edge.
set_multicycle_path -setup 10 -to [get_pins -quiet */SI]
set_multicycle_path -hold 9 -to [get_pins -quiet */SI]

# CLOCK RULES
# The tree builder gives its nets double spacing. A level that sets
# clock_default_rule routes its clock on the default rule, since on the slice's
# 10,299 clock pins the spacing tripled the detailed route's first pass.
if {[info exists clock_default_rule] && $clock_default_rule} {
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  puts "Clock nets moved to the default rule: $ruled"
}

if {[info exists pin_strip_blockage] && $pin_strip_blockage} {
  block_pin_strip
}

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file [report_file route_congestion.rpt]

if {$level eq "hsu_top"} {
  source [file join $project_dir flow hsu_top congestion_regions.tcl]
  congestion_by_region [report_file route_congestion.rpt]
}

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file route_congestion_design.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_iterations $route_repair_iterations -verbose

# The scan inputs' own buffers are inserted inside the incremental route,
# since the router crashed legalizing around nets that it had not seen made
# (a segmentation fault in GlobalRouter::addDirtyNet).
global_route -start_incremental
source [file join $flow_dir clock_balance.tcl]
buffer_scan_inputs $hold_margin $scan_hold_buffer 6
repair_hold $hold_margin $route_repair_iterations
detailed_placement
global_route -end_incremental -congestion_report_file [report_file route_congestion_timing.rpt]
check_placement -verbose
check_guides_below
estimate_parasitics -global_routing

# REPORTS
set_case_analysis 0 [get_ports scan_en]
set_cmd_units -time ps
set summary [report_file route_summary.txt]
sta::redirect_file_begin $summary
report_design_area
report_tns
report_wns
foreach corner [dict keys $timing_corners] {
  puts "$corner setup"
  report_checks -scenes $corner -path_delay max -format slack_only
  puts "$corner hold"
  report_checks -scenes $corner -path_delay min -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
source [file join $flow_dir clock_balance.tcl]
report_port_registers [port_register_clock_pins] $port_register_window
sta::redirect_file_end
puts [read [open $summary]]
foreach corner [dict keys $timing_corners] {
  report_checks -scenes $corner -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -format end > [report_file route_setup_$corner.txt]
  report_checks -scenes $corner -path_delay min -group_path_count 50 -endpoint_path_count 1 \
    -format end > [report_file route_hold_$corner.txt]
}

write_stage route
