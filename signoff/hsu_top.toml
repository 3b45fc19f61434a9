include = "signoff/hsu_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow_top/synth.v"
odb = "build/flow_top/final.odb"
gds = "build/flow_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hsu_top_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/hsu_top_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsu_top_shift.sdc"]

[vars]
slice_views = "build/flow_slice/views_final"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]"]
reason = "l2_req_addr is the byte address of a 64-bit word (interface note, L2 port), so its three low bits are always zero"

# CLOCK AND RESET CROSSINGS
# clk and pclk are unrelated; rst_n, presetn and pwr_sw_good are asynchronous
# (interface note, Clocks and Resets).
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
to = ["u_power_sequencer.u_good_sync.stage1"]
reason = "the regulator's power-good answer, asynchronous to clk, into the sequencer's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_done", "u_bist.bist_fail", "u_command_sync.aborted", "u_command_sync.acknowledge",
        "u_command_sync.request", "u_flush_control.slices_idle", "u_l2_engine.store_valid",
        "u_power_sequencer.isolated"]
reason = "status bits from clk read over APB through one two-stage synchronizer each, and the command handshake's request (pclk to clk) and acknowledge (clk to pclk)"

[[crossing]]
scheme = "qualified"
from = ["u_command_sync.command_hold", "u_command_sync.clear_value_hold", "u_command_sync.bin_hold",
        "u_command_sync.fill_base_hold", "u_command_sync.wb_base_hold"]
reason = "the command's payload, loaded in pclk with the request and held until the acknowledge returns; clk copies it only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.rst_n_sync", "u_apb_reset.stage1"]
reason = "APB reset, asserted at once and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.rst_n_sync", "u_core_reset.stage1"]
reason = "core reset, asserted at once and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_apb_reset.rst_n_sync", "u_core_apb_reset.stage1"]
reason = "core reset as the register file sees it, asserted at once and released through its own synchronizer on pclk; it holds CMD writes and the pclk status copy while the clk side is in reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_slice[*].isolate_q", "g_slice[*].strip_rst_n"]
reason = "rst_n sets each slice's isolation flop and clears its strip reset at once, so the clamps close before any clk edge (DR-32); both leave reset at a clk edge from the synchronized core reset. The slices-off run and the bench cover it"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# The hardened slice, by the views of its placed or final database. CI points
# slice_views at views written from its global placement.
[[macro]]
name = "hsu_slice"
lef = "$slice_views/hsu_slice.lef"
gds = "build/flow_slice/final.gds"
lib = { slow = "$slice_views/hsu_slice_ss.lib", typical = "$slice_views/hsu_slice_tt.lib", fast = "$slice_views/hsu_slice_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by location after placement"

# PORT BUDGETS
# The locked entries bind first. This one covers the rest: clocks, resets,
# the power handshake and scan, and every port in shift, whose SDC keeps the
# functional delays at the 10 ns period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER
# Power and the drop are taken over the workload's peak window, from the
# first quad accepted to the last, which the bench prints.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# The SRAM's view has no power, so each instance is loaded with the 3 mW
# that the specification gives an SRAM at 1 GHz.
macro_mw.fakeram_256x64 = 3.0

# OWN CHECKS
# The slices-off run fails when one clamp's isolate input is cut. It runs on
# the routed top's flat netlist from its final views: the probes name flops
# from the top down, and the synthesized netlist keeps the arbiters as
# modules of their own.
[[fault]]
name = "slices_off_cut_clamp"
build = "tclsh tests/faults/slices_off_cut_clamp.tcl build/flow_top/views_final/hsu_top.v"
command = "tests/slices_off/run.sh netlist build/flow_top/views_final/hsu_top.v"
needs = ["build/flow_top/views_final/hsu_top.v"]
says = "CHECK FAIL slices_off_netlist"

# The scan-enable check fails when a slice's scan_en leaves the top's
# scan_en, which the functional modes' multicycle on chain inputs rests on.
[[fault]]
name = "slice_scan_enable_off"
build = "openroad -exit -no_init tests/faults/slice_scan_enable_off.tcl"
command = "CHECK_ODB=build/flow_top/stitch.odb CHECK_TARGETS=scripts/floorplan_targets/hsu_top.tcl CHECK_CHAINS=0 CHECK_SKIP=utilization openroad -exit -no_init scripts/check_floorplan.tcl"
needs = ["build/flow_top/stitch.odb"]
says = "FAIL scan_enable"

# The slices-off run fails when the isolation flops wait for a clk edge to
# close the clamps.
[[fault]]
patch = "tests/faults/slices_off_clamp_on_clock.patch"
command = "tests/slices_off/run.sh rtl"
says = "CHECK FAIL slices_off_rtl"

# The control-output check fails when a sequencer flop loses its reset.
[[fault]]
patch = "tests/faults/xcheck_switch_without_reset.patch"
command = "tests/xcheck/run.sh top-rtl"
says = "CHECK FAIL xcheck_top_rtl"

# The test-mode check fails when test_mode no longer forces isolation off.
[[fault]]
patch = "tests/faults/test_mode_no_force.patch"
command = "tests/test_mode/run.sh"
says = "CHECK FAIL test_mode"

# The floorplan stops when a crossing pin falls under an M7 strap.
[[fault]]
patch = "tests/faults/top_strap_pitch.patch"
command = "mkdir -p build/fault_floorplan && cp build/flow_top/synth.odb build/fault_floorplan/ && LEVEL=hsu_top BUILD_DIR=build/fault_floorplan openroad -exit -no_init flow/hsu_top/floorplan.tcl"
needs = ["build/flow_top/synth.odb"]
says = "crossing pins misplaced"

# The floorplan stops when the crossbar takes more than its share of the
# router's tracks at an SRAM.
[[fault]]
patch = "tests/faults/top_spine_raw_tracks.patch"
command = "mkdir -p build/fault_floorplan && cp build/flow_top/synth.odb build/fault_floorplan/ && LEVEL=hsu_top BUILD_DIR=build/fault_floorplan openroad -exit -no_init flow/hsu_top/floorplan.tcl"
needs = ["build/flow_top/synth.odb"]
says = "spine short of tracks"

# The floorplan check fails on a cell in the north or south margin.
[[fault]]
name = "cell_in_margin"
build = "openroad -exit -no_init tests/faults/cell_in_margin.tcl"
command = "CHECK_ODB=build/flow_top/place.odb CHECK_TARGETS=scripts/floorplan_targets/hsu_top.tcl CHECK_CHAINS=0 openroad -exit -no_init scripts/check_floorplan.tcl"
needs = ["build/flow_top/place.odb"]
says = "FAIL keepout"

