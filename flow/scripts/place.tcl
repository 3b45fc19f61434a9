source [file join [file dirname [info script]] load.tcl]
read_stage scan
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# The flow times scan_en as a plain input, so that its tree is buffered and
# shift paths get hold repair with the functional ones. Sign-off holds it per mode.
# scan_en switches only around shift, whose clock runs at 10 ns, so its setup
# is given ten functional cycles and its hold stays at the launching edge.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# GLOBAL PLACEMENT
remove_buffers
buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# Reports time the functional mode as sign-off does.
set_case_analysis 0 [get_ports scan_en]
set_cmd_units -time ps
set summary [report_file place_summary.txt]
sta::redirect_file_begin $summary
report_design_area
report_tns
report_wns
foreach corner [dict keys $timing_corners] {
  puts "$corner setup"
  report_checks -scenes $corner -path_delay max -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts [read [open $summary]]

foreach corner [dict keys $timing_corners] {
  set paths [report_file place_setup_$corner.txt]
  report_checks -scenes $corner -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end > $paths
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} >> $paths
}

write_stage place
