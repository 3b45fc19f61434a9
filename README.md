# Babax-HSU

Babax-HSU is the hierarchical stencil unit of a desktop GPU's depth backend,
in ASAP7 at 1.0 GHz. Eight hardened stencil slices (`hsu_slice`) each apply the
stencil test and operation to 16 samples per clock, keeping 8x8-tile summaries
in a flop cache so that most quads need no sample reads. They sit on the
switched supply VDD_SW around the top (`hsu_top`), which holds the summary
store of eight 256x64 SRAMs, the bank crossbar, the L2 port, the APB register
file, the power sequencer, the isolation clamps and the store's BIST.

<img src="runs/images/top_spine_tracks_place.png" width="600" alt="hsu_top placed on the spine sized on the router's tracks, eight slices in two rows and the SRAM pairs between them, bank and slice groups coloured">

The picture is the top placed on the spine sized on the router's tracks
(run top-spine-tracks): two rows of four slices, the 104.49 um spine between
them with a pair of SRAMs and its bank logic under each column, each slice's
spine logic in its coloured strip along its pin edge, and the east column.

## Targets

Figures come from the runs named in `runs/index.rst`, on the flow of
commits up to 8241a1e, the slice RTL of a3b79aa (frozen) and the top RTL of
dc1635d. Nothing is signed off yet: neither level has a GDS or a whole
`signoff` run. The slice has run to global route and through one pass of its
detailed route; the top has been placed on its resized floorplan and routed
globally there, and its trunk tree has run on a scratch placement.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup and hold in func, func_off, shift at SS and FF | met | slice after global route: WNS -42.12 ps, TNS -1.20 ns at SS, hold +36.27 ps at SS and -7.96 ps at FF (flow estimate); top placed on the corrected slice views: -414.52 ps, TNS -270.2 ns at SS with ideal clocks | slice-ready-skid, top-place-views | open |
| registers on port paths within 30 ps of their mean | sign-off's clocks check at ASAP7 | slice after global route: 442.2 to 485.8 ps around 460.3 ps at SS, 206.6 to 236.3 ps around 221.5 ps at FF; top's `clk` port registers 107.1 ps above their mean at SS on a scratch placement | slice-ready-skid, top-clock-trunk | slice met in the flow; top open |
| slice and top registers across a slice boundary within 30 ps | the plan's window, SS and FF | 2.5 to 9.7 ps at SS and -0.9 to +4.9 ps at FF after the tree on the resized floorplan, before repair | top-place-views | met in the flow before repair |
| SLVT share of cells | at most 28% | 0.00% (RVT and LVT only) | own-checks | met on the earlier routed slice and placed top |
| idle standard-cell power | at most 15% of full load | slice 12.57% on an earlier tree | own-checks | not measured on the new tree; top not run |
| static IR drop, VDD and VDD_SW | at most 3% at 1.25x peak, SRAMs at 3 mW | top alone estimated at 4.14% and 2.06% on the first floorplan | top-provisional | open |
| slices-off four-state run | no unknown at top flops or outputs | 0 unknowns and the regulator handshake in order on RTL and on the synthesized, placed and stitched top | top-isolation-bist | open until the routed netlist |
| control outputs known after reset | no unknown | 0 unknowns on the top and slice RTL, `l2_req_write` now reset | `make check-xcheck` | met on RTL |
| store BIST on the final netlist | passes | passes on all eight banks and flags exactly the banks with a stuck bit, on RTL and on the synthesized, placed and stitched top | top-isolation-bist | open until the routed netlist |
| throughput | at least 126 samples per clock | 128.00 | bench `+test=workload` | met on RTL |
| mutants | at least 85%, control at least 70% | slice 30 of 30 (100%), control 19 of 20 (95%); top 29 of 30 (96.7%), control 18 of 20 (90%) | function runs of both levels on 79374b0 | met; survivors listed below |
| slice cells | at most 1.5 x 48,000 (size_ratio) | 54,158 after synthesis, 1.13 x | slice-ready-skid | within the ratio |
| top cells | at most 1.5 x 32,000 (size_ratio) | 36,617 placed on the 124 um slice, 1.14 x | top-124 | within the ratio |
| slice detailed route | no marker | 29,574 after the first pass, not finished | slice-ready-skid | open |
| top global route | no overflow | 4,171 on the resized spine with M7 open over the slices | top-place-views | open |

## Closed and open

Closed: the interface note, the plan and the review table (DR-1 to DR-25,
SR-1 to SR-6 and the model and bench findings); both Murphi models
(`make model`); the bench at both levels, with back-pressure in eight
`ready` patterns on every port that it drives, a stall on each port's first
transfer after every reset and hold assertions on every valid/ready port of
the top (`+test=backpressure`), coverage at 100% of the slice's lines and
branches and 99.8% of the top's, and mutants at both levels (function runs
on 79374b0); the slices-off, control-output and test-mode runs on RTL, and
the slices-off and store BIST runs on the placed top (run
top-isolation-bist); the integration note; scan stitching,
with the slice's shift in Icarus and the top's through all 21 chains in
Verilator in under five minutes (run top-scan-shift); the slice's pin slots
and the top's floorplan from its wire counts, with their checks and faults.

Open:

- The slice's first full pass (run slice-ready-skid). Its RTL gained a skid
  register behind each ready input (DR-28), and its chains are stitched
  after the tree by clock leaf with 578 lock-up latches (run
  slice-scan-leaf), which cut the hold buffers from 7,140 to 1,049. After
  global route it has no overflow, hold at FF misses by 7.96 ps and setup
  at SS by 42.12 ps on the rasterizer inputs, whose port registers sit on a
  branch that 5% OCV moves 44 ps early at SS and 57 ps late at FF against
  the budget's reference. The first pass of its detailed route left 29,574
  markers in 1 h 39 min and the second ran too slowly to finish, so global
  route now sends more wire up to M5 and M6 (M6 8.9% to 17.0%), and the
  detailed route on that database has not finished. The ECO stage, GDS,
  final views and the whole `signoff` run follow it in `make signoff-slice`.
- The top's global route, now run up to M8 with M8 closed so that M7 keeps
  its tracks over the slices (DR-26, run top-m7-range: 367,111 to 54,259 on
  one placement), and with the spine sized on the router's tracks (DR-27,
  104.49 um, run top-spine-tracks), still overflows by 4,123, 1,316 of it
  over one bank's SRAM where only M6 crosses.
- The top's clock tree has a trunk along the spine (run top-clock-trunk,
  307 hold buffers after it on a scratch placement). In the flow on the
  resized floorplan it puts the top's registers 830.5 ps after the port at
  SS and every slice boundary within 9.7 ps at SS and 4.9 ps at FF (run
  top-place-views), but the top's `clk` port registers still spread up to
  86.4 ps above their mean, and repair after the tree has not finished.
- The top's setup (run top-place-views, ideal clocks): the south slices'
  inputs detour through the east column because the port buffers are not
  held in the spine strips (-414.52 ps), the crossbar's SRAM inputs miss by
  200 ps, an arbiter's grant reaches the far requester's skid register in
  the same cycle (-202.95 ps), and the L2 engine's spine request and the
  `dc_wr_` outputs miss by about 200 ps. The slice views were also wrong in six ways, so every top
  figure before run slice-view-timing misjudged the slice boundary (the
  clock port's driving cell in every arc, no OCV in the check arcs, the
  clock-tree path over every register rather than the port registers).
  Inputs and latest outputs now agree with the slice's own timing within
  6 ps. The earliest output arrival is still 12 to 34 ps late in the view,
  so hold at top registers behind slice outputs is optimistic by that much
  until flat timing judges it.
- Detailed route, GDS and a whole `signoff` run at the top; the combined IR
  drop and flat timing need both levels routed.
- The slices-off check now drives the slice outputs unknown from time 0 and
  fails on this RTL and on its synthesized and stitched netlists. The
  isolation registers reset synchronously, so until the first clock edge of
  `rst_n` the clamps pass the unpowered slices' unknowns to the slice ports
  and into the spine's unreset skid entries (slices-off run notes, Case
  caught). The power sequencer has no time-out on the regulator's handshake.
- Mutant survivors, from the function runs on 79374b0, judged on the RTL
  with the skid registers:
  - Slice, `hsu_slice_queue.sv:269`, slot 11's load of `beats` from the
    forward held off. It differs only when a read response and a forward
    reach one slot in the same cycle. A forwarded quad sends no read, and a
    slot that reads is reused only once its response has arrived, so this
    cannot happen, and it never does in the bench's runs. Equivalent by
    reading.
  - Top, `hsu_slice_queue.sv:180`, `head_filled` stuck at 0 in
    `head_forward`. `fwd_ready` already requires the slot not to be filled.
    Equivalent by reading.
  - Top, the test pin of slice 1's queue gate stuck at 1, and slice 7's
    lanes gate enable stuck at 1. Each keeps a clock group running in idle
    cycles. With both gates held open in every slice all 12 runs pass, and
    in the back-pressure, storm and flush runs every slice output (each
    `valid`, `ready` and `ctl_` output, and each payload under `valid`)
    stays the same cycle by cycle. Only the `pm_` and `dc_wr` payload moves
    while its `valid` is low, because the registers behind the gate reload
    in idle cycles. The interface leaves payload free while `valid` is low,
    and the RTL moves it hundreds of times in a run anyway. What remains is
    clock power, which no RTL test sees.

  The slice's earlier survivor in the merge's AND mask (`beat_and` bit 7
  stuck at 0) is caught by the sweep run's mask check.
- The slice's RTL is frozen at a3b79aa (skid registers behind the ready
  inputs, DR-28); after it a slice RTL change needs a reason from a report,
  a review finding or a failing test. The top's RTL is not frozen yet: that
  follows the top's routed timing.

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
| `signoff/` | sign-off configurations and the locked limits |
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
combined-IR figures (`make check-metrics`). `make handoff` gathers each
level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and the top's
UPF. `make model` runs the protocol models.
