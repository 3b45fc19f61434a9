# usage: tclsh liberty_cells.tcl OUT.v LIBERTY ...
# Writes a two-state Verilog model of every cell from its Liberty functions,
# for Verilator, which cannot read the kit's UDP-based models. A clock gate's
# statetable is not translated: each such cell wraps the bench's own
# scan_clock_gate.

lassign $argv out_file
set written 0
set skipped {}

# Liberty operators to Verilog, checked against the cell's own names
proc expression {text names} {
  set text [string trim $text]
  if {$text eq "0" || $text eq "1"} {
    return "1'b$text"
  }
  foreach name [regexp -all -inline {[A-Za-z_]\w*} $text] {
    if {$name ni $names} {
      return ""
    }
  }
  if {![regexp {^[A-Za-z0-9_ !*+^()]+$} $text]} {
    return ""
  }
  return [string map {! ~ * & + |} $text]
}

# Edge of a clock or asynchronous pin, "CLK" or "!CLK"
proc edge_of {text inputs} {
  set text [string trim $text]
  if {[regexp {^!\s*(\w+)$} $text -> name] && $name in $inputs} {
    return [list negedge $name "!$name"]
  }
  if {[regexp {^\w+$} $text] && $text in $inputs} {
    return [list posedge $text $text]
  }
  return {}
}

proc module_text {cell} {
  set name [dict get $cell name]
  set inputs {}
  set outputs {}
  foreach pin [dict get $cell pins] {
    switch -- [dict get $cell direction $pin] {
      input {lappend inputs $pin}
      output {lappend outputs $pin}
    }
  }
  set lines [list "module $name ([join [concat $outputs $inputs] {, }]);"]
  if {[llength $outputs]} {
    lappend lines "  output [join $outputs {, }];"
  }
  if {[llength $inputs]} {
    lappend lines "  input [join $inputs {, }];"
  }
  set names $inputs
  set storage [dict get $cell storage]

  # FLOPS AND LATCHES
  switch -- [dict get $cell kind] {
    ff {
      lassign [dict get $cell state] state inverse
      lappend names $state $inverse
      set next [expression [dict get $storage next_state] $inputs]
      set clock [edge_of [dict get $storage clocked_on] $inputs]
      if {$next eq "" || ![llength $clock]} {
        return ""
      }
      set events "[lindex $clock 0] [lindex $clock 1]"
      set branches {}
      foreach {key value} {clear 1'b0 preset 1'b1} {
        if {[dict exists $storage $key]} {
          set pin [edge_of [dict get $storage $key] $inputs]
          if {![llength $pin]} {
            return ""
          }
          append events " or [lindex $pin 0] [lindex $pin 1]"
          lappend branches [lindex $pin 2] $value
        }
      }
      lappend lines "  reg $state;" "  wire $inverse = ~$state;"
      lappend lines "  always @($events)"
      if {[llength $branches] == 4} {
        # Both asserted: clear_preset_var1 is the state
        set both [expr {[dict get $storage clear_preset_var1] eq "H" ? "1'b1" : "1'b0"}]
        lappend lines "    if ([lindex $branches 0] && [lindex $branches 2]) $state <= $both;" \
          "    else if ([lindex $branches 0]) $state <= [lindex $branches 1];" \
          "    else if ([lindex $branches 2]) $state <= [lindex $branches 3];" \
          "    else $state <= $next;"
      } elseif {[llength $branches] == 2} {
        lappend lines "    if ([lindex $branches 0]) $state <= [lindex $branches 1];" \
          "    else $state <= $next;"
      } else {
        lappend lines "    $state <= $next;"
      }
    }
    latch {
      lassign [dict get $cell state] state inverse
      lappend names $state $inverse
      set data [expression [dict get $storage data_in] $inputs]
      set enable [expression [dict get $storage enable] $inputs]
      if {$data eq "" || $enable eq ""} {
        return ""
      }
      lappend lines "  reg $state;" "  wire $inverse = ~$state;"
      lappend lines "  always_latch if ($enable) $state = $data;"
    }
    gate {
      if {[lsort $inputs] ne {CLK ENA SE} || $outputs ne "GCLK"} {
        return ""
      }
      lappend lines "  scan_clock_gate u_gate (.gated(GCLK), .clock(CLK), .enable(ENA), .test(SE));"
      lappend lines "endmodule"
      return [join $lines "\n"]
    }
  }

  # OUTPUTS
  foreach pin $outputs {
    if {![dict exists $cell function $pin]} {
      return ""
    }
    set value [expression [dict get $cell function $pin] $names]
    if {$value eq ""} {
      return ""
    }
    lappend lines "  assign $pin = $value;"
  }
  lappend lines "endmodule"
  return [join $lines "\n"]
}

proc write_cell {handle cell} {
  global written skipped
  if {[dict get $cell name] eq ""} {
    return
  }
  set text [module_text $cell]
  if {$text eq ""} {
    lappend skipped [dict get $cell name]
    return
  }
  puts $handle $text
  puts $handle ""
  incr written
}

proc new_cell {name} {
  return [dict create name $name pins {} direction {} function {} kind comb state {} storage {}]
}

set handle [open $out_file w]
set pattern {^\s*(cell|pin|pg_pin|direction|function|ff|latch|statetable|clocked_on|next_state|clear|preset|clear_preset_var1|enable|data_in)\s*[(:]}
foreach library [lrange $argv 1 end] {
  if {![file readable $library]} {
    puts stderr "liberty_cells: $library missing"
    exit 1
  }
  if {[string match *.gz $library]} {
    set source [open "|gzip -dc $library | grep -E {$pattern}"]
  } else {
    set source [open "|grep -E {$pattern} $library"]
  }
  set cell [new_cell ""]
  set pin ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      write_cell $handle $cell
      set cell [new_cell $name]
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
      set pin $name
      dict lappend cell pins $pin
    } elseif {[regexp {^\s*pg_pin\s*\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> value] && $pin ne ""} {
      dict set cell direction $pin $value
    } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> value] && $pin ne ""} {
      dict set cell function $pin $value
    } elseif {[regexp {^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> kind state inverse]} {
      dict set cell kind $kind
      dict set cell state [list $state $inverse]
    } elseif {[regexp {^\s*statetable\s*\(} $line]} {
      dict set cell kind gate
    } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
      dict set cell storage $key $value
    }
  }
  write_cell $handle $cell
  if {[catch {close $source} message]} {
    puts stderr "liberty_cells: $library unreadable: $message"
    exit 1
  }
}
close $handle

puts "liberty_cells: $written cells, [llength $skipped] without a model[expr {[llength $skipped] ? " ([join $skipped { }])" : ""}]"
