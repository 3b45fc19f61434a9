Slice with padding and hold cells (slice-padded, slice-hold-cells)
===================================================================

Run slice-padded took the slice through its flow on the floorplan of
df7667f (124.74 um square, 58.2%) with the padding of run
slice-route-markers: a site on each side of every cell, target density
0.78, in global placement and every legalization after it. Both runs were
made on a new machine from an empty build folder, at 8 and 11 threads.

Padding moved the inputs
------------------------

Placement and the tree were as before, but hold repair on the port inputs
broke their setup at global route:

.. code-block:: text

   place   Design area 8291 um^2 58% utilization.  wns max -1.80
   cts     Design area 8687 um^2 61% utilization.  wns max -5.05
           ss hold -11.83   ff hold -26.17   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   route   Design area 8746 um^2 61% utilization.  wns max -263.89  tns max -7351.21
           ss hold 27.18    ff hold 1.72     overflow 0

The worst path runs from ``rz_cover[5]`` through five hold buffers and the
port buffer (``BUFx2``) to its input register. The port buffer stands
30 um from the pin and the hold buffers between 12 and 29 um, so the
port drives 15.1 fF and the first hold buffer 21.9 fF of wire. The path
ends 131 ps above its hold requirement at FF and 264 ps short of setup at
SS:

.. code-block:: text

   451.1  1151.1   input external delay (700 ps after the reference)
   62.2  1213.3 ^ rz_cover[5] (in)            15.1 fF
  116.7  1330.1 ^ hold13254/Y (BUFx2)         21.9 fF
   ...
         1586.9   data arrival time
         1323.0   data required time          -263.9 slack

The route database held 1,424 hold buffers, all ``BUFx2``, 1,212 of them
within 20 um of the pin edge. Hold repair puts each buffer halfway between
its driver and load, but the first rows are full of input registers and
earlier buffers, and with a padded width of seven sites the legalizer
moves each new buffer up to 30 um away. The added wire overshoots hold and
spends the inputs' setup. The run was stopped in its first detailed-route
pass, which had reached 20% in 5 min 21 s at 12 threads (12.1 GB). The
unpadded database of run slice-route-markers took 1 h 59 min for the whole
pass at 7 threads beside other runs.

Fix
---

Hold repair now takes the hold cells ``HB1xp67`` to ``HB4xp67`` (RVT),
which the platform keeps out of every other repair. ``HB4xp67`` gives
35 ps at FF against 14 ps for a ``BUFx2`` at a small load, in 1.4 times the
area, so a path needs one or two cells where it took up to five buffers.
The cells are freed only around ``repair_timing -hold`` in the tree, route
and ECO stages.

Run slice-hold-cells
--------------------

The tree, repair and route stages ran again on the same placement at 11
threads (commit with the hold cells). Setup repair after the tree ended as
before (-3.80 ps before hold repair), and hold repair went on where it had
stalled at -32.56 ps on ``u_input.in_back[6]``:

.. code-block:: text

   cts     Design area 8676 um^2 61% utilization.  wns max -6.38   tns max -19.13
           ss hold 6.10     ff hold -12.57    Inserted 35 hold buffers.
   route   Design area 8680 um^2 61% utilization.  wns max -12.15  tns max -155.56
           ss hold -7.92    ff hold -24.76    Inserted 5 hold buffers.
           Total  1521632  708736  46.58%  0 / 0 / 0

The route database holds 371 hold cells (359 ``HB4xp67`` and 12 ``BUFx4``
on scan inputs), 296 of them within 10 um of the pin edge.

.. list-table::
   :header-rows: 1

   * - figure, global route
     - slice-padded
     - slice-hold-cells
   * - setup WNS / TNS at SS
     - -263.89 ps / -7,351 ns
     - -12.15 ps / -0.156 ns
   * - hold at SS / FF
     - +27.18 / +1.72 ps
     - -7.92 / -24.76 ps
   * - hold cells
     - 1,424 ``BUFx2``
     - 359 ``HB4xp67``, 12 ``BUFx4``
   * - standard-cell area
     - 8,746 um2, 61%
     - 8,680 um2, 61%
   * - overflow
     - 0
     - 0

Hold at FF still misses on 40 or so endpoints. The worst are
``u_merge.mask_skid_valid`` (-24.76 ps) and ``u_merge.pm_sent``
(-17.28 ps), which hold repair leaves because their setup slack at SS is
smaller than the delay that a hold cell adds, and about 30 port input
registers within 7 ps. On ``pm_ready`` to ``u_merge.mask_skid_valid`` the
register's clock arrives at 267.9 ps at FF with the late derate, against
the input's reference of 208.8 ps with the early one, and the path takes
47.7 ps, so the window that the two derates open is larger than the path.
The port buffer ``input133`` also feeds ``pm_sent``, whose setup slack
stops hold repair from delaying it, although the path into
``mask_skid_valid`` has 82.1 ps of setup slack at SS. A hold cell at the
register's own input would serve both. The worst setup path at SS,
``st_rsp_data[51]`` into ``u_store.fill_word[51]`` (-12.2 ps), takes
139.8 ps in its ``HB4xp67`` on a falling edge at SS, about twice the rise
delay that chose it. These are left to the ECO stage and closure. The
port registers stay within their 30 ps window (440.8 to 477.8 ps at SS,
206.8 to 237.9 ps at FF).

Detailed route
--------------

The route database went into the detailed route alone at 12 threads
(``make detail-route-slice NUM_CORES=12``), with only short reports and the
top's placement at 3 to 4 threads beside it. The first pass took
1 h 18 min (14 h of CPU time, peak 19.5 GB) and left 22,917 markers, about
as many as the unpadded database of run slice-route-markers (23,227 in
1 h 59 min at 7 threads):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    474      0    581      0     50      0
   EOL                  0    393      0     58      0    227      0     41      0      0
   Metal Spacing      293   1387      0   2196      0   1031      0    463      0     33
   Recheck              8   3064      0   2716      0   1298      0    347      0     30
   Short                0    607     31    656     25    409     89    394      4     31
   eolKeepOut           0   4314      0    372      0   1063      0    225      0      6
   [INFO DRT-0199]   Number of violations = 22917.

``scripts/drc_markers.py`` on the pass's report and the route database's
cell boxes classes them as follows. A marker counts for the pin-edge strip
within 6 um of the pin edge, and beside a clock gate or lock-up latch within
1 um of one:

.. code-block:: text

   by layer   M2 9765 (42.6%)   M3 5998 (26.2%)   M4 4029 (17.6%)   M5 1470 (6.4%)
   by region  beside clock gate or latch 8335 (36.4%)   queue 6774 (29.6%)   cache 3103 (13.5%)
              lanes 1570   merge 1547   input 669   store 588   decide 233   pin-edge strip 98
   markers per 100 um2 of cells   queue 217.9   merge 150.3   cache 149.8   lanes 149.3
                                  input 147.7   decide 114.1   store 103.4

The pin-edge strip, which held the densest bins of the unpadded placement,
now has 98 markers. Beside a clock gate the median is 16 markers within
1 um of the cell, against 12 beside a sample of 500 ``SDFHx1`` and 7 beside
``NAND2``, ``NOR2`` and inverters. The clock gates and latches (495 and 578
cells) are spread through every unit, so their 1 um halo takes a third of
all markers without being their cause. The markers are spread over the
whole core in proportion to its cell density, densest in the queue's beat
registers, and about a third of them are rechecks, which the router counts
at the boundaries of its pass-0 clips (marker columns every 4 um in x).
Padding moved the markers out of the pin-edge strip but did not lower
their number. What is left follows the core's density of 61% with M2 and
M3 at 67% and 68% of their global-route capacity, which the locked
die-area goal leaves no room to lower by area.

.. image:: images/slice_hold_cells_markers.png

The picture draws each unit's cells in its colour (input, cache, decide,
queue, lanes, merge, store) and the first pass's markers in black, with the
pin edge at the bottom.

Bounded runs
------------

Pass 1 of the unbounded run reached 10% in 9 min 43 s with the pass-0
count unchanged (22,917), so the route would not end within the session,
and it was stopped. ``flow/scripts/detail_route.tcl`` now takes
``DROUTE_FROM`` to go on from a saved stage, besides ``DROUTE_END_ITER``.
A bounded run on the same route database at 12 threads
(``DROUTE_END_ITER=1``, build folder ``slice_drt_bounded``) repeated the
first pass exactly, 22,917 markers in 1 h 12 min 48 s, and then started
pass 1: the router's ``-droute_end_iter N`` runs passes 0 to N, not N
passes. It was stopped in pass 1 without a database. A run with
``DROUTE_END_ITER=0`` then ran pass 0 alone, again with 22,917 markers,
and saved its database (``slice_drt_bounded/detail_route.odb``, 105 MB).

A new ``detailed_route`` on a copy of that database
(``DROUTE_FROM=detail_route``, 12 threads) printed the same lines as the
run from the route database up to the start of pass 0, track assignment
included:

.. code-block:: text

   [INFO DRT-0184] Done with 340751 vertical wires in 5 frboxes and 266576 horizontal wires in 5 frboxes.
   [INFO DRT-0186] Done with 42614 vertical wires in 5 frboxes and 45494 horizontal wires in 5 frboxes.
   [INFO DRT-0195] Start 0th optimization iteration.

The log reads as a router that starts again from the guides rather than
going on from the saved wires, so a slice route cannot be split over runs this way. The
run was stopped at the end of the session before its first 10% mark.

A first attempt at the bounded run, started outside make, ran at 4 threads
although ``openroad -threads 12`` was given, because ``load.tcl`` sets the
thread count from ``NUM_CORES`` (4 when unset). Stages run outside make
need ``NUM_CORES`` in their environment.

Not run
-------

The ECO stage, fill, GDS, the final views and their strip check (the
planted wire of ``tests/faults/strip_wire.tcl`` has not been tried), the
whole ``signoff`` run, and the IR, idle-power, SLVT and port-window
figures on a routed slice.
