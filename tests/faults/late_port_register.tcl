# deliberate test bug: four buffers ahead of one port register's clock pin put it far behind the others
source flow/scripts/load.tcl
read_db build/flow_slice/final.odb
source flow/scripts/flavours.tcl
use_db_flavours
load_timing
source flow/scripts/clock_balance.tcl
set pin [lindex [port_register_clock_pins] 0]
for {set stage 1} {$stage <= 4} {incr stage} {
  set iterm [sta::sta_to_db_pin $pin]
  insert_buffer -net [sta::find_net [[$iterm getNet] getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -load_pins [list $pin] -buffer_name late_clock_$stage -net_name late_clock_net_$stage
}
write_db build/flow_slice/final.odb
