include = "signoff/hsu_slice.limits.toml"
design = "designs/hsu_slice.json"

[files]
synth = "build/flow_slice/synth.v"
odb = "build/flow_slice/final.odb"
gds = "build/flow_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hsu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsu_slice_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by clock leaf after the clock tree"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock leaf to another, on the scan path only"

[[allow]]
what = "unread_input"
names = ["st_rsp_data[56]", "st_rsp_data[57]", "st_rsp_data[58]", "st_rsp_data[59]",
         "st_rsp_data[60]", "st_rsp_data[61]", "st_rsp_data[62]", "st_rsp_data[63]"]
reason = "the store word's reserved byte, written zero by the slice and never read back"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the sequencer's slice reset, asserted at once and released through the slice's own synchronizer"

# PORT BUDGETS
# Outside plus top route columns of the plan's slice budget table. Scan
# ports join through the spine and get 40% of the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rz_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pm_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "dc_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# POWER
# Power and the drop are taken over the workload's peak window, from the
# first quad accepted to the last, which the bench prints.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# OWN CHECKS
# The floorplan check fails on a pin moved off the spine edge.
[[fault]]
name = "pin_off_spine_edge"
build = "openroad -exit -no_init tests/faults/move_slice_pin.tcl"
command = "CHECK_ODB=build/flow_slice/place.odb CHECK_TARGETS=scripts/floorplan_targets/hsu_slice.tcl CHECK_CHAINS=0 openroad -exit -no_init scripts/check_floorplan.tcl"
needs = ["build/flow_slice/place.odb"]
says = "FAIL pins"

# The routed view's check fails on a slice wire in the pin strip off the pins.
[[fault]]
name = "strip_wire"
build = "tclsh tests/faults/strip_wire.tcl build/flow_slice"
command = "LEVEL=hsu_slice BUILD_DIR=build/flow_slice VIEW_STAGE=final VIEW_CORNER=SS VIEW_DIR=build/strip_check openroad -exit -no_init flow/scripts/views.tcl"
needs = ["build/flow_slice/final.odb", "build/flow_slice/final.def"]
says = "wire points lie in the pin strip off the pins"

# The clock report fails when one port register is clocked far behind the others.
[[fault]]
name = "late_port_register"
build = "LEVEL=hsu_slice BUILD_DIR=build/flow_slice openroad -exit -no_init tests/faults/late_port_register.tcl"
command = "LEVEL=hsu_slice BUILD_DIR=build/flow_slice CLOCK_ODB=build/flow_slice/final.odb openroad -exit -no_init scripts/clock_report.tcl"
needs = ["build/flow_slice/final.odb"]
says = "FAIL"


# The chain check fails on a lock-up latch clocked from another leaf.
[[fault]]
name = "lockup_off_leaf"
build = "openroad -exit -no_init tests/faults/lockup_off_leaf.tcl"
command = "CHECK_ODB=build/flow_slice/stitch.odb CHECK_TARGETS=scripts/floorplan_targets/hsu_slice.tcl CHECK_CHAINS=1 CHECK_SKIP=utilization openroad -exit -no_init scripts/check_floorplan.tcl"
needs = ["build/flow_slice/stitch.odb"]
says = "FAIL scan_chains"
