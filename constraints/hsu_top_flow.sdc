source constraints/hsu_top_func.sdc

# SHIFT PATHS
# The flow times scan_en as a free input, so that shift paths get hold
# repair, and each chain end then reaches its scan_out port through the gate
# that holds it low outside shift. Chains shift at 10 ns, so these ends get
# ten cycles of setup, with hold on the same edge. Sign-off's functional
# modes hold scan_en at 0 and see no such path.
set_multicycle_path -setup 10 -to [get_ports scan_out*]
set_multicycle_path -hold 9 -to [get_ports scan_out*]
