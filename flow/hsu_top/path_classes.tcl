# PATH CLASSES
# The worst setup paths at one scene by the class that decides their fix:
# ports to and from the slices, the crossbar's legs, the L2 engine, the
# sequencer's slice controls, the flush hold and the core reset.
# Writes STAGE_classes_SCENE.txt with a summary line a class, then the
# worst path of each class in full.
proc filter_registers {registers patterns} {
  set found {}
  foreach cell $registers {
    foreach pattern $patterns {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend found $cell
        break
      }
    }
  }
  return $found
}

proc report_path_classes {stage scene} {
  global sram_master slice_master
  set srams [get_cells -filter "ref_name == $sram_master" *]
  set slices [get_cells -filter "ref_name == $slice_master" *]
  set registers [all_registers -cells]
  set strip_registers [filter_registers $registers {g_slice*.u_request.*}]
  set request_registers [filter_registers $registers {*u_centre_request.* u_engine_request.*}]
  set engine_registers [filter_registers $registers u_l2_engine.*]
  set sequencer_registers [filter_registers $registers u_power_sequencer.*]
  set reset_registers [filter_registers $registers u_core_reset.*]
  set classes [list \
    "port to slice pin" [list -from [get_ports -filter "direction == input" {rz_* pm_* dc_*}]] \
    "slice pin to port" [list -to [get_ports -filter "direction == output" {rz_* pm_* dc_*}]] \
    "slice request pin to spine register" \
      [list -through [get_pins -of_objects $slices -filter "direction == output && lib_pin_name =~ st_req_*"]] \
    "spine register to SRAM" [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
    "SRAM to response register" [list -from [get_pins -of_objects $srams -filter "direction == output"]] \
    "response register to slice pin" \
      [list -to [get_pins -of_objects $slices -filter "direction == input && lib_pin_name =~ st_rsp_*"]] \
    "strip register to centre register" [list -from $strip_registers -to $request_registers] \
    "grant into a centre register" [list -to $request_registers] \
    "from the L2 engine" [list -from $engine_registers] \
    "into the L2 engine" [list -to $engine_registers] \
    "from the power sequencer" [list -from $sequencer_registers] \
    "flush hold to slice pin" [list -to [get_pins -of_objects $slices -filter "lib_pin_name == ctl_flush"]] \
    "from the core reset" [list -from $reset_registers]]

  set file [report_file ${stage}_classes_$scene.txt]
  set handle [open $file w]
  puts $handle [format "%-38s %10s  %s" class "slack (ps)" endpoint]
  foreach {class arguments} $classes {
    if {[lsearch -exact $arguments {}] >= 0} {
      error "path class \"$class\" matches no object"
    }
    set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 {*}$arguments]
    if {![llength $paths]} {
      puts $handle [format "%-38s %10s" $class "no path"]
      continue
    }
    set path [lindex $paths 0]
    puts $handle [format "%-38s %10.2f  %s" $class [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $handle
  foreach {class arguments} $classes {
    set handle [open $file a]
    puts $handle "\n# [string toupper $class]"
    close $handle
    report_checks -scenes $scene -path_delay max -group_path_count 1 -fields {fanout capacitance slew} \
      {*}$arguments >> $file
  }
  puts [exec head -[expr {[llength $classes] / 2 + 1}] $file]
}
