source [file join [file dirname [info script]] load.tcl]
# DROUTE_FROM names a saved stage to go on from, such as the database of a
# bounded run.
set source_stage route
if {[info exists ::env(DROUTE_FROM)] && $::env(DROUTE_FROM) ne ""} {
  set source_stage $::env(DROUTE_FROM)
}
read_stage $source_stage
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# DETAILED ROUTE
# The seed is fixed so that a rerun at the same thread count repeats exactly.
# A marker report is written after every pass. The router writes one after
# the first pass only at this debug level. DROUTE_END_ITER bounds a trial run
# to its first passes.
set_debug_level DRT report 1
set bound {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set bound [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -or_seed 42 -verbose 1 -drc_report_iter_step 1 {*}$bound \
  -output_drc [report_file detail_route_drc.rpt] \
  -output_maze [file join $build_dir detail_route_maze.log]

write_stage detail_route
