source [file join [file dirname [info script]] load.tcl]
read_stage [expr {$stitch_after_tree ? "stitch" : "clock_tree"}]

# The port budgets count from the mean arrival at the registers, which the
# SDC measures on the built tree.
set ::clock_tree_built 1
source [file join $flow_dir flavours.tcl]
add_repair_flavours
use_db_flavours
load_timing
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# As at placement, scan_en is timed as a plain input so that shift paths get
# hold repair, and has ten functional cycles of setup.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
# Chains shift at 10 ns, so a scan input has ten cycles of setup, as in the
# shift mode's own constraints, and its hold stays on the same edge.
set_multicycle_path -setup 10 -to [get_pins -quiet */SI]
set_multicycle_path -hold 9 -to [get_pins -quiet */SI]
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent \
  -max_iterations $repair_iterations -verbose
write_stage cts_setup
source [file join $flow_dir clock_balance.tcl]
buffer_scan_inputs $hold_margin $scan_hold_buffer 6
repair_hold $hold_margin $repair_iterations
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set_case_analysis 0 [get_ports scan_en]
set_cmd_units -time ps
set summary [report_file cts_summary.txt]
sta::redirect_file_begin $summary
report_design_area
report_clock_skew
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
  set paths [report_file cts_setup_$corner.txt]
  report_checks -scenes $corner -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end > $paths
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} >> $paths
  set paths [report_file cts_hold_$corner.txt]
  report_checks -scenes $corner -path_delay min -group_path_count 50 -endpoint_path_count 1 \
    -format end > $paths
}

write_stage cts
