set flow_settings flow/hsu_top/settings.tcl
set utilization_pct {}                       ;# no target yet
set utilization_tolerance 1.0
set aspect_ratio 2.0
set aspect_tolerance 0.02
# The north and south margins lie over the switched supply and carry wires only.
set keepouts {
  {north_margin 0 {$die_height - 6.0} {$die_width} {$die_height}}
  {south_margin 0 0 {$die_width} 6.0}
}
set pin_rules {
  {rz_* top M7}
  {pm_* top M7}
  {dc_* bottom M7}
  {l2_* right M4}
  {apb_* right M4}
  {pwr_* right M4}
  {clk right M4}
  {rst_n right M4}
  {pclk right M4}
  {presetn right M4}
  {test_mode right M4}
  {scan_* right M4}
}
set supply_pin_layer {}
set min_routing_layer M1
set max_routing_layer M7
set max_supply_layer M9                      ;# M8 and M9 carry the grid from the bumps
# Slices face the spine: the north row R0, the south row MX.
set macro_orientations {
  {fakeram* {R0 MY}}
  {hsu_slice {R0 MX}}
}
set scan_enable scan_en
set scan_exempt {DFFASRHQN*}
set scan_chain_count 21
set scan_chain_spread {}
