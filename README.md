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

The slice is signed off: `signoff run` on the slice built by make from
8eb7061 (run slice-eco-trims, records at 7e805ea and after) ends in
SIGNOFF PASS with 28 checks. The top is not signed off. Its first whole
`signoff run` (run top-flush-centre, recorded at fcaeb15) ended in SIGNOFF
FAIL with 13 checks passed. The top was then built again by `make` from
the committed flow of 3ef6461 on the routed slice's views (run
top-strap-ends, record at f248d67): its detailed route ends with no marker,
hold is met at every corner, and the slices-off and store BIST runs pass
on its final netlist; a sign-off run without drc ends in SIGNOFF FAIL with
11 checks passed, on setup at SS (-86.33 ps), slew, IR, clocks and
shorts, each in `signoff/pending`. Its gate for detailed route (WNS at SS
at least -50 ps on global-route parasitics) was missed three times, last
at -66.65 ps (-82.22 ps in run top-strap-ends). Figures come from the runs
named in `runs/index.rst`. The whole design's RTL is frozen at 19c5279 (the
slice's RTL of a3b79aa, the top's of b132c87, comments since).

| target | limit | measured | run | state |
|---|---|---|---|---|
| slice setup at SS | met (0 ps, 5% OCV) | sign-off +0.45 ps at SS (TT +88.02, FF +130.18 ps) | slice-eco-trims, sign-off on 8eb7061 | met |
| slice hold at SS and FF | met | sign-off +1.49 ps at FF, +25.20 ps at SS (shift +2.23 ps at FF) | slice-eco-trims, sign-off on 8eb7061 | met |
| slice port registers near their mean | sign-off's clocks check | passes; port-register skew 20.8 ps at SS | slice-eco-trims, sign-off on 8eb7061 | met |
| slice clock-pin slew at TT | at most 60 ps (sign-off's clocks check) | 57.5 ps, none of 11,794 pins over | slice-eco-trims, sign-off on 8eb7061 | met |
| slice global route | no overflow | 0 | slice-eco-trims (as slice-register-balance) | met |
| slice detailed route, DRC and LVS | no marker | router 0 after the ECO's 5 passes; sign-off routing, drc and lvs pass | slice-eco-trims, sign-off on 8eb7061 | met |
| slice static IR drop | at most 1.2% | 1.02% (6.46 mV) on VDD, 0.83% on VSS, at 12.6 mW | slice-eco-trims, sign-off on 8eb7061 | met |
| slice idle standard-cell power | at most 15% of full load | 10.39% (1.297 of 12.480 mW) | `scripts/idle_power.sh` on the ECO of 8eb7061 | met |
| slice SLVT share | at most 28% | 2.90% (1,627 of 56,169 cells) | `scripts/slvt_share.tcl` on the ECO of 8eb7061 | met |
| slice die area | at most 15,561 um2 (locked goal) | 124.74 um square, 15,560 um2 (sign-off goals check) | slice-eco-trims | met |
| top gate for detailed route | WNS at SS at least -50 ps on global-route parasitics, no overflow | -66.65 ps, TNS -13.0 ns, no overflow | top-flush-centre | open after three attempts |
| top setup at SS | met (0 ps, 5% OCV) | sign-off -86.33 ps, 665 of 13,332 endpoints (-154.70 ps in top-flush-centre) | top-strap-ends, sign-off without drc | open |
| top hold at SS, TT and FF | met | met at every corner, worst +4.98 ps (-37.36 ps at FF in top-flush-centre) | top-strap-ends, sign-off without drc | met in that run |
| top detailed route | no marker | 0 after the route's 9 passes; 41 after the ECO's route, in the bank logic | top-strap-ends | open |
| top routing shorts and LVS | no short | 27 core M6 straps over the slices, 7 lvs shorts (VDD to VSS through slices 0 and 1); the grid now cuts those straps (16e5201), not built yet | top-strap-ends, sign-off without drc | open |
| top DRC | no marker | not run on top-strap-ends; 13 rules failed in top-flush-centre | top-flush-centre, sign-off at fcaeb15 | open |
| top clocks | sign-off's clocks check | port-register skew 63.2 ps at SS (one register), 22 clock pins over 60 ps at TT (74.3 ps) | top-strap-ends, sign-off without drc | open |
| top slew | at most 320 ps | 713 pins over at SS, worst 465 ps | top-strap-ends, sign-off without drc | open |
| top static IR drop | at most 1.2% | VDD 2.79%, VSS 2.98%, VDD_SW 1.61% at 162.4 mW | top-strap-ends, sign-off without drc | open |
| combined static IR at 1.25 x peak | at most 3% | VDD 3.49%, VDD_SW 3.29% | `scripts/combined_ir.py` on slice-eco-trims and top-strap-ends | open |
| slices-off and store BIST on the final top netlist | pass | both pass (0 unknowns; BIST fails exactly the banks with a stuck bit) | top-strap-ends | met |
| top die area | locked goal | passes (sign-off goals, 2 of 2) | top-flush-centre, sign-off at fcaeb15 | met |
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
(DR-34, run top-tree-routed); the slice signed off, SIGNOFF PASS on the
ECO of 8eb7061 with its hand-off (run slice-eco-trims).

Open:

- The slice is signed off (run slice-eco-trims), with thin margins:
  setup at SS +0.45 ps on `rz_rmask[6]`, still behind a repair-stage
  `HB4xp67` hold cell, and hold at FF +1.49 ps. Its ECO now upsizes or
  splits leaf clock drivers whose pins pass 70 ps at SS (a stand-in for
  60 ps at TT), makes hold cells on failing paths smaller where hold keeps
  8 ps, and buffers input ports. Any change to the slice needs its
  sign-off again, and flat timing (hold inside a block reads a few
  picoseconds worse flat) has not run.
- The top (issues: top routed and signed off; closure). Run top-strap-ends
  (record at f248d67) is the top built by `make` from committed files
  (flow of 3ef6461) on the routed slice's final views. Taking the top's M5
  and M7 straps back from the slices' pin edges let the detailed route end
  with no marker after 9 passes, where run top-flush-centre's stalled at
  about 1,270. After the ECO (no BUFx2 or BUFx3 in its repair, hold cells
  ahead of the slices' port buffers) hold is met at every corner at
  sign-off, and setup at SS is -86.33 ps (665 endpoints): the response
  registers (-86.3 ps), the SRAM inputs (-82.3 ps) and the slices' input
  pins (-80.8 ps, 301 endpoints). On the port paths about 60 ps of 5%
  derate on the clock's insertion is not in the plan's budget (run
  top-flush-centre); a lower insertion delay at both levels is the lever,
  and the register tree's balance at SS on extracted wires (263 of 1,731
  port registers more than 30 ps from their mean, none at FF) was not
  worked on. Open as well: static IR (VDD 2.79%, VSS 2.98%, VDD_SW 1.61%,
  worst at the clock trunk in the middle of the spine) and the combined
  figure (3.49% and 3.29%); 713 slew pins; 22 clock pins over 60 ps at TT;
  one port register 63.2 ps early; 41 markers after the ECO's route in the
  bank logic; and the core grid's M6 straps over the slices, which
  sign-off found as 27 routing shorts and a VDD to VSS short in lvs. The
  grid now cuts them (16e5201, checked on the floorplan only), so the next
  top build starts from the grid stage. drc, mutants, coverage and faults
  did not run on run top-strap-ends (all eight faults are caught in an
  `--only faults` run on it). Flat timing at SS and FF on it (a session
  holds about 18 GB) reads hold at FF -5.5 ps, about 10 ps below the two
  levels' own, and setup at SS -118.6 ps against -80.8 ps at the top for
  the same slice input pin, where the derate falls on both whole clock
  paths. That path also shows a weakness of the ECO's new hold padding:
  it stacked three HB1xp67 ahead of a port buffer, the first at 334 ps of
  input slew, adding 145.7 ps at SS where its table counts 35 ps each;
  the 301 slice input pins that miss setup at SS come from it. The func_off
  and shift flat sessions did not run.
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
