# CLOCKS
set clock_period 1000
set apb_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Functional mode with the slices on: scan flops take D, clock gates follow
# their enables and the sequencer drives isolation, reset and the rail.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/hsu_top_budgets.sdc

# SCAN CHAINS
# scan_en is held at 0, so no scan flop or slice takes its chain input here.
# The chains shift at 10 ns, as in the shift mode, so every chain input has
# ten cycles of setup and keeps its hold check on the same edge. A slice's
# scan inputs are named with the flops' SI pins, because a chain leg into a
# slice was otherwise timed at 1 ns across the die (run top-port-timing).
set slice_scan_inputs [get_pins -of_objects [get_cells -filter "ref_name == hsu_slice" *] \
  -filter "direction == input && lib_pin_name =~ scan_in*"]
# The synthesized netlist has no scan flops yet.
set chain_inputs [concat [get_pins -quiet */SI] $slice_scan_inputs]
set_multicycle_path -setup 10 -to $chain_inputs
set_multicycle_path -hold 9 -to $chain_inputs
