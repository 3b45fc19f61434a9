# Babax-HSU

Babax-HSU is the hierarchical stencil unit of a desktop GPU's depth backend,
in ASAP7 at 1.0 GHz. Eight hardened stencil slices (`hsu_slice`) each apply the
stencil test and operation to 16 samples per clock, keeping 8x8-tile summaries
in a flop cache so that most quads need no sample reads. They sit on the
switched supply VDD_SW around the top (`hsu_top`), which holds the summary
store of eight 256x64 SRAMs, the bank crossbar, the L2 port, the APB register
file, the power sequencer, the isolation clamps and the store's BIST.

<img src="runs/images/top_spine_centre_place.png" width="600" alt="hsu_top placed with the crossbar's centre stage, eight slices in two rows and the SRAM pairs between them, bank and slice groups coloured">

The picture is the top placed with the crossbar's centre stage (run
top-spine-centre): two rows of four slices, the spine between them with a
pair of SRAMs and its bank logic under each column, each slice's strip
register, controls and clamps in its coloured strip along its pin edge, the
requesters' centre registers, replicas and response registers in grey over
the middle of the spine, and the east column.

## Targets

Nothing is signed off. The slice has a GDS, valid final views and a whole
`signoff` run on the ECO of run slice-register-balance (flow of 3834340,
records and pending rows at e2dd7a8), which failed on setup at SS by
2.51 ps on 3 endpoints, 46 clock pins over the slew limit at TT and one
scan input without a port buffer, each in `signoff/pending`; the top has
neither. Figures come from the runs named in `runs/index.rst`. The slice
RTL is frozen at a3b79aa and the top RTL stands at 19c5279 (the function
of b132c87, comments since); the slice's flow figures come from commits
666c344 to 3834340 (run slice-register-balance) and the top's from runs
top-spine-centre, top-tree-leaves and top-tree-routed.

| target | limit | measured | run | state |
|---|---|---|---|---|
| slice setup at SS | met (0 ps, 5% OCV) | sign-off -2.51 ps at SS, 3 endpoints, 4.1 ps in all (TT +91.16, FF +130.29 ps) | slice-register-balance, sign-off on 3834340 | open |
| slice hold at SS and FF | met | sign-off +1.69 ps at FF, +6.28 ps at SS (shift +3.94 ps at FF) | slice-register-balance, sign-off on 3834340 | met |
| slice port registers near their mean | sign-off's clocks check | passes; port-register skew 20.5 ps; own report within 19.0 ps at SS and 13.0 ps at FF | slice-register-balance, sign-off on 3834340 | met |
| slice clock-pin slew at TT | at most 60 ps (sign-off's clocks check) | 73.4 ps on 46 of 11,794 pins | slice-register-balance, sign-off on 3834340 | open |
| slice global route | no overflow | 0 | slice-register-balance | met |
| slice detailed route, DRC and LVS | no marker | router 0 after 7 passes (38 min 29 s of passes at 10 threads); sign-off routing, drc and lvs pass | slice-register-balance, sign-off on 3834340 | met |
| slice static IR drop | at most 1.2% | 1.03% (6.47 mV) at the workload's power, 12.58 mW | slice-register-balance, sign-off on 3834340 | met |
| slice idle standard-cell power | at most 15% of full load | 10.41% (1.297 of 12.457 mW) | `scripts/idle_power.sh` on the ECO of 3834340 | met |
| slice SLVT share | at most 28% | 2.90% (1,627 of 56,164 cells) | `scripts/slvt_share.tcl` on the ECO of 3834340 | met |
| slice die area | at most 15,561 um2 (locked goal) | 124.74 um square, 15,560 um2 (sign-off goals check) | slice-register-balance | met |
| top cells | at most 1.5 x 32,000 (size_ratio) | 36,617 placed on the 124 um slice, 1.14 x | top-124 | within the ratio |

## Closed and open

Closed: the interface note, the plan and the review table (DR-1 to DR-34,
SR-1 to SR-6 and the model and bench findings); both Murphi models
(`make model`); the bench at both levels, with back-pressure in eight
`ready` patterns on every port that it drives and hold assertions on every
valid/ready port of the top; coverage and mutants at both levels; the
slices-off check with unknown slice outputs from time 0 (it fails on clamps
that wait for the clock, `tests/faults/slices_off_clamp_on_clock.patch`),
the control-output and test-mode runs on RTL, and the slices-off and store
BIST runs on the placed top (run top-isolation-bist); scan stitching, with
the slice's shift in Icarus and the top's through all 21 chains in
Verilator (run top-scan-shift); the slice's pin slots and the top's
floorplan from its wire counts, with their checks and faults; the top's
crossbar grant replicas (DR-29), the L2 engine's second registers (DR-31)
and clamps closed by `rst_n` (DR-32), with bench, coverage and mutants rerun
on them; the crossbar's centre stage, with the sequencer's slice controls
and each strip's reset registered beside the slice (run top-spine-centre),
with bench, coverage and mutants rerun on b132c87; the slice's first full
pass, built by make to GDS and valid final views with a whole `signoff`
run recorded and its hand-off (run slice-register-balance); the top's
`clk` port registers within 30 ps of their mean on global-route wires
(DR-34, run top-tree-routed).

Open:

- The slice's closure (issues: slice routed to GDS and signed off, and
  closure). The slice builds by make to GDS and final views, and its whole
  `signoff` run on the ECO of run slice-register-balance passes 24 checks,
  hold at every corner, drc, lvs and the strip fault among them. The tree
  stage now balances every register against the median arrival at SS
  (clock skew 61.1 ps at sign-off, from 104.5 ps), repair may take SLVT
  (2.90% of cells), the pin strip is blocked track by track for the route,
  and the ECO gives late clock-gate enables the SLVT gate and turns shared
  hold cells into buffers. Setup at SS misses by 2.51 ps on 3 input paths,
  each behind an `HB4xp67` hold cell from the repair stages, 46 clock pins
  (lock-up latches among them) exceed 60 ps at TT, and `scan_in[3]` reaches
  its chain's first flop without a port buffer. Next: hold repair with
  `HB1xp67` and `HB2xp67` only, which reruns the slice from its tree; an
  input-port buffer in the ECO; the slew pins read by driver. `make
  handoff-slice` gathers the slice's views and its sign-off reports. The
  top still uses the slice's global-route views.
- The top's placement and global route (issue: top through global route).
  Port cells are fixed under their M7 tracks (DR-30, run top-port-cells),
  each bank's logic sits over its logic column, groups are spread by rank
  and the spine is counted without grants, 101.79 um (run
  top-region-spread). The top reads the slice's abstract without its M6
  obstruction and blocks M6 over the slices itself, since the router kept
  only 4 of 9 M7 tracks per gcell over a macro that obstructs M6 (run
  top-slice-m6). The asynchronous inputs now count from their clock's
  ideal edge, chain inputs have the shift period of setup in the
  functional modes, and the tree legalizes the builder's buffers before it
  splits branches (run top-port-timing). Every requester's arbitrated
  request register, grant replica and response register now form a stage
  at the spine's centre behind a strip register beside each slice, and the
  sequencer's clock enable and slice reset and each strip's reset are
  registered beside the slice (run top-spine-centre). On that RTL the
  placement reads -5.93 ps at SS with ideal clocks, the tree's repair
  -88.10 ps on `clk` (from -248.22 ps), worst on the `rz_` inputs into the
  south slices and on `l2_req_ready`, with the spine's worst at -71.88 ps,
  hold is met (+37.59 ps at SS, +6.46 ps at FF, 12 buffers and 180 on scan
  inputs), 10 `clk` port registers lie more than 30 ps from their mean at
  SS, and global route has no overflow (1,897,280 um). After repair on the
  global-route wires WNS at SS is -81.34 ps and hold at FF -6.43 ps, so
  the gate for the top's detailed route (no overflow, WNS at SS at least
  -50 ps on global-route parasitics with the tree) is not met. What is
  left: the `rz_` inputs into the south slices and slice 5's
  `dc_wr_` outputs (-81.34 and -59.67 ps), `ctl_flush` from the east column
  into slices 4 and 0 (-77.63 ps), clock skew between the centre registers
  (86 ps on the grant into slice 2's, -69.28 ps) and at the SRAMs' own
  leaves (bank 0, -68.31 ps), the `slices_idle` stage placed in the east
  column (-67.13 ps), the L2 port paths (-61.16 and -59.57 ps), 101 pins
  over the slew limit, and 205 `clk` port registers outside their window on
  global-route parasitics, all of them strip request registers of slices
  0, 4 (early) and 5 (late). Run top-tree-routed then placed each slice's
  stages of `slices_idle` and `slices_flushed` in its strip and the flush
  hold at the middle of the spine, and balanced the tree again on
  global-route wires of its own database, where every `clk` port register
  lies within 30 ps of its mean at SS and FF and each slice within 17 ps of
  the top's boundary registers. After repair on the route stage's
  global-route wires WNS at SS is -74.11 ps (from -81.34 ps), hold is met at
  both corners (+1.96 ps at FF) and no port register lies outside its
  window, so the gate is still not met. Left: the `rz_` inputs into the
  south slices (-74.11 ps), the grants into the centre registers
  (-60.25 ps, about 40 ps of it the 5% derate on the 340 ps of tree below
  the register root where the columns part) and the SRAM legs (-54 ps,
  not read this way), slice 0's isolation
  enable into `dc_wr_` (-48.77 ps), the L2 port paths (-45.47 and -37.20
  ps), the flush hold (-18.57 ps from -77.63 ps), the eight-way AND into
  `slices_idle` now that its stages sit in the strips, and 53 pins over the
  slew limit. The top's RTL is not frozen.
- The functional modes' multicycle on chain inputs rests on scan_en being
  held at 0. The floorplan check's `scan_enable` item traces every scan
  flop's SE and now each slice's `scan_en` pin through buffers to the
  `scan_en` port: on the stitched database of run top-slice-m6 it finds
  3,841 scan flops and 8 slices on the port, and it fails on slice 3's pin
  moved to a net of its own (`tests/faults/slice_scan_enable_off.tcl`).
  On the route stage's database of run top-spine-centre it passes with
  5,185 scan flops and 8 slices. It has to pass again on the detailed-routed
  top.
- The flow's port-register report and its path reports disagreed on some
  slice input registers at global route (run slice-hold-cells). On the
  routed slice sign-off's clocks check passes the port registers
  (port-register skew 36.2 ps, run slice-default-rule).
- Detailed route, GDS and a whole `signoff` run at both levels; the
  combined IR drop and flat timing need both levels routed.
- The power sequencer has no time-out on the regulator's handshake.
- Mutant survivors, judged on the RTL:
  - Slice, `hsu_slice_queue.sv:269`, slot 11's load of `beats` from the
    forward held off. It differs only when a read response and a forward
    reach one slot in the same cycle. A forwarded quad sends no read, and a
    slot that reads is reused only once its response has arrived, so this
    cannot happen, and it never does in the bench's runs. Equivalent by
    reading.
  - Top, `hsu_slice_queue.sv:180`, `head_filled` stuck at 0 in
    `head_forward`. `fwd_ready` already requires the slot not to be filled.
    Equivalent by reading.
  - Top, `hsu_power_sequencer.sv:103`, bit 0 of `state` stuck at 0 where
    `SWITCH_OFF` drops `switch_q`. It also decodes `WAIT_OFF` as `SWITCH_OFF`
    there, and `switch_q` is already 0 in `WAIT_OFF`, which only
    `SWITCH_OFF` enters. Equivalent by reading.
  - Top, `hsu_top.sv:436`, slice 6's strip reset without its asynchronous
    clear by `rst_n`. Slice 6's reset then falls at the first `clk` edge of
    `rst_n` instead of at once, while its clamps are already closed by the
    isolation flop's own set, and from that edge on the strip reset is low
    as before. Only slice 6 and its strip request register see the reset one
    edge late, inside the reset, so no top port differs and the black-box
    bench cannot see it. The slices' reset pins are read by the test-mode
    check only in its test-mode cases.
  - Top, the test pin of slice 1's queue gate stuck at 1, and slice 7's
    lanes gate enable stuck at 1 (`reset` stuck at 1 in its enable). Each
    keeps a clock group running in idle cycles. With both gates held open
    in every slice all runs pass, and every slice output (each `valid`,
    `ready` and `ctl_` output, and each payload under `valid`) stays the
    same cycle by cycle. Only the `pm_` and `dc_wr` payload moves while its
    `valid` is low, which the interface leaves free. What remains is clock
    power, which no RTL test sees.
- The slice's RTL is frozen at a3b79aa (skid registers behind the ready
  inputs, DR-28); after it a slice RTL change needs a reason from a report,
  a review finding or a failing test.

## Layout

| path | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top testbench, reference model, partner models, SRAM model |
| `model/` | Murphi models of the store messages and the slice pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | floorplan check and the project's own metric and flat-timing checks |
| `tests/` | the project's own four-state and scan-shift checks and their faults |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | plan, interface, [integration](doc/integration.rst), design review, protocol models |
| `runs/` | run table and records |

## Tools

The build needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and `rumur` (for
`make model` only). Sign-off is the installed command `signoff`, which the
project needs and does not contain; only its SIGNOFF PASS counts as signed
off. The budget SDC files source its `sdc.tcl` to count port budgets from
the mean clock arrival, so the hand-off SDC needs it too.

`build/` is where every result goes, and it starts empty in CI and in a
clean checkout.

## Test

    make -j 4 ci

runs the function checks of both levels (lock, design, bench, coverage and
mutants), the slice flow through global placement with its
landing and floorplan checks, and the early constraint checks of both
levels, the top's on a netlist synthesized against slice views written from
that placement. `.ci/run` calls it. On two cores each of a shared machine
the slice's function checks took 14 min and the top's 27 min (25 and 54 min
of CPU time), so CI meets its 20-minute aim only with more cores than that.

Outside CI, `make signoff` builds both levels to GDS, runs `signoff` on each
with `--record` and runs the project's own checks (`make own-checks`):
the slices-off, store BIST, control-output and test-mode runs, the scan shift through
every chain (`make check-scan-slice` in Icarus, `check-scan-top` in
Verilator), flat timing across
both levels (`make check-flat-timing`), and the SLVT, clock, idle-power and
combined-IR figures (`make check-metrics`). `make handoff` (or
`handoff-slice` and `handoff-top` alone) gathers each level's GDS, LEF,
Liberty at SS, TT and FF, the slice's latency files, netlist, SPEF, SDC by
mode, the top's UPF, the level's last sign-off setup and hold reports by
mode at SS and FF and its IR-drop results, with a manifest naming the
commit; a level without a sign-off run is not handed off. `make model` runs
the protocol models.
