# CONGESTION BY REGION
# Sums the overflow of the router's congestion markers by where each lies:
# over a north or south slice, over an SRAM, in the spine, a channel, the
# edge margins or the east column, and then over each bank's SRAM. Writes
# REPORT.regions.txt beside the report, and REPORT.boxes.txt with the macros
# and markers for the congestion picture.
proc congestion_by_region {report} {
  global slice_master sram_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slices {}
  set srams {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set box [$inst getBBox]
    set entry [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
    if {$name eq $slice_master} {
      lappend slices $entry
    } elseif {$name eq $sram_master} {
      regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
      lappend srams [concat $entry $bank]
    }
  }
  set columns_end [tcl::mathfunc::max {*}[lmap box $slices {lindex $box 2}]]
  set spine_low [tcl::mathfunc::max {*}[lmap box $slices {expr {[lindex $box 4] eq "MX" ? [lindex $box 3] : -1e9}}]]
  set spine_high [tcl::mathfunc::min {*}[lmap box $slices {expr {[lindex $box 4] eq "R0" ? [lindex $box 1] : 1e9}}]]
  set die_height [expr {[$die dy] / double($dbu)}]

  # The router writes no report when it leaves no overflow. A report older
  # than every database in the build folder comes from an earlier route and
  # is not read.
  set newest 0
  foreach database [glob -nocomplain [file join [file dirname [file dirname $report]] *.odb]] {
    set newest [expr {max($newest, [file mtime $database])}]
  }
  set text ""
  if {[file exists $report] && [file mtime $report] >= $newest} {
    set handle [open $report]
    set text [read $handle]
    close $handle
  } else {
    puts "$report: none from this route, so no overflow"
  }
  set totals [dict create]
  set by_bank [dict create]
  set markers 0
  set boxes [open $report.boxes.txt w]
  foreach box $slices {
    puts $boxes "slice [lrange $box 0 3]"
  }
  foreach box $srams {
    puts $boxes "sram [lrange $box 0 3]"
  }
  foreach {all type overflow x1 y1 x2 y2} [regexp -all -inline \
    {violation type: (\w+) congestion\n[^\n]*\n\s*comment: [^\n]*overflow:(\d+)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    incr markers
    puts $boxes "[string tolower $type] $x1 $y1 $x2 $y2 $overflow"
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set region ""
    foreach box $slices {
      lassign $box bx1 by1 bx2 by2 orient
      if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
        set region [expr {$orient eq "R0" ? "north slices" : "south slices"}]
      }
    }
    foreach box $srams {
      lassign $box bx1 by1 bx2 by2 orient bank
      if {$region eq "" && $x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
        set region "over SRAMs"
        dict incr by_bank "$type, over bank $bank's SRAM" $overflow
      }
    }
    if {$region eq ""} {
      if {$x > $columns_end} {
        set region "east column"
      } elseif {$y < 6.0 || $y > $die_height - 6.0} {
        set region "edge margins"
      } elseif {$y > $spine_low && $y < $spine_high} {
        set region "spine"
      } else {
        set region "channels"
      }
    }
    dict incr totals "$type, $region" $overflow
  }
  close $boxes
  set matched [regexp -all {violation type:} $text]
  if {$matched != $markers} {
    error "$report: [expr {$matched - $markers}] of $matched markers not read"
  }
  set out [open $report.regions.txt w]
  puts $out [format "%-36s %10s" "direction, region" overflow]
  foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $totals] {
    puts $out [format "%-36s %10d" $key $value]
  }
  puts $out ""
  foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $by_bank] {
    puts $out [format "%-36s %10d" $key $value]
  }
  close $out
  puts [read [open $report.regions.txt]]
}
