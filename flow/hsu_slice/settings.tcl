# LIBRARIES
set threshold_flavours {RVT LVT}
set timing_corners {ss SS ff FF}
set flow_sdc constraints/hsu_slice_func.sdc
# Repair keeps to the platform's cells and never brings in a plain flop,
# which has no scan twin. Clock gates may be resized, never added.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN* DFFL* SDFL*}

# FLOORPLAN
# At 58% of the core, taps counted, the skid registers' cell area gave a die
# of 125.01 um, over the specification's die-area goal of 15,561 um2 (124.74
# um square). The core is sized at 58.2%, which gives 124.74 um.
set utilization 0.582
set aspect_ratio 1.0
set core_margin 2.16                  ;# eight rows, keeps the grid clear of the pins
set core_margin_pin_edge 4.32         ;# sixteen rows between the pin edge and the rows, for the pins' fan-out
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R
set pin_layers {M4 M5}                ;# used only without pin slots
set pin_min_distance 0.096

# Pin slots on the spine edge, west to east (Floorplan section of the plan).
# Crossing pins, which the top routes over a slice on M7, take slots clear of
# the top's M7 straps over the slice; spine pins take the rest. The straps
# are the top's slice grid: 0.544 um wide, one every 5.4 um, the first
# centred 2.7 um from the slice's west edge.
set pin_slot_groups {
  {crossing {rz_* pm_*}}
  {spine {st_* ctl_* clk rst_n scan_*}}
  {crossing {dc_*}}
}
set top_m7_straps {0.544 5.4 2.7}
set pin_slot_margin 1.0

# POWER GRID
# Straps on M5 and M6 at 10.8 um leave about 96% of the M5 and 93% of the M6
# tracks to signals. The M6 straps are the slice's supply pins.
set supply_pin_layer M6
set grid_rails {M1 M2}
set grid_straps {
  {M5 0.12 0.072 10.8 2.7}
  {M6 0.288 0.096 10.8 2.7}
}

# PLACEMENT
# The first detailed-route pass left 23,227 markers (run slice-route-markers),
# 44% of them on M2 at pin access, where 5 um bins of the legalized cells
# reached 90 to 99% beside the pin edge and 83 to 91% in the queue. A site of
# padding on each side of every cell keeps two free sites between neighbours
# for pin access. The padded cells fill 73% of the core, so the target density
# rises with them and spreads the unpadded cells as 0.66 did.
set cell_padding 1
set place_density 0.78
set_placement_padding -global -left $cell_padding -right $cell_padding
set min_routing_layer M2
set max_routing_layer M6
set min_clock_routing_layer M4

# SCAN
# Chains by clock port, each chain on scan_in and scan_out of its index
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk {0 1 2 3}}
set scan_sync_first_stage *_sync.stage1*
# Chains are stitched on the built tree, flops sharing a clock leaf kept
# together and a lock-up latch wherever a chain passes to another leaf.
set stitch_after_tree 1
set scan_lockup_latch DLLx1_ASAP7_75t_R   ;# flavour follows the launching flop

# CLOCK TREE
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 30
set clock_cluster_diameter 60
set gate_clone_size 24                ;# flops a synthesized clock gate drives at most
set gate_clone_exclude {*u_gate_*}    ;# the RTL's own gates stay near the root for idle power
set gate_sink_max 40                  ;# flops that a gate drives itself once its subtree is taken out
set gate_leaf_master ICGx8DC_ASAP7_75t_L
set gate_lead_buffer BUFx2_ASAP7_75t_L
set port_register_window 30           ;# registers on port paths, either side of their mean
set register_balance_window 12        ;# every register, either side of the median
set clock_balance_buffer {3 BUFx2_ASAP7_75t_L 10 BUFx4_ASAP7_75t_L 24 BUFx8_ASAP7_75t_L 1000 BUFx12f_ASAP7_75t_L}

# TIMING REPAIR
# Flat timing reads hold inside a block a few picoseconds worse than the
# block alone, so the block keeps a margin for it.
set setup_margin 5
set repair_tns_percent 0
set repair_iterations 300             ;# unbounded, repair ran 35 min for 4.9 ns of TNS at an unchanged WNS
set hold_margin 15
# With RVT and LVT alone, repair on the tree stopped at -6.38 ps and on
# global-route wires at -16.39 ps, and the routed slice missed by 27.46 ps at
# SS (run slice-default-rule). Repair may swap to SLVT from the tree on,
# within the specification's 28% share.
set repair_flavours {SLVT}
set scan_hold_buffer BUFx2_ASAP7_75t_R     ;# one on a scan input that misses hold across skewed groups
# Hold on the port inputs took 1,424 BUFx2 chained up to five deep, 1,212 of
# them within 20 um of the pin edge; legalized with padding they spread up to
# 30 um from the pins and cost the inputs 264 ps of setup at SS. HB4xp67 gives
# 2.5 times a BUFx2's delay at FF in 1.4 times its area, so hold repair takes
# the hold cells instead.
set hold_buffer_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
set route_repair_iterations 100        ;# repair on routed wires moved WNS by nothing in 300 iterations on the slice
# The detailed route's first pass left about 29,000 markers twice, the most
# of them M2 end-of-line and M3 spacing, with M6 at 8.9% after global route
# and its second pass running at 10% in 13 minutes. With M2 and M3 derated
# further and M5 and M6 less, the same tree routes globally with a third less
# on M2 and a quarter less on M3, M6 at 17.6%, and no overflow.
set route_adjustment {M2 0.75 M3 0.6 M4 0.35 M5 0.15 M6 0.1}
set clock_default_rule 1              ;# clock nets without the tree's double spacing
set pin_strip_blockage 1              ;# pin layer blocked between the pins at the edge
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
