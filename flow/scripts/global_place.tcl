source [file join [file dirname [info script]] load.tcl]
read_stage scan
load_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# Wirelength-driven placement of the netlist as synthesized, without repair,
# for the landing checks
buffer_ports -inputs -outputs
global_placement -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

# Legalized, so that every cell sits on its rails for the supply check
detailed_placement

write_stage global_place
