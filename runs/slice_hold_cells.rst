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
registers within 7 ps. They are left to the ECO stage and closure. The
port registers stay within their 30 ps window (440.8 to 477.8 ps at SS,
206.8 to 237.9 ps at FF).
