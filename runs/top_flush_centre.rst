Top with the flush and idle ANDs at the spine's middle, third attempt at the route gate (top-flush-centre)
========================================================================================================

The top was built again from synthesis on a new machine with an empty
build folder, on the RTL of 19c5279 (the function of b132c87). Its slice
views come from the slice of run slice-eco-trims, built in the same
session: the placed views for synthesis, floorplan and placement, and the
route stage's views (``views_tree``, written one corner a session) for the
tree and everything after, since the slice's final views did not exist yet
when the top's tree started. Every stage of the top ran at 4 threads up to
the route stage, and its detailed route at 8, each by its own ``make``
command with ``SLICE_TREE_VIEWS=build/flow_slice/views_tree``.

Change
------

Run top-tree-routed placed each slice's stages of ``slices_idle`` and
``slices_flushed`` in its strip, which left the eight-way ANDs into
``slices_idle`` and ``all_flushed`` in the east column (``slices_idle``
-73.39 ps after the tree's repair). Both registers now join the flush hold
in its square at the middle of the spine (``flow/hsu_top/regions.tcl``),
so that the farthest strip is half as far from them. Nothing else in the
top's scripts changed since run top-tree-routed.

Placement
---------

With ideal clocks the placement meets setup at SS (WNS 0.00, TNS 0,
against -6.15 ps in run top-tree-routed), 137,052 um2 of cells with the
macros, 55%. The classes at placement (``place_classes_ss.txt``) are all
positive; the flush hold to a slice pin has +147.94 ps.

.. image:: images/top_flush_centre_place.png
   :width: 700
   :alt: hsu_top placed: two rows of four slices, the spine between them with the SRAM pairs, bank and slice groups coloured, the centre stage in grey and the east column

Tree
----

The tree stage (``flow/hsu_top/clock_tree.tcl``, unchanged) ran from 16:29
to 16:49 UTC:

.. code-block:: text

   trunk: 6 buffers, 4 taps, centre at 314.1 um
   clk_register_tap_0: 360 registers ... clk_register_tap_east: 825 registers
   tree balance stages: 7
   slice registers 186.3 ps at SS and 98.6 ps at FF after the top's before the lead
   lead stage 6, BUFx3_ASAP7_75t_L ahead of clk_register_root: slice registers -8.9 ps at SS and 8.5 ps at FF after the top's
   routed lead round 3, 1 stages: slice registers -0.8 ps at SS and 8.3 ps at FF after the top's
   port registers clk slow: 1731, mean 859.0, from 837.2 to 892.1 ps, 6 more than 30 ps from the mean
   port registers clk fast: 1731, mean 466.1, from 446.4 to 489.8 ps, 0 more than 30 ps from the mean
   centre registers slow: 2646, mean 860.9, from 844.4 to 896.0 ps, 9 more than 30 ps from the mean

The repair stage after it (16:49 to 16:58 UTC) put 265 buffers on scan
inputs and 6 hold buffers, and ended at -68.54 ps at SS (TNS -32.8 ns)
with every ``clk`` port register within 30 ps of its mean at both corners.

Route stage
-----------

The route stage (16:58 to 17:21 UTC) left global route with no overflow
in any region (``route_congestion.rpt.regions.txt`` lists none), 1,900,948
um of wire:

.. code-block:: text

   Total         24854312       3139978           12.63%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 104 buffers in 95 nets.
   [INFO RSZ-0051] Resized 597 instances: 23 up, 0 up match, 0 down, 574 VT
   [INFO RSZ-0032] Inserted 168 hold buffers.
   tns max -13025.89
   wns max -66.65
   ff hold: clk -6.53
   port registers clk slow: 1731, mean 849.3, from 825.1 to 892.2 ps, 7 more than 30 ps from the mean
   port registers clk fast: 1731, mean 456.9, from 440.3 to 479.5 ps, 0 more than 30 ps from the mean

.. list-table:: Route stage on global-route parasitics, three attempts at the gate
   :header-rows: 1

   * - figure
     - top-spine-centre
     - top-tree-routed
     - top-flush-centre
   * - global route overflow
     - 0
     - 0
     - 0
   * - WNS at SS
     - -81.34 ps
     - -74.11 ps
     - -66.65 ps
   * - TNS at SS
     - -45.7 ns
     - -38.6 ns
     - -13.0 ns
   * - hold at SS and FF
     - +39.12, -6.43 ps
     - +40.57, +1.96 ps
     - +40.84, -6.53 ps
   * - ``clk`` port registers outside 30 ps, SS and FF
     - 205, 0
     - 0, 0
     - 7, 0
   * - pins over the 320 ps slew limit
     - 101
     - 53
     - 112 (worst 490.60 ps)

The 100 worst endpoints at SS (``route_setup_ss.txt``) by class:

.. code-block:: text

   class                          endpoints  worst (ps)  endpoint
   port to slice pin (rz_)                2     -66.65   g_slice[5].u_slice/rz_front[2]
   BIST fail flags                        3     -66.20   u_bist.bist_fail[7]
   L2 engine and its centre register     35     -59.53   u_engine_request.req_banks[1]
   L2 port outputs                        2     -54.95   l2_rsp_ready, -48.68 l2_req_valid
   spine register to SRAM                42     -42.72   g_bank[0].u_bank.u_ram/wd_in[38]
   grant into a centre register          14     -37.27   g_slice[7].u_centre_request.req_data[61]
   crossbar owner and arbiter             2     -32.46   u_crossbar.g_requester[8].owner[1]

``slices_idle`` and ``all_flushed`` are no longer among them; the grants
into the centre registers went from -60.25 to -37.27 ps and the SRAM legs
from -54.01 to -42.72 ps, both with the same tree scripts, and what moved
them was not read. The BIST fail flags are new among the worst.

What limits the port paths
--------------------------

The repair stage's report gives the worst ``rz_`` path in full
(``cts_setup_ss.txt``, placement parasitics):

.. code-block:: text

                        840.31  840.31   clock network delay (propagated)
                        500.00 1340.31 v input external delay
     1   24.27  141.24   99.14 1439.45 v rz_front[62] (in)
     1   17.47   34.43   59.37 1498.82 v input1463/Y (BUFx6f_ASAP7_75t_L)
     1    2.43   19.64   67.18 1566.00 v port_repeater_658/Y (BUFx2_ASAP7_75t_L)
                                1566.25   data arrival time
                        438.85 1438.85   clock network delay (propagated)
                        -30.00 1408.85   clock uncertainty
                          0.00 1408.85   clock reconvergence pessimism
                         88.85 1497.71   library setup time
                                -68.54   slack (VIOLATED)

The path inside the top takes 225.7 ps against the plan's 200 ps route
share (99.14 ps of it is the budget's ``BUFx2`` driver into the 24 fF of
the port's M7 wire over the north slice). The rest of the miss is the
derate on the clock: the input delay counts from the register nearest the
mean arrival, whose 840.31 ps of latency carries the 5% late derate, the
slice's clock pin its 5% early derate, and an input delay gets no
reconvergence credit (0.00 above), so about 40 ps of late derate on the
launch and 20 ps of early derate on the capture fall on every port path
into a slice. The plan's budget table leaves 40 ps of margin and counts no
derate on the clock. What would move it: a lower insertion delay at both
levels (each 100 ps less on the reference register gives back about 5 ps
on each side), since the top's registers wait for the slice's own 357.5 ps
of tree through six lead stages (about 186 ps at SS) ahead of the register
root.

Gate
----

Global route has no overflow and the tree is in, but WNS at SS on
global-route parasitics is -66.65 ps against the -50 ps asked. Three
different attempts at its causes have been recorded (run top-spine-centre:
the centre stage; run top-tree-routed: the tree balanced on global-route
wires and the flush hold at the middle; this run: the idle and flush ANDs
at the middle), each of which moved WNS (-81.34, -74.11, -66.65 ps), and
the miss is now set by the derate above. The gate stays open with this
figure in the README and the detailed route went ahead.

Detailed route
--------------

The first detailed route (8 threads, ``flow/scripts/detail_route.tcl`` to
its end) took 3 min for pin access and 28 min for its first pass, and then
stalled:

.. code-block:: text

   pass      0       1      2      3      4      5      6     ...  12     13
   markers   21,625  6,027  5,454  1,913  1,503  1,408  1,350 ...  1,271  1,268
   ended     18:05   18:36  18:44  18:49  18:52  18:55  18:57 ...  19:12  19:19 UTC

   pass 13 by type and layer:
   Metal Spacing M5  213    Short M6  211    Metal Spacing M7  201
   Lef58EolKeepOut M6  189  Metal Spacing M6  124   Lef58CutSpacingTable V6  79
   nets most named: VDD 269, VSS 244, then the slices' instances and port nets
   (rz_front, dc_wr_data, dc_rsp_data)

The markers gather in two bands at y of about 130 and 230 um, the spine's
edges beside the slices' pin edges, where the port routes come down from
M7 through M6 and M5 to the port cells beside the power straps. The run
was stopped after pass 13, which left no database, since from pass 9 on
each pass cleared fewer than 15 markers. The detailed route and the ECO's
route at the top now stop after 4 passes (``TOP_DROUTE_END_ITER``,
b3e0aa2), and the route was started again at 14 threads. The cause at the
pin edges, the power straps against the port routes' vias, was not
changed in this run. A reading of the pass-13 report points at the top's
own grid: the M5 markers name VDD or VSS in 24 nm boxes at y = 131.046 um,
the south slices' pin edge, beside slice pins (``depth_raw``,
``st_rsp_data``), and the slice's abstract carries its supply on M6 only,
so the shapes are the top's M5 straps meeting the slices' M5 pins at the
edge. Stopping those straps short of the pin edges is the next step.

The bounded route (14 threads, 19:23 to 20:13 UTC, 48 min 46 s of
routing) repeated the first run's markers pass for pass and stopped after
pass 4 with 1,503 markers, 1,803,585 um of wire and 625,900 vias:

.. code-block:: text

   pass      0       1      2      3      4
   markers   21,625  6,027  5,454  1,913  1,503

ECO
---

The first ECO on that database (14 threads, from 20:13 UTC) upsized 2
leaf clock buffers over 70 ps at SS, buffered 5 output ports and 1 input
port, then stopped in the setup trim on ``ODB-0368`` when it tried to swap
``port_repeater_658``, a port cell that the flow holds dont_touch. The trim
and the clock-slew fix now leave dont_touch cells alone (4b53873), and the
ECO was started again at 20:27 UTC.

The second ECO read the extracted wires, upsized 2 leaf clock buffers and
100 ``BUFx2`` (hold buffers and input buffers on the BIST fail flags and
the L2 engine's paths among them, none reverted for hold), and stopped in
hold padding on ``RSZ-3017``: a hold miss at slice 0's ``pm_ready`` pin,
where no buffer can go ahead of a macro's pin. Padding now skips a macro's
pin and reports its miss (7b4ee5e), and the ECO was started a third time
at 20:52 UTC.

On the extracted wires of the bounded route the third ECO read WNS
-81.00 ps at SS (TNS -30.7 ns) and hold -50.33 ps at FF
(``eco_before.txt``). It upsized 2 leaf clock buffers over 70 ps at SS
(94.3 and 81.7 ps), buffered 5 output ports and ``scan_en`` (6 loads),
repaired 324 slew violations with 297 buffers, resized 506 cells and
cloned 22 for setup, and padded no hold: all 313 endpoints that miss the
5 ps hold margin are slices' input pins (``rz_``, ``dc_rsp_data``,
``pm_ready``), where no buffer can go ahead of the pin. Padding those on
their driver's side of the net is the next step for hold at the top.
2,699 nets changed.

The third ECO ran to its end (20:52 to 21:58 UTC; its route bounded to
passes 0 to 4). It left 2,054 markers (``eco_drc.rpt``), and on the
extracted wires read back (``eco_after.txt``):

.. code-block:: text

   tns max -18063.93
   wns max -154.70
   worst slack min -47.47
   ss hold: clk 6.59    ff setup: clk 159.62

Setup at SS is worse after the ECO than before it (-81.00 ps), and the
paths that make the -154.70 ps were not read. Hold at FF is -47.47 ps, at
the slices' input pins as before.

Two stages after the ECO failed, and neither was fixed in this run:

- ``make gds-top``: KLayout stopped on ``Duplicate MACRO name: hsu_slice``
  while it read ``hsu_slice_top.lef``. The top's stream reads the slice's
  abstract twice.
- ``make views-final-top``: the views script's pin-edge check, written for
  the slice, stopped on the top's pins ("signal pins on edges {right bottom
  top} and layers {M4 M7}, where one edge and one layer are expected").

The top's stream then named no slice LEF of its own, since KLayout takes
the top's copy beside the DEF, and ``make gds-top`` wrote the top's GDS
(199 MB) from the ECO's database (22:23 UTC). Its DRC and LVS were not
run. The final views still stop on the pin-edge check, so the top has no
final views and no sign-off run yet. The flat timing and the slices-off
and BIST runs on its final netlist wait for those views and did not run.

The picture is the top's final database as the placement picture draws
it: cells, fill and groups, with no wires drawn.

.. image:: images/top_flush_centre_final.png
   :width: 700
   :alt: hsu_top after the ECO: slices, SRAM pairs, coloured groups and fill over the spine and the east column, wires not drawn

Final views and the first whole sign-off run at the top
-------------------------------------------------------

With the views script's pin-strip section limited to the slice (e07089c),
the top's final views were written from this run's final database, one
openroad session a corner, with the routed slice's views under the eight
instances (22:40 UTC on 2026-12-22). The view session read -44.67 ps of hold
at FF. Its input checks kept the writer's values on every input (the
section that takes them again with OCV found no clock on the top's
inputs), which the view's Liberty carries as written.

``signoff run signoff/hsu_top.toml --record -j 6`` then ran on this
database (22:43 to 00:08 UTC; 1 h 25 min, 85 minutes of it DRC on 541 of
2,701 windows). It ended in SIGNOFF FAIL with 13 checks passed:

.. code-block:: text

   PASS  lock, size, design (14 of 14), placement (4 of 4), bench (16 of 16),
         coverage (3 of 3), corners, mutants (2 of 2), constrained, exceptions,
         sdc (30 of 30), levels, goals (2 of 2)
   ERROR rtl, structure, crossings, equiv, gatesim (12 of 13), power, ir
         yosys: Cannot add cell `\clk_register_root' because a signal with
         the same name was already created
   FAIL  macros    lef/hsu_slice: 7 differences from the LEF that the layout was made with
   FAIL  grid      9880 supply pins are on no net of their kind
   FAIL  parasitics  clk_register_root at SS, TT and FF
   FAIL  routing   4 of 35 items; 214 shorts
   FAIL  drc       3 of 16 items (M7.S.2 258, M6.S.1 84, V6.S 62, ...)
   FAIL  lvs       115 shorts
   FAIL  slack     setup/func/SS -0.1547 ns, 859 of 13,332 endpoints, 17.82 ns in all
                   hold/func/FF -0.037356 ns, 254 endpoints; hold/func/TT -0.009561 ns
                   output_setup/func/SS -0.007214 ns
   FAIL  clocks    port_skew/func/SS/clk 0.08921 ns (slice 4's clock_on_q); slew/TT 78.641 ps, 24 pins
   FAIL  electrical  slew/func/SS 987 pins over, worst 0.5727 ns
   ERROR faults    top_strap_pitch (patch context), slices_off_cut_clamp (clean run)
   figures: setup_slack_ns=-0.1547 hold_slack_ns=-0.037356 wire_length_um=1.799e+06
            cell_area_um2=6728.9 synth_cells=35995 bench_samples_per_clock=128

Each failure was read to its cause:

- The tree builder named a net and its driving buffer both
  ``clk_register_root``, which Verilog does not allow (one name space for
  both), so every check that reads the final netlist stopped. The net is
  ``clk_register_root_net`` from 16daeb4.
- global_connect skips do-not-touch instances (ODB-0383 in the ECO's log):
  the 4,940 port cells had their supply pins on no net. The ECO lifts the
  mark while it joins the supplies (16daeb4).
- The top's database holds the slice as the placed slice's abstract less
  its M6 obstruction, which sign-off compares with the routed slice's
  hand-off abstract. ``final_abstract.tcl`` reads the ECO's DEF again with
  the routed slice's abstract (16daeb4); tried on this run's DEF it read all
  407,068 components and 53,212 nets.
- Setup: the worst paths run through 276 BUFx2 that the ECO's repair put on
  long spine nets, where the route stage's repair had used BUFx10 to BUFx24:
  after the ECO's route ``wire42992`` drove 54.4 fF at 448.5 ps into slice
  3's response register (-154.70 ps), and ``wire42981`` 36.7 fF at 246.7 ps
  on the engine grant's leg (-126.3 ps). By class on sign-off's SS figures:
  response registers -154.7 ps (26), engine and its centre registers
  -126.3 ps (205), bank inputs -102.3 ps (69), centre request registers
  -85.0 ps (539), slice input pins -23.0 ps (15), BIST fail flags -6.0 ps (3).
  The top's ECO takes no BUFx2 or BUFx3 from d2772c8.
- Hold: every miss at FF is a slice input pin behind its own port buffer.
  The 254 endpoints have 77 ps (median 129 ps) of setup slack at SS, so
  padding fits. The ECO now puts the hold cell ahead of the port buffer
  (cec9f8c).
- Routing, DRC and LVS: the route and the ECO's route stop after pass 4,
  and most markers lie along the slices' pin edges (see above); the strap
  ends are taken back from 16daeb4.
- Clocks: slice 4's clock-enable register is one of sign-off's 388 port
  registers and 89 ps early; the flow balances its own set of 1,731 and
  leaves it out. 24 clock pins pass 60 ps at TT. Neither was worked on.
- Faults: the strap-pitch patch's context was brought up to date, and the
  cut-clamp fault runs on the routed top's flat netlist, since the
  slices-off probes name flops from the top down and the synthesized
  netlist keeps the arbiters as modules (7002a2f).

Every failing item stands in ``signoff/pending`` with its figure. The
slices-off and BIST runs on this run's final netlist did not run, since
Icarus refuses the same name clash (``'clk_register_root' has already been
declared in this scope``).

Flat timing
-----------

``make check-flat-timing`` for func at SS and FF (``FLAT_BUILD`` of its
own, one thread a session) on this run's final views, with the routed
slice's netlist and SPEF under every instance. Both sessions fail, as they
must on this netlist: 196 messages from ``read_spef`` and the driver of
``clk_register_root`` not annotated, from the same name clash. Their
figures:

.. code-block:: text

   FIGURE flat_func_ss_setup_wns_ps -439.1     FIGURE flat_func_ff_setup_wns_ps -0.6
   FIGURE flat_func_ss_hold_wns_ps 28.3        FIGURE flat_func_ff_hold_wns_ps -35.9
   FLAT into slices hold -35.9 ps at g_slice[4].u_slice/u_reset_sync.stage1$_DFF_PN0_/RESETN (FF)

The hold figure at FF (-35.9 ps into the slices) is within 1.5 ps of the
top's own sign-off (-37.36 ps at a slice input pin). The setup figure at SS
is not comparable: the functional SDC gives the chain inputs ten cycles by
naming each slice's scan inputs as endpoints, which flat they are not
(STA-1551), so slice 0's chain leg was timed at 1 ns and ends at an SI pin
with -439.1 ps. The flat script sets the same multicycle through those pins
from f9e3454. A second SS session to confirm it was stopped: a flat session
holds about 18 GB, and two of them beside the top's detailed route of run
top-strap-ends had the route killed by the out-of-memory killer. The shift
and func_off sessions did not run.
