source [file join [file dirname [info script]] load.tcl]
read_stage route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# DETAILED ROUTE
# The seed is fixed so that a rerun at the same thread count repeats exactly.
detailed_route -or_seed 42 -verbose 1 -drc_report_iter_step 5 \
  -output_drc [report_file detail_route_drc.rpt] \
  -output_maze [file join $build_dir detail_route_maze.log]

write_stage detail_route
