source [file join [file dirname [info script]] load.tcl]
read_stage place
source [file join $flow_dir route_layers.tcl]

# Congestion estimate on the placed database, outside CI
set_global_route_layers
global_route -allow_congestion -congestion_iterations 3 \
  -congestion_report_file [report_file global_route_congestion.rpt] -verbose

if {$level eq "hsu_top"} {
  source [file join $project_dir flow hsu_top congestion_regions.tcl]
  congestion_by_region [report_file global_route_congestion.rpt]
}

write_stage global_route
check_guides_below
