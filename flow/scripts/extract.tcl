# EXTRACTION
# The kit gives its via resistances only to the flow's RC estimate, so they are
# set on the cut layers before extraction. The timer takes extracted wires
# only from a SPEF that is read back: without that every net timed as pins
# alone (clk 3.4 fF against 21.1 fF on the routed slice).
proc extract_wires {spef} {
  global platform_dir
  set settings [open [file join $platform_dir setRC.tcl]]
  foreach line [split [read $settings] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $settings
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
}
