# usage: tclsh probes.tcl rtl OUT.svh FLOP_LIST CELL_LIST RTL.sv ... | netlist OUT.svh NETLIST.v
# The RTL lists come from yosys, one hsu_top/NAME per line. Icarus takes no plain value
# into an enum variable, so enum flops start from their reset alone.

set mode [lindex $argv 0]
set out_file [lindex $argv 1]
expr {srand(20261220)}

proc random_bits {width} {
  set value ""
  for {set i 0} {$i < $width} {incr i} {
    append value [expr {int(rand() * 2)}]
  }
  return "${width}'b$value"
}

# Escaped netlist names need a space before the next dot.
proc instance_path {name} {
  if {[string index $name 0] eq "\\"} {
    return "dut.$name "
  }
  return "dut.$name"
}

# RTL NAMES
proc rtl_name {line} {
  set name [string trim $line]
  regsub {^hsu_top/} $name {} name
  regsub {^\$driver\$} $name {} name
  if {[regexp {^\$memory\\(.*)\$[0-9]+$} $name -> memory_word]} {
    set name $memory_word
  }
  if {[string first "\$" $name] >= 0 || $name eq ""} {
    return ""
  }
  return $name
}

proc rtl_names {file} {
  set names {}
  set unnamed 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    set name [rtl_name $line]
    if {$name eq ""} {
      incr unnamed
    } elseif {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  close $handle
  return [list $names $unnamed]
}

set checks {}
set starts {}
set forces {}
set clamps {}
set rams {}
set unnamed 0
set flop_bits 0
set clock_gates 0

if {$mode eq "rtl"} {
  set enum_types {}
  set enum_names {}
  foreach file [lrange $argv 4 end] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match type} [regexp -all -inline {typedef\s+enum[^\}]*\}\s*(\w+)\s*;} $text] {
      lappend enum_types $type
    }
  }
  foreach file [lrange $argv 4 end] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach type $enum_types {
      foreach {match name} [regexp -all -line -inline "^\\s*$type\\s+(\\w+)\\s*;" $text] {
        lappend enum_names $name
      }
    }
  }
  lassign [rtl_names [lindex $argv 2]] state_names unnamed
  foreach name $state_names {
    lappend checks [list "dut.$name" $name]
    set leaf [lindex [split $name "."] end]
    if {[lsearch -exact $enum_names $leaf] >= 0} {
      incr unnamed
    } else {
      lappend starts "    dut.$name = {\$urandom, \$urandom, \$urandom, \$urandom} ^ {128{start_complement}};"
    }
  }
  set handle [open [lindex $argv 3]]
  foreach line [split [read $handle] "\n"] {
    set name [rtl_name $line]
    if {[string match "*_clamp.*" $name]} {
      lappend clamps "dut.$name.B"
    } elseif {[string match "*u_ram" $name]} {
      lappend rams "dut.$name"
    }
  }
  close $handle
} elseif {$mode eq "netlist"} {
  set handle [open [lindex $argv 2]]
  set cell_pattern {^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(}
  # Connections of the clamps and of the slices, which can run over several
  # lines. A slice pin can take a concatenation, so every name in a slice's
  # connections counts as a slice net.
  proc note_connections {current line} {
    global slice_nets clamp_pins buffer_pins
    if {[string match "buffer *" $current]} {
      foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $line] {
        dict set buffer_pins $current $pin $net
      }
      return
    }
    if {$current eq "slice"} {
      regsub -all {\.\w+\(} $line { } line
      foreach net [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*} $line] {
        dict set slice_nets $net 1
      }
      return
    }
    foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $line] {
      dict set clamp_pins $current $pin $net
    }
  }
  set current ""
  set clamp_pins [dict create]
  set buffer_pins [dict create]
  set slice_nets [dict create]
  foreach line [split [read $handle] "\n"] {
    if {![regexp $cell_pattern $line -> cell name]} {
      if {$current ne ""} {
        note_connections $current $line
      }
      continue
    }
    set current ""
    set path [instance_path $name]
    if {$cell eq "hsu_slice"} {
      set current slice
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set current "buffer $path"
      dict set buffer_pins $current {}
    } elseif {[string match "*_clamp.*" $name] && [string match "AND*" $cell]} {
      set current $path
      dict set clamp_pins $path {}
    }
    if {$current ne ""} {
      note_connections $current $line
    }
    if {$cell eq "fakeram_256x64"} {
      lappend rams $path
      continue
    }
    # A clock gate's latch is held open through the start pulse, so that the
    # registers behind it take their drawn start as the free ones do: a
    # register powers up at 0 or 1 whatever its clock does. The clock is low
    # after the pulse, so the released latch follows its enable from then on.
    if {[regexp {^ICGx[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
      set inner [expr {$flavour eq "R" ? "${path}.int_fwire_test" : "${path}.u_cell.int_fwire_test"}]
      lappend forces "    force $inner = 1'b1;"
      lappend starts "    release $inner;"
      incr clock_gates
      continue
    }
    if {![regexp {^(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$} $cell -> kind flavour]} {
      continue
    }
    # State pin
    if {[regexp {^(DFFHQx4|DFFLQx4|DHL|DLL)} $cell]} {
      set pin Q
    } else {
      set pin QN
    }
    lappend checks [list "${path}.$pin" [string trimleft $name "\\"]]
    incr flop_bits

    # Random start through the D side of the kit's model; the wrapper for other
    # flavours holds the RVT cell as u_cell.
    if {[regexp {^(DFFHQN|DFFLQN|SDFH|SDFL)} $cell]} {
      set inner [expr {$flavour eq "R" ? "${path}.int_fwire_d" : "${path}.u_cell.int_fwire_d"}]
      lappend forces "    force $inner = [random_bits 1] ^ start_complement;"
      lappend starts "    release $inner;"
    } else {
      incr unnamed
    }
  }
  close $handle

  # Timing repair may swap an AND's inputs, so a clamp's pass pin is the input
  # whose net reaches no slice pin back through buffers.
  set buffer_input [dict create]
  dict for {buffer pins} $buffer_pins {
    if {[dict exists $pins A] && [dict exists $pins Y]} {
      dict set buffer_input [dict get $pins Y] [dict get $pins A]
    }
  }
  dict for {path pins} $clamp_pins {
    set pass {}
    foreach pin {A B} {
      if {![dict exists $pins $pin]} {
        puts stderr "probes.tcl: clamp $path has no pin $pin"
        exit 1
      }
      set net [dict get $pins $pin]
      while {[dict exists $buffer_input $net] && ![dict exists $slice_nets $net]} {
        set net [dict get $buffer_input $net]
      }
      if {![dict exists $slice_nets $net]} {
        lappend pass $pin
      }
    }
    if {[llength $pass] != 1} {
      puts stderr "probes.tcl: clamp $path has [llength $pass] inputs off the slice pins"
      exit 1
    }
    lappend clamps "${path}.[lindex $pass 0]"
  }
} else {
  puts stderr "probes.tcl: unknown mode $mode"
  exit 1
}

if {[llength $checks] == 0 || [llength $clamps] == 0 || [llength $rams] == 0} {
  puts stderr "probes.tcl: found [llength $checks] flops, [llength $clamps] clamps, [llength $rams] SRAMs"
  exit 1
}

# OUTPUT
set handle [open $out_file w]
puts $handle "localparam int STATE_ELEMENTS = [expr {[llength $checks] + [llength $rams]}];"
puts $handle "localparam int UNSTARTED_ELEMENTS = $unnamed;"
puts $handle "localparam int CLAMP_PINS = [llength $clamps];"
puts $handle "localparam int SRAMS = [llength $rams];"
puts $handle ""
puts $handle "logic \[CLAMP_PINS-1:0\] clamp_pass;"
set index 0
foreach pin $clamps {
  puts $handle "assign clamp_pass\[$index\] = $pin;"
  incr index
}
puts $handle ""
# The forces load the netlist's flops at one clock pulse; the rest follows the pulse.
puts $handle "task automatic start_forces();"
foreach line $forces {
  puts $handle $line
}
puts $handle "endtask"
puts $handle ""
puts $handle "task automatic start_state();"
foreach line $starts {
  puts $handle $line
}
foreach ram $rams {
  puts $handle "    for (int word = 0; word < 256; word++) begin"
  puts $handle "      ${ram}.mem\[word\] = {\$urandom, \$urandom} ^ {64{start_complement}};"
  puts $handle "    end"
  puts $handle "    ${ram}.rd_out = {\$urandom, \$urandom} ^ {64{start_complement}};"
}
puts $handle "endtask"
puts $handle ""
puts $handle "task automatic check_state();"
foreach check $checks {
  lassign $check path label
  puts $handle "    if (\$isunknown($path)) note_unknown(\"$label\");"
}
foreach ram $rams {
  puts $handle "    if (\$isunknown(${ram}.rd_out)) note_unknown(\"[string trimleft [string range $ram 4 end] "\\"] rd_out\");"
}
puts $handle "endtask"
close $handle

puts "probes: [llength $checks] flops, [llength $rams] SRAMs, [llength $clamps] clamp pins, [expr {[llength $checks] - $unnamed}] random starts, $clock_gates clock gates open for the start"
