Top with the gates on taps of their own (top-gate-taps)
========================================================

This run takes up the cause that run top-engine-hold left at its route
stage: the top's 46 clock gates hung unbuffered on their columns' register
tap nets. The RTL is that of b934f42 (46 top clock gates, the register
file's reset mends); the synthesis, floorplan, grid, scan, placement and
stitch databases are run top-engine-hold's (the engine requester held in the
centre box, b17010a). The slice is run top-reset-mends' (SIGNOFF PASS). The
flow change is 81737bc (``flow/hsu_top/clock_tree.tcl``); the ECO's route
takes 14 passes (154afa7).

Tree
----

The tree stage now takes the top gates off the register root into gate
taps of their own, one for each column's gates: 4, 9, 23, 7 and 3 gates
(columns 0 to 3 and the east column), each a ``BUFx12f`` at its gates'
centroid, fed from the net that feeds the column's register tap. The
builder grows a tree from each gate tap to its gates and one below each
gate, as before. The tree balance counts each gate as a tree of its own,
by the mean clock arrival of all its registers, and brings every register
tree and every gate's registers to the latest of them with single-load
stages ahead of the register tap or of the gate's clock pin; the routed
balance on global-route wires does the same. The latest on the M5 estimate
was ``u_l2_engine.u_data_gate`` (444 registers at the east edge): the
register taps stood 76 to 182 ps and the other gates 50 to 162 ps before it
at SS.

A first attempt put in one stage at a time with a trial of six cells, as
the balance of the five register trees did before. It took about 30 s a
stage on this design (an estimate of the parasitics, 7.5 s, and a full
timing update, 6.5 s, measured on a copy of the tree database), and the
gates wanted some 300 stages, so it was stopped after 25 minutes. The
balance now goes by rounds: each round reads every tree once and puts
ahead of each tree that is early at both corners four fifths of the stages
that the nearer corner's lead takes, at the delay that the tree's last
stages added. A second attempt counted a tree's first stage at its own
delay; a first stage also takes the gate's clock pin off a long net and
adds little, and five grant gates and bank 4's ended 70 to 100 ps late at
SS, so it was stopped too. A stage now counts at least 12 ps at SS and
6 ps at FF. The committed balance put 261 stages in four rounds, and left
the trees within -26.3 to +9.5 ps of the latest at SS.

The tree stage (``make NUM_CORES=14``, 22:00 to 22:22 UTC) then read, in its
log:

.. code-block:: text

   tree balance round 1: 50 stages ahead of 50 trees
   tree balance round 2: 154 stages ahead of 49 trees
   tree balance round 3: 45 stages ahead of 27 trees
   tree balance round 4: 12 stages ahead of 12 trees
   global route, before the routed balance:
   port registers clk slow: 1739, mean 829.5, from 801.5 to 880.2 ps, 83 more than 30 ps from the mean
   centre registers slow: 2646, mean 833.9, from 809.5 to 883.6 ps, 146 more than 30 ps from the mean
   trunks 24, SRAM 8, branch copies 7, tree balance 261, SRAM balance 2, slice balance 5, lead 3 and routed balance 208 buffers
   port registers clk slow: 1739, mean 858.2, from 841.6 to 901.5 ps, 7 more than 30 ps from the mean
   port registers clk fast: 1739, mean 468.0, from 453.7 to 514.7 ps, 2 more than 30 ps from the mean
   centre registers slow: 2646, mean 861.4, from 839.8 to 894.5 ps, 4 more than 30 ps from the mean
   centre registers fast: 2646, mean 465.6, from 450.5 to 486.3 ps, 0 more than 30 ps from the mean

against run top-engine-hold's last lines: port registers 871.7 to 922.9 ps
at SS (2 beyond 30 ps of the mean) and 459.9 to 525.7 ps at FF (25), centre
registers 870.1 to 934.4 ps (98) and 459.6 to 531.0 ps (155).

Route stage
-----------

The repair after the tree (22:22 to 22:26) and the route stage (22:26 to
22:51) ran with the flow otherwise unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - top-engine-hold
     - top-gate-taps
   * - WNS and TNS at SS after the tree's repair (placement parasitics)
     - -81.05 ps, -48.18 ns
     - -90.10 ps, -39.63 ns
   * - hold at SS and FF after the tree's repair
     - met, -4.24 ps
     - +19.91 ps, +8.38 ps (192 hold buffers)
   * - WNS and TNS at SS, route stage (global-route parasitics)
     - -175.86 ps, -182.53 ns
     - -139.30 ps, -40.50 ns
   * - hold at SS and FF, route stage
     - -52.51 ps, -93.32 ps (307 hold buffers)
     - +24.43 ps, -7.30 ps (394 hold buffers)
   * - global-route overflow
     - none
     - none

A probe on ``route.odb`` with global-route parasitics (each gate's clock pin
and the mean of its registers' clock pins, the same ``/var/cache`` script as
in run top-engine-hold) reads every gate's registers at 837.7 to 881.7 ps at
SS and 447.1 to 481.2 ps at FF, where run top-engine-hold read 748 to
1,004 ps at SS. The gates' clock pins come at 724 to 790 ps at SS.

The stage's worst setup endpoints are now of two kinds:

- ``l2_rsp_ready`` and ``l2_req_valid`` (-139.30 and -137.05 ps against
  their output budgets), both from ``u_core_reset.rst_n_sync``, whose
  path runs through five buffers of the reset's fan-out, one of them a hold
  buffer (66 ps), before an ``OR3`` and the port buffer.
- the skid registers of slice 6's centre requester (-124.58 ps at
  ``skid_data[19]``), from the engine requester's ``req_banks[1]`` through
  three hold buffers in a row (150 ps) on the bank select's net and the
  grant's arbiter. The tree's repair put 192 hold buffers in where run
  top-engine-hold's put one (its setup misses left no room), and the ones
  on the bank select's net serve the SRAMs' inputs and sit ahead of the
  grant's loads too.

The slew report names signal pins (``B1`` of nine cells at 577 to 592 ps),
no clock pin.

Detailed route
--------------

``make NUM_CORES=14`` ran the detailed route from 22:53 to 00:17 UTC on the
route stage above, although the stage missed the gate for detailed route
(-139.30 ps against -50 ps), so that the tree's mend could reach a routed
database in this session. Its markers by pass were 24,054, 6,795, 6,585,
1,832, 1,189, 1,001, 710, 609 and 388 (run top-engine-hold: 24,653 to 427).
Of the last 388, 370 lie in x = 300 to 350 um, y = 150 to 200 um, bank 4
and 5's logic column, as in every earlier top run. On the extracted wires
before the ECO (``eco_before.txt``):

.. code-block:: text

   tns max -53034.17
   wns max -109.26
   ss hold  clk  -16.85        ff hold  clk  -8.29
   _32677_/C2   320.00  546.01  -226.01 (VIOLATED)   worst slew at SS

against run top-engine-hold's -161.14 ps, -134.33 ns and hold -34.91 ps at
SS and -67.25 ps at FF.

.. image:: images/top_gate_taps_detail_route.png
   :width: 600
   :alt: hsu_top after this run's detailed route: two rows of four slices, the spine with its SRAM pairs and bank logic, the centre stage in grey over the third column, the L2 engine's group at the east edge

The detailed route's layout (``flow/hsu_top/image.py`` on a DEF written
from ``detail_route.odb``), before the ECO.

ECO
---

The ECO (``make NUM_CORES=14``, from 00:17 UTC) read the clock on the
extracted wires faster and wider than the tree stage's global route had:
the ``clk`` port registers at 670.7 to 774.4 ps at SS (mean 727.4 ps, 362
beyond 30 ps of it) and 351.1 to 400.4 ps at FF (none beyond), against
841.6 to 901.5 ps at the tree stage. Its balance of the port registers on
the extracted wires removes only the tree builder's ``delaybuf_*`` cells
and found none to remove; it did not change the spread. It made 8 leaf
gates ``ICGx8DC``, upsized 8 clock leaves (none split), and its repair took
WNS from -109.26 ps to -82.89 ps and TNS to -7.52 ns (467 endpoints), the
worst at slice 4's response pins (``rz_cover[13]``) from their ports. Its
hold rounds padded 25 and 1 endpoints, none without setup room, and sized
13 buffers ahead of macro pins (run top-engine-hold: 743, 114 and 14
padded, 178 without room). It changed 2,604 nets (run top-engine-hold
6,061), and its route of every net started at 00:27.

The same probe on ``detail_route.odb`` with its extracted wires
(``detail_route.spef``) places the spread: the east column comes early. The
east register tap's registers read 678.5 ps at SS, the L2 engine's data
gate's 686.8 ps, its request skid gate's 697.0 ps and the command sync's copy
gate's 680.3 ps, where the other register taps read 730.7 to 748.4 ps and
the other gates 722.9 to 767.7 ps; at FF the east groups read 353 to
361 ps against 366 to 394 ps. The east column hangs on the longest run of
the trunk, whose wire the global route's parasitics (on which the tree
stage balances) make slower than extraction does.

The ECO's route of every net went 29,678, 12,348, 12,198, 6,941 and 5,704
markers in its first five passes (00:27 to 02:02; run top-engine-hold:
35,394 to 7,809; the detailed route of this run: 24,054 to 1,189), at 12 to
28 minutes a pass. Its report after the fifth pass (``eco_drc.rpt-5.rpt``)
puts 4,770 of its 5,325 markers in x = 300 to 350 um, y = 150 to 200 um,
bank 4 and 5's logic column, and 544 more just north of it. Only 20 of the
191 clock nets with a non-default rule have a pin there, so the clock's
rule is not what fills the spot. The next three passes went 5,325, 5,137
and 4,640 (to 02:33), some 8% a pass, so the route will end far above run
top-reset-mends' 747 markers. It was left to run, followed in the same
script by the GDS and the final views, and the project's light checks on
its netlist after them. Its next passes went 4,399, 3,931 and 3,184 (to
03:50), at 12 to 25 minutes a pass, and its twelfth pass was still running
at 04:19, so the session's end stops it before its final database is
written. No
sign-off was started: it could not end before the session does, and a run
empties the sign-off folder whose run top-reset-mends results
``signoff/pending`` cites.

What this run leaves for the next
---------------------------------

- The tree's mend stands (81737bc): every gate's registers within 44 ps of
  each other at SS on global-route wires, hold nearly met at the route
  stage, and an ECO that padded 26 endpoints where run top-engine-hold's
  padded 871.
- If the ECO's route ends, its final database, GDS and views are in the
  build folder; the whole sign-off and the project's own checks are then
  to run on them, and the hand-off moves only if the sign-off shows this
  run no worse than run top-sram-grid.
- Bank 4 and 5's logic column is the router's bottleneck in every pass of
  every top route, and worse after the ECO than after the detailed route
  (4,770 markers there after five passes against the detailed route's 370
  at its end). Its tracks, not the clock, are the next mend.
- On the extracted wires the east column's registers come 40 to 50 ps
  before the others at SS, since the tree stage balances on global-route
  parasitics that make the long east run of the trunk slower than it is.
  The ECO's balance on extracted wires removes only ``delaybuf_*`` cells,
  and the top sets no ``clock_balance_buffer``, so it leaves the spread.
- The route stage's setup misses: the output budgets of ``l2_rsp_ready``
  and ``l2_req_valid`` from the core reset's fan-out, and the tree's hold
  buffers on the engine's bank select ahead of the grant.
- The ECO routes every net again. Run top-engine-hold left open why an ECO
  that keeps the unchanged wires failed on the top but not on
  OpenROAD-flow-scripts' ``gcd``, and guessed at the incremental global
  route. On the same ``gcd`` (a scratch build), 20 buffers put in under
  ``global_route -start_incremental``, legalized, and routed after
  ``global_route -end_incremental`` with every other wire kept (348 of 451
  nets kept their wires, every net had guides) ended with 57 markers after
  the first pass and 0 after the second. The incremental global route alone
  is therefore not the cause; the difference was not traced further.
