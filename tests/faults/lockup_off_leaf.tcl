# deliberate test bug: clocks the first lock-up latch from the leaf of the flop behind it
read_db build/flow_slice/stitch.odb
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_1]
set capture [lindex [[[$latch findITerm Q] getNet] getITerms] 0]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set capture $iterm
  }
}
set clock_pin [$latch findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[[$capture getInst] findITerm CLK] getNet]
puts "lockup_off_leaf: [$latch getName] now on [[$clock_pin getNet] getName]"
write_db build/flow_slice/stitch.odb
