upf_version 2.1

# SUPPLY PORTS AND NETS
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports {VDD}
connect_supply_net VDD_SW -ports {VDD_SW}
connect_supply_net VSS -ports {VSS}

# SUPPLY SETS
create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_SW -function {power VDD_SW} -function {ground VSS}

# SUPPLY STATES
# VDD_SW is switched on the board. The block asks the regulator for the rail
# on pwr_sw_en and waits for pwr_sw_good, and it holds no switch cell, so the
# file has no create_power_switch. 0.70 V is the PDK's nominal supply.
add_power_state SS_VDD \
  -state {VDD_ON -supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}} -simstate NORMAL}
add_power_state SS_VDD_SW \
  -state {VDD_SW_ON -supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.0}} -simstate NORMAL} \
  -state {VDD_SW_OFF -supply_expr {power == OFF && ground == {FULL_ON 0.0}} -simstate CORRUPT}

# DOMAINS
# Each slice is a domain of its own because each has its own isolation signal.
create_power_domain PD_TOP -elements {.} -supply {primary SS_VDD}
create_power_domain PD_SLICE_0 -elements {{g_slice\[0\].u_slice}} -supply {primary SS_VDD_SW}
create_power_domain PD_SLICE_1 -elements {{g_slice\[1\].u_slice}} -supply {primary SS_VDD_SW}
create_power_domain PD_SLICE_2 -elements {{g_slice\[2\].u_slice}} -supply {primary SS_VDD_SW}
create_power_domain PD_SLICE_3 -elements {{g_slice\[3\].u_slice}} -supply {primary SS_VDD_SW}
create_power_domain PD_SLICE_4 -elements {{g_slice\[4\].u_slice}} -supply {primary SS_VDD_SW}
create_power_domain PD_SLICE_5 -elements {{g_slice\[5\].u_slice}} -supply {primary SS_VDD_SW}
create_power_domain PD_SLICE_6 -elements {{g_slice\[6\].u_slice}} -supply {primary SS_VDD_SW}
create_power_domain PD_SLICE_7 -elements {{g_slice\[7\].u_slice}} -supply {primary SS_VDD_SW}

# POWER STATES
# The eight slices share VDD_SW, so they are on or off together.
add_power_state PD_SLICE_0 -state {SLICE_ON -logic_expr {SS_VDD_SW == VDD_SW_ON}} \
  -state {SLICE_OFF -logic_expr {SS_VDD_SW == VDD_SW_OFF}}
add_power_state PD_SLICE_1 -state {SLICE_ON -logic_expr {SS_VDD_SW == VDD_SW_ON}} \
  -state {SLICE_OFF -logic_expr {SS_VDD_SW == VDD_SW_OFF}}
add_power_state PD_SLICE_2 -state {SLICE_ON -logic_expr {SS_VDD_SW == VDD_SW_ON}} \
  -state {SLICE_OFF -logic_expr {SS_VDD_SW == VDD_SW_OFF}}
add_power_state PD_SLICE_3 -state {SLICE_ON -logic_expr {SS_VDD_SW == VDD_SW_ON}} \
  -state {SLICE_OFF -logic_expr {SS_VDD_SW == VDD_SW_OFF}}
add_power_state PD_SLICE_4 -state {SLICE_ON -logic_expr {SS_VDD_SW == VDD_SW_ON}} \
  -state {SLICE_OFF -logic_expr {SS_VDD_SW == VDD_SW_OFF}}
add_power_state PD_SLICE_5 -state {SLICE_ON -logic_expr {SS_VDD_SW == VDD_SW_ON}} \
  -state {SLICE_OFF -logic_expr {SS_VDD_SW == VDD_SW_OFF}}
add_power_state PD_SLICE_6 -state {SLICE_ON -logic_expr {SS_VDD_SW == VDD_SW_ON}} \
  -state {SLICE_OFF -logic_expr {SS_VDD_SW == VDD_SW_OFF}}
add_power_state PD_SLICE_7 -state {SLICE_ON -logic_expr {SS_VDD_SW == VDD_SW_ON}} \
  -state {SLICE_OFF -logic_expr {SS_VDD_SW == VDD_SW_OFF}}

add_power_state PD_TOP \
  -state {SLICES_ON -logic_expr {SS_VDD == VDD_ON && SS_VDD_SW == VDD_SW_ON}} \
  -state {SLICES_OFF -logic_expr {SS_VDD == VDD_ON && SS_VDD_SW == VDD_SW_OFF}}

# ISOLATION
# The clamps are in the RTL (hsu_clamp, one AND gate on VDD per slice output,
# beside the slice), and these strategies describe them, so no tool may add
# isolation cells for them. The signal is the slice's isolate net, its
# isolation flop with test_mode masked off.
set_isolation iso_slice_0 -domain PD_SLICE_0 -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_VDD -location parent \
  -isolation_signal {g_slice\[0\].isolate} -isolation_sense high
set_isolation iso_slice_1 -domain PD_SLICE_1 -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_VDD -location parent \
  -isolation_signal {g_slice\[1\].isolate} -isolation_sense high
set_isolation iso_slice_2 -domain PD_SLICE_2 -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_VDD -location parent \
  -isolation_signal {g_slice\[2\].isolate} -isolation_sense high
set_isolation iso_slice_3 -domain PD_SLICE_3 -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_VDD -location parent \
  -isolation_signal {g_slice\[3\].isolate} -isolation_sense high
set_isolation iso_slice_4 -domain PD_SLICE_4 -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_VDD -location parent \
  -isolation_signal {g_slice\[4\].isolate} -isolation_sense high
set_isolation iso_slice_5 -domain PD_SLICE_5 -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_VDD -location parent \
  -isolation_signal {g_slice\[5\].isolate} -isolation_sense high
set_isolation iso_slice_6 -domain PD_SLICE_6 -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_VDD -location parent \
  -isolation_signal {g_slice\[6\].isolate} -isolation_sense high
set_isolation iso_slice_7 -domain PD_SLICE_7 -applies_to outputs -clamp_value 0 \
  -isolation_supply_set SS_VDD -location parent \
  -isolation_signal {g_slice\[7\].isolate} -isolation_sense high
