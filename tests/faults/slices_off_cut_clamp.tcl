# deliberate test bug: cuts the isolate input of one clamp in the top netlist, in place
#   tclsh tests/faults/slices_off_cut_clamp.tcl build/flow_top/views_final/hsu_top.v
# Slice 3's st_req_valid then passes its unknown value to the spine request register.

set netlist [lindex $argv 0]
set clamp {\g_slice[3].u_store_clamp.g_bit[78].u_and}

set handle [open $netlist]
set lines [split [read $handle] "\n"]
close $handle

set start -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set words [regexp -all -inline {\S+} [lindex $lines $index]]
  if {[lindex $words 1] eq $clamp} {
    set start $index
    break
  }
}
if {$start < 0} {
  puts stderr "slices_off_cut_clamp: $clamp not found in $netlist"
  exit 1
}

set cut 0
for {set index $start} {$index < $start + 8 && !$cut} {incr index} {
  set line [lindex $lines $index]
  if {[regsub {\.B\([^)]*\)} $line {.B()} line]} {
    lset lines $index $line
    set cut 1
  }
}
if {!$cut} {
  puts stderr "slices_off_cut_clamp: no B pin on $clamp"
  exit 1
}

set handle [open $netlist w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "slices_off_cut_clamp: cut the B pin of $clamp in $netlist"
