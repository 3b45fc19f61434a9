# REPAIR FLAVOURS
# Repair may take the flavours in repair_flavours from the tree on. Their
# cells enter the database at the first repair stage, and every later session
# reads the timing views of each flavour that its database holds.
proc flavour_suffix {flavour} {
  return [dict get {RVT R LVT L SLVT SL} $flavour]
}

proc add_repair_flavours {} {
  global platform_dir repair_flavours
  if {![info exists repair_flavours]} {
    return
  }
  foreach flavour $repair_flavours {
    set suffix [flavour_suffix $flavour]
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} {
      read_lef -library [file join $platform_dir lef asap7sc7p5t_28_${suffix}_1x_220121a.lef]
    }
  }
}

proc use_db_flavours {} {
  global threshold_flavours
  foreach flavour {RVT LVT SLVT} {
    if {$flavour ni $threshold_flavours &&
        [[ord::get_db] findMaster INVx1_ASAP7_75t_[flavour_suffix $flavour]] ne "NULL"} {
      lappend threshold_flavours $flavour
    }
  }
  puts "threshold flavours: $threshold_flavours"
}
