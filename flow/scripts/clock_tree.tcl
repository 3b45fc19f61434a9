source [file join [file dirname [info script]] load.tcl]
read_stage place
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# The platform's clock wire is 51 ohm/um. The tree is routed on M5 and above,
# whose 19 ohm/um the builder should see when it sizes and spaces buffers.
set_wire_rc -clock -layer $clock_wire_layer

# GATE CLONES
if {[info exists gate_clone_size]} {
  source [file join $flow_dir gate_clones.tcl]
  clone_gates $gate_clone_size $gate_clone_exclude
}

# CLOCK TREE
# Dummy loads stop the builder (CTS-0118, no master for its inverter), so
# leaves are balanced by clustering alone. The builder must keep insertion
# delays: with -no_insertion_delay it left the flops on the free clock 330 ps
# ahead of the gated ones.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists gate_lead_buffer]} {
  sink_gates $gate_clone_exclude $gate_sink_max $gate_leaf_master $gate_lead_buffer 18 4
}
detailed_placement
estimate_parasitics -placement

source [file join $flow_dir clock_balance.tcl]
set_cmd_units -time ps

# REGISTER BALANCE
# The builder balances gated branches against the free one coarsely. On the
# routed slice of run slice-default-rule the registers' arrivals at SS spread
# from 357 to 460 ps, and the worst setup path lost 100 ps of it, from a free
# register behind 14 delay buffers into a gated leaf.
if {[info exists register_balance_window]} {
  balance_registers $register_balance_window {delaybuf_* gate_lead_*} $clock_balance_buffer 12
}

# PORT REGISTERS
# Port budgets count from the registers' mean arrival, so the registers on
# port paths are held to a window around it.
set port_pins [port_register_clock_pins]
report_port_registers $port_pins $port_register_window
if {[info exists clock_balance_buffer]} {
  balance_port_registers $port_pins $port_register_window $clock_balance_buffer 4
  report_port_registers $port_pins $port_register_window
}
check_placement -verbose

write_stage clock_tree
