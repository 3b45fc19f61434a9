# Babax-HSU

Babax-HSU is the hierarchical stencil unit of a desktop GPU's depth backend,
in ASAP7 at 1.0 GHz. Eight hardened stencil slices (`hsu_slice`) each apply the
stencil test and operation to 16 samples per clock, keeping 8x8-tile summaries
in a flop cache so that most quads need no sample reads. They sit on the
switched supply VDD_SW around the top (`hsu_top`), which holds the summary
store of eight 256x64 SRAMs, the bank crossbar, the L2 port, the APB register
file, the power sequencer, the isolation clamps and the store's BIST.

<img src="runs/images/top_place_124.png" width="480" alt="hsu_top placed with eight slices and the spine of SRAMs">

The picture is the top placed on the slice's placed views (run top-124):
eight slices in two rows, the spine of eight SRAMs between them, and the east
column.

## Targets

Figures come from the runs named in `runs/index.rst`, on commits up to
this README's. Nothing is signed off. The slice has been through scan
stitching, clock tree, repair and global route; the top is placed only,
because its global route still overflows.

| target | limit | measured | run | state |
|---|---|---|---|---|
| setup and hold in func, func_off, shift at SS and FF | met | slice after global route: WNS -43.3 ps at SS, +107.4 ps at FF, hold +22.1 ps at SS and +0.15 ps at FF (flow estimate); top placed: -186.0 ps at SS, hold not run | slice-first-pass, top-l2-skid | open |
| SLVT share of cells | at most 28% | 0.00% (RVT and LVT only) | own-checks | met on the slice's routed database and the placed top |
| idle standard-cell power | at most 15% of full load | slice 12.57% (1.21 mW against 9.62 mW at SS) | own-checks | slice met; top not run |
| static IR drop, VDD and VDD_SW | at most 3% at 1.25x peak | top alone estimated at 4.14% and 2.06% on the first floorplan | top-provisional | open |
| slices-off four-state run | no unknown at top flops or outputs | 0 unknowns on RTL and on the synthesized top | `make check-slices-off` | open until the final netlist |
| store BIST on the final netlist | passes | passes on RTL in the bench | bench `+test=registers` | open until the final netlist |
| throughput | at least 126 samples per clock | 128.00 | bench `+test=workload` | met on RTL |
| slice cells | ceiling 48,000 | 53,875 after synthesis (48,795 without buffers and ties) | slice-8 | open |
| top cells | ceiling 32,000 | 36,617 placed on the 124 um slice | top-124 | open |
| top global route | no overflow | 149,629 (M3 105,184) | top-124 | open after three attempts |

## Closed and open

Closed: the interface note, the plan and the review table; both Murphi
models (`make model`); the bench, which passes all 12 runs at both levels
with mutants passing at the top and coverage at 99.8% of lines and
branches; the slices-off run, the control-output check and the test-mode
check; scan stitching with a shift simulation that passes through all four
slice chains and all 21 top chains from random state (run own-checks); the slice through global route with no overflow.

Open:

- The slice's setup after the tree (-43.3 ps): the worst endpoints are the
  enables of the clock gates that synthesis inserts, which see the clock
  about 166 ps before their flops (run slice-first-pass). Its skew and
  insertion delay (134 ps, 440 ps) miss the project's own limits.
- The slice's detailed route, GDS, routed views and its whole `signoff` run.
  The first detailed route was stopped by the machine's memory limit, and
  the second was running when this README was written.
- The top's global-route overflow. Regions for the banks and slices made it
  worse (565,318), and a lower density with routability-driven placement
  did not help (207,281). Routes cannot turn over a slice, because the
  slices block M1 to M6 and M7 is vertical, and the floorplan moves north
  and south pins up to 15 um off their slice pin's track (run
  top-place-density). The top's placed timing (-186.0 ps) is on inputs that
  cross the near row of slices to the far row.
- The top's clock tree: on views of the slice's own tree the builder clocks
  the slices too late to cover their hold, and hold repair stops after
  9,575 buffers (run top-clock-tree-views). The top's routing, GDS and
  `signoff`; the combined IR drop and the flat timing, which need both
  levels routed; the top's idle power.
- Both levels' cell counts against their ceilings.
- RTL freeze is not declared: the gates' enables and the top's routes may
  still call for RTL changes.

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
| `doc/` | plan, interface, design review, protocol models |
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

runs the function checks of both levels (lock, design, bench and coverage,
and mutants at the top), the slice flow through global placement with its
landing and floorplan checks, and the early constraint checks of both
levels, the top's on a netlist synthesized against slice views written from
that placement. `.ci/run` calls it.

Outside CI, `make signoff` builds both levels to GDS, runs `signoff` on each
with `--record` and runs the project's own checks (`make own-checks`):
the slices-off, control-output and test-mode runs, the scan shift through
every chain (`make check-scan-slice` in Icarus, `check-scan-top` in
Verilator), flat timing across
both levels (`make check-flat-timing`), and the SLVT, clock, idle-power and
combined-IR figures (`make check-metrics`). `make handoff` gathers each
level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and the top's
UPF. `make model` runs the protocol models.
