# CLOCKS
set clock_period 1000
set apb_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Functional mode with the slices off: the top runs alone behind the clamps.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ISOLATION
# The clamp wrapper's isolate input does not survive flattening. Each clamp
# is one AND gate whose B input is the wrapper's inverted isolate, so holding
# every B at 0 is isolation held at 1 and removes every path out of a slice.
set clamp_gates [get_cells -hierarchical -filter "ref_name =~ AND2x*_ASAP7_75t_*" *clamp*u_and]
if {![llength $clamp_gates]} {
  error "no isolation clamp gates found"
}
set_case_analysis 0 [get_pins -of_objects $clamp_gates -filter "lib_pin_name == B"]

source constraints/hsu_top_budgets.sdc

# SCAN CHAINS
# As in the functional mode, chain inputs have the shift period of setup.
set slice_scan_inputs [get_pins -of_objects [get_cells -filter "ref_name == hsu_slice" *] \
  -filter "direction == input && lib_pin_name =~ scan_in*"]
# The synthesized netlist has no scan flops yet.
set chain_inputs [concat [get_pins -quiet */SI] $slice_scan_inputs]
set_multicycle_path -setup 10 -to $chain_inputs
set_multicycle_path -hold 9 -to $chain_inputs
