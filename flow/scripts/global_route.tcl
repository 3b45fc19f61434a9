source [file join [file dirname [info script]] load.tcl]
read_stage place
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# Congestion estimate on the placed database, outside CI
if {[llength $route_adjustment] == 1} {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
} else {
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -allow_congestion -congestion_iterations 3 \
  -congestion_report_file [report_file global_route_congestion.rpt] -verbose

if {$level eq "hsu_top"} {
  source [file join $project_dir flow hsu_top congestion_regions.tcl]
  congestion_by_region [report_file global_route_congestion.rpt]
}

write_stage global_route
