# deliberate test bug: a slice M5 wire in the pin strip, between two pins and off both their tracks
set source_dir [lindex $argv 0]

set input [open [file join $source_dir final.def]]
set text [read $input]
close $input
regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> dbu

# Two neighbouring M5 pins at least three tracks apart give a gap, and the
# wire goes on the track next to the first of them.
set pins [regexp -all -inline {LAYER M5 \( (-?[0-9]+) -?[0-9]+ \) \( (-?[0-9]+) -?[0-9]+ \)\s+\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $text]
if {[llength $pins] < 10} {
  error "fewer than two M5 pins found in $source_dir/final.def"
}
set centres {}
foreach {all low high x y} $pins {
  lappend centres $x
  set first_y $y
}
set centres [lsort -integer -unique $centres]
set x ""
foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
  if {$right - $left >= 144} {
    set x [expr {$left + 48}]
    break
  }
}
if {$x eq ""} {
  error "no gap of three tracks between M5 pins in $source_dir/final.def"
}
set y0 [expr {$first_y + $dbu / 10}]
set y1 [expr {$first_y + $dbu / 2}]

# The wire goes on the first routed net.
set at [string first "+ ROUTED " $text [string first "\nNETS " $text]]
set end [string first "\n" $text $at]
set planted "\n      NEW M5 ( $x $y0 ) ( $x $y1 )"
set text [string replace $text $end $end "$planted\n"]
set output [open [file join $source_dir final.def] w]
puts -nonewline $output $text
close $output
puts "planted M5 wire at x $x from $y0 to $y1"
