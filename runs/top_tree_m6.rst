Top tree on the placement of top-slice-m6 (top-tree-m6)
=======================================================

The tree stage of run top-port-registers (``flow/hsu_top/clock_tree.tcl``,
unchanged) ran in the flow on the stitched placement of run top-slice-m6,
with the slice views written from the slice's global route on the 124.74 um
floorplan (latency 363.2 ps at SS and 189.8 ps at FF, written at 14:33 UTC
and copied into the build folder), at 3 threads. ``make route-top`` ran
the tree, repair after it and the global route of the route stage.

Tree
----

The builder made one tree a tap (332 to 378 port registers each), and the
four column taps arrived 69.2 to 111.8 ps before the east tap at SS. Eleven
single-load stages brought them to within 16.2 ps of it at SS and 13.1 ps
at FF, two rounds of leaf balance delayed 61 registers on 12 leaves, and
six lead stages put the slices' registers beside the top's.

.. code-block:: text

   branches split: 9
   tree balance stages: 11
   trunks 19, SRAM 8, branch copies 9, tree balance 11, slice balance 5 and lead 6 buffers
   ss insertion: top boundary registers 856.8 ps, slice clock pins 464.0 to 491.4 ps
   ff insertion: top boundary registers 470.4 ps, slice clock pins 281.7 to 294.5 ps
   port registers clk slow: 1716, mean 857.2, from 833.3 to 893.4 ps, 134 more than 30 ps from the mean
   port registers clk fast: 1716, mean 471.3, from 450.6 to 501.6 ps, 3 more than 30 ps from the mean

.. list-table::
   :header-rows: 1

   * - figure, after the tree
     - top-port-registers (older placement and views)
     - top-tree-m6
   * - port registers at SS
     - 825.9 to 864.9 ps around 846.5 ps, none outside
     - 833.3 to 893.4 ps around 857.2 ps, 134 outside
   * - port registers at FF
     - 454.7 to 483.8 ps around 467.8 ps, none outside
     - 450.6 to 501.6 ps around 471.3 ps, 3 outside
   * - slice boundaries at SS
     - -13.8 to -8.4 ps
     - -29.5 to -2.1 ps
   * - slice boundaries at FF
     - +3.6 to +8.1 ps
     - +1.1 to +13.8 ps

The slices' registers lie within 30 ps of the top's at both corners, slice 5
by 0.5 ps at SS. The top's port registers do not: 134 lie up to 36.2 ps
above their mean at SS. The leaf balance only delays early leaves, so a
late tail stays as it is. Read again on the repaired database, with the
clock wires estimated at the platform's figure rather than the stage's M5
setting, every late port register is one of slice 6's request registers
(``g_slice[6].u_request``), on the seven leaves ``clkbuf_leaf_15`` to
``clkbuf_leaf_21`` of column 2's tree, in slice 6's strip at x = 282 to
336 um. Why that branch of tap 2 arrives late was not read.

Repair after the tree
---------------------

The repair stage (``flow/scripts/cts.tcl``) finished. Slew repair took 231
buffers, and setup repair, bounded to the worst endpoint by the flow's TNS
setting of 0%, resized 1,942 cells (1,849 of them to another threshold
flavour). Hold repair ran to the end:

.. code-block:: text

   scan hold buffers: 115
   [INFO RSZ-0046] Found 121 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 178 hold buffers.
   wns max -369.93
   port registers clk slow: 1716, mean 852.0, from 828.1 to 888.4 ps, 135 more than 30 ps from the mean
   port registers clk fast: 1716, mean 468.1, from 447.1 to 498.7 ps, 10 more than 30 ps from the mean

.. list-table::
   :header-rows: 1

   * - figure after repair (``cts_summary.txt``)
     - SS
     - FF
   * - setup WNS, ``clk``
     - -361.43 ps
     - -66.09 ps
   * - setup WNS, max-delay paths
     - -369.93 ps
     - +77.75 ps
   * - hold WNS, ``clk``
     - +33.39 ps
     - +9.41 ps
   * - TNS
     - -478.6 ns
     -
   * - hold buffers
     - 178, and 115 on scan inputs
     -

The worst setup paths were read:

- ``rst_n`` to the isolation flops' asynchronous set (-369.93 ps) starts
  with 859.44 ps of input delay. Once the tree is built the SDC counts port
  budgets from the registers' mean clock arrival, so ``rst_n``'s input
  delay takes that latency, while its 1 ns ``set_max_delay
  -ignore_clock_latency`` does not give it back at the flops. The wire from
  the port to the farthest flop takes 518 ps. The constraint, not the
  route, decides this figure, and the SDC was not changed in this run.
- ``scan_in[0]`` into slice 0's scan input (-361.43 ps) and slice gates'
  enables from the power sequencer (-265.07 ps).
- Bank read data into the L2 engine's response register at the east end
  (-260.36 ps), the class that placement left at -139.35 ps.

Global route after the tree
---------------------------

The route stage's global route on the repaired database left no overflow
after five of its fifty extra iterations:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 5/50
   Total         24859126       3657459           14.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2193886 um
   [INFO GRT-0303] Global routing runtime = 00:06:25
   Error: route.tcl, 23 /var/cache/babax-hsu/h_top/flow_top/reports/route_congestion.rpt missing

The stage then stopped in its region summary, because the router writes no
congestion report when it leaves no overflow. The summary now takes a
missing report, or one older than every database in the build folder, as
no overflow from this route. It was checked on a missing, a current and a
stale report.

Not run
-------

The rest of the route stage (repair on global-route parasitics, hold repair
and the stage's timing reports) was not reached, so the detailed-route gate,
WNS at SS of -50 ps or better on global-route parasitics with the tree in,
was not measured. It would not be met: the tree leaves 134 port registers
outside the 30 ps window at SS, and the placement and repair figures above
are far from -50 ps. The detailed route was not run. The project's clock
report was not run on this database.
