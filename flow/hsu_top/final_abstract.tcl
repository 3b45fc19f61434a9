# FINAL DATABASE WITH THE SLICE'S HAND-OFF ABSTRACT
# The top is laid out with a copy of the placed slice's abstract whose M6
# obstruction is a routing obstruction of the top instead (slice_abstract.py),
# and whose implant obstructions are those of the placed slice. Sign-off
# compares the slice master in the database with the abstract that the slice
# hands off, and found seven differences (run top-flush-centre). A library's
# masters cannot change once read, so the routed top is read again from the
# DEF that the ECO stage writes, with the routed slice's own abstract, and
# written as the final database.
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts load.tcl]

set lef_dir [file join $platform_dir lef]
set slice_lef [file join $::env(SLICE_VIEW_DIR) $slice_master.lef]
set lefs [list [file join $lef_dir asap7_tech_1x_201209.lef]]
foreach flavour $threshold_flavours {
  lappend lefs [file join $lef_dir asap7sc7p5t_28_[string index $flavour 0]_1x_220121a.lef]
}
lappend lefs [file join $lef_dir $sram_master.lef] $slice_lef
foreach lef $lefs {
  if {![file exists $lef]} {
    error "no abstract $lef"
  }
  read_lef $lef
}
set def [file join $build_dir final.def]
read_def $def

# The database read from the DEF holds every component and net that the DEF
# lists.
set handle [open $def]
set counts [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|PINS) (\d+) ;} $line -> section count]} {
    dict set counts $section $count
  }
}
close $handle
set block [ord::get_db_block]
set regular 0
set special 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr special
  } else {
    incr regular
  }
}
set read [dict create COMPONENTS [llength [$block getInsts]] NETS $regular SPECIALNETS $special \
  PINS [llength [$block getBTerms]]]
dict for {section count} $counts {
  if {[dict get $read $section] != $count} {
    error "$section: the DEF lists $count, the database read from it holds [dict get $read $section]"
  }
}
puts "final database read again from its DEF with $slice_lef: $read"
write_stage final
