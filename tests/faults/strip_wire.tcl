# deliberate test bug: a slice M5 wire in the pin strip, between two pins and off both their tracks
set source_dir [lindex $argv 0]

set input [open [file join $source_dir final.def]]
set text [read $input]
close $input
regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> dbu

# The first two pins on M5 give a gap to put the wire in.
set pins [regexp -all -inline {LAYER M5 \( (-?[0-9]+) -?[0-9]+ \) \( (-?[0-9]+) -?[0-9]+ \) \+ PLACED \( (-?[0-9]+) (-?[0-9]+) \)} $text]
if {[llength $pins] < 10} {
  error "fewer than two M5 pins found in $source_dir/final.def"
}
lassign [lrange $pins 1 4] x0 x1 first_x first_y
set second_x [lindex $pins 7]
set x [expr {($first_x + $second_x) / 2}]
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
