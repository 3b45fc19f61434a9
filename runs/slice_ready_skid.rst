Slice with skid registers behind its ready inputs (slice-ready-skid)
=====================================================================

After global route on the slot-pin slice the worst paths ran from
``pm_ready``, which the port budget brings in 700 ps into the cycle, through
the pass-mask buffer's occupancy and pointers to ``u_merge.pm_occupied`` and
``pm_tail`` (-55.09 ps at SS, run slice-slot-pins). The ready input selected
the next state of every ring register and enabled the port register.

Fix
---

Each ready input (``pm_ready``, ``dc_rd_ready``, ``dc_wr_ready``,
``st_req_ready``) now only enables its port register and fills or drains one
skid register behind it (commit a3b79aa). The ring or queue behind the port
takes its next entry whenever the skid register is empty, so its pointers
and counters move on registered state. The skid register replaces one ring
entry in the pass-mask and write buffers, which keep six places each, and
takes that entry's place in the writer table that S2 checks. The bench passed 16 of 16
items at both levels on it, with 128 samples per clock.

Placement
---------

Synthesis gave 54,158 cells in 7,414.6 um2 (53,875 and 7,367 before). At
placement, with ideal clocks:

.. code-block:: text

   Design area 8339 um^2 58% utilization.
   tns max -57.22
   wns max -9.89
   u_queue.beats[0][113]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  939.34  949.23   -9.89 (VIOLATED)
   u_merge.pm_sent$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  907.14  846.03   61.11 (MET)
   u_merge.out_superseded$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  929.61  854.63   74.98 (MET)
   u_merge.pm_valid$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R)  931.82  848.30   83.52 (MET)

The worst of the ready inputs' paths now has 61.1 ps of slack. The 14
failing endpoints are the queue's beat buffer, reached from the lanes'
writer table through the forwarding match and a select that fans out to 128
bits. Nothing in the report calls for another RTL change, so the slice's RTL
is frozen at a3b79aa.

The placement picture colours the cells by unit. Registers carry their
unit's name, and every other cell takes the unit most common among the cells
on its nets, over four rounds (the flow's ``make units-image-slice``). The
pin edge is the black line at the bottom.

.. image:: images/slice_ready_skid_units.png
   :width: 450

Legend: cache red, queue blue, lanes green, merge purple, store channel
brown, decide orange, input and tag cyan, grey unassigned.

Tree, chains and global route
-----------------------------

The same run went on through the tree, the chains stitched by clock leaf
(run slice-scan-leaf) and global route with repair, at 6 threads.

.. code-block:: text

   gates at the leaves: 488 gates, 1464 subtree buffers removed, 844 lead buffers
   chain  0 clock clk  flops  2782 lock-up latches 128
   chain  1 clock clk  flops  2781 lock-up latches 136
   chain  2 clock clk  flops  2781 lock-up latches 167
   chain  3 clock clk  flops  2781 lock-up latches 147
   scan hold buffers: 14            (repair after the tree)
   [INFO RSZ-0032] Inserted 127 hold buffers.
   scan hold buffers: 8             (repair after global route)
   [INFO RSZ-0032] Inserted 900 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-slot-pins
     - slice-ready-skid
   * - after the tree: WNS / TNS at SS
     - -43.75 ps / -0.49 ns
     - -1.22 ps / -0.006 ns
   * - after the tree: hold at SS / FF
     - -14.1 / -26.0 ps
     - -20.78 / -30.55 ps
   * - scan input hold buffers, tree / global route
     - 4,904 / 1,447
     - 14 / 8
   * - other hold buffers, tree / global route
     - 789 / not recorded
     - 127 / 900
   * - after global route: WNS / TNS at SS
     - -55.09 ps / -2.63 ns
     - -49.15 ps / -1.08 ns
   * - after global route: hold at SS / FF
     - +21.4 / -3.7 ps
     - +35.46 / -9.17 ps
   * - overflow, M2 / M3 / M6 usage
     - 0, M6 5.8%
     - 0, 61.2% / 61.9% / 8.9%
   * - area after global route
     - 9,035 um2, 63%
     - 8,820 um2, 62%
   * - port registers at SS / FF
     - 435.6-488.4 / 202.4-239.9 ps
     - 442.9-485.3 / 205.6-238.4 ps

After global route the worst setup paths are the rasterizer inputs into
their port registers (``rz_ref[7]`` to ``u_input.in_ref[7]`` at -49.15 ps,
74 endpoints). Hold repair put five ``BUFx2`` on that path, for 180 ps at
SS, and left it 35.2 ps over its hold at FF. The port budget counts from a
reference register at the mean arrival, here a lock-up latch on the cache's
gate, while the input registers hang on the input gate's branch. With 5%
OCV the capture clock sits 44 ps before the reference at SS (setup) and
57 ps after it at FF (hold), so the path must take at least 66 ps at FF and
at most 188 ps at SS. A chain of ``BUFx2`` takes 2.4 times as long at SS as
at FF, which leaves about 28 ps for the repair's granularity, and the hold
margin of 15 ps took most of it. The detailed route and the ECO stage, on
extracted parasitics, come next; hold at FF still misses by 9.17 ps on the
global-route estimate.

Detailed route
--------------

The detailed route ran on that database at 8 threads beside the top's flow.
Its first pass took 1 h 39 min and 18 GB:

.. code-block:: text

       Completing 30% with 5934 violations.
       Completing 60% with 12459 violations.
       Completing 80% with 17336 violations.
       Completing 100% with 22393 violations.
   [INFO DRT-0199]   Number of violations = 29574.
   [INFO DRT-0267] cpu time = 12:50:21, elapsed time = 01:39:21, memory = 16026.18 (MB), peak = 17954.08 (MB)
       Completing 10% with 29574 violations.
       elapsed time = 00:12:44, memory = 17681.72 (MB).
       Completing 20% with 29574 violations.
       elapsed time = 00:31:53, memory = 17971.57 (MB).

The first pass left about as many markers as in run slice-slot-pins
(28,904), although the scan hold buffers were gone, so they do not come from
those buffers. The second pass ran at 10% in 13 to 19 minutes, which would
have taken it past the time left, so it was stopped there. No marker report
was written, since the router writes one only every fifth pass, so where the
markers lie was not read.

We judged a change at global route instead. Global route put most wires on
M2 and M3 and left M6 at 8.9%. With the adjustments raised on M2 and M3 and
lowered on M5 and M6, global route on the same tree (``cts.odb``, 50
congestion iterations, 3 threads, no repair) gives:

.. list-table::
   :header-rows: 1

   * - layer
     - demand with M2 0.6, M3 0.45, M4 0.3, M5 0.2, M6 0.2
     - demand with M2 0.75, M3 0.6, M4 0.35, M5 0.15, M6 0.1
   * - M2
     - 107,724 (61.2%)
     - 71,270 (63.2%)
   * - M3
     - 232,322 (61.9%)
     - 168,585 (61.9%)
   * - M4
     - 177,169 (47.4%)
     - 182,528 (55.0%)
   * - M5
     - 149,907 (36.3%)
     - 211,133 (45.9%)
   * - M6
     - 27,595 (8.9%)
     - 62,497 (17.6%)
   * - overflow
     - 0
     - 0

The settings take the second set, and the route stage ran again on it, with
its repair, at 8 threads:

.. code-block:: text

   M2              112750         73033           64.77%             0 /  0 /  0
   M3              272580        181034           66.42%             0 /  0 /  0
   M4              331968        185171           55.78%             0 /  0 /  0
   M5              459872        199866           43.46%             0 /  0 /  0
   M6              354474         60314           17.02%             0 /  0 /  0
   scan hold buffers: 4
   [INFO RSZ-0032] Inserted 900 hold buffers.
   tns max -1198.70
   wns max -42.12
   ss hold  clk  36.27
   ff hold  clk  -7.96
   port registers clk slow: 583, mean 460.3, from 442.2 to 485.8 ps
   port registers clk fast: 583, mean 221.5, from 206.6 to 236.3 ps

.. list-table::
   :header-rows: 1

   * - after global route and repair
     - first adjustments
     - second adjustments
   * - WNS / TNS at SS
     - -49.15 ps / -1.08 ns
     - -42.12 ps / -1.20 ns
   * - hold at SS / FF
     - +35.46 / -9.17 ps
     - +36.27 / -7.96 ps
   * - demand on M2 / M3 / M6
     - 107,724 / 232,322 / 27,595
     - 73,033 / 181,034 / 60,314
   * - hold buffers (scan inputs / others)
     - 8 / 900
     - 4 / 900

The detailed route was started on this database at 7 threads beside the
top's tree stages. At 30% of its first pass it had 4,651 markers, where the
first database had 5,934 at the same point:

.. code-block:: text

       Completing 20% with 0 violations.
       elapsed time = 00:06:41, memory = 10933.48 (MB).
       Completing 30% with 4651 violations.
       elapsed time = 00:11:33, memory = 12765.40 (MB).

It was stopped there with the session, so the end of its first pass and
whether later passes bring the markers down are still open.

The tree and stitch stages were run a second time by a later make, at 3
threads in place of 6, when a change to the port-register report reached
their stamps. Both printed the same figures as the first time (70 gates
split into 252 clones, 488 gates at the leaves with 1,464 buffers out and 844
lead buffers in, 578 lock-up latches in chains of 128, 136, 167 and 147), so
the repair and route databases built on the first run were kept and their
dates set after the new ones.
