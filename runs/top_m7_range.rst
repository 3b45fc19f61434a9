Top global route with M7 over the slices (top-m7-range)
=======================================================

The top's global route on the placement of run top-spine overflowed by
367,111, with 114,910 on M3 and 178,535 on M5 and M7 at 5.98% of its tracks.
The slice views block M1 to M6 over their whole outline. OpenROAD's global
router raises a macro's top obstruction layer by one when it is the layer
below the top of the routing range, so with the range M2 to M7 it took M7
away over every slice, and each crossing met no capacity on M3, M5 or M7
there.

We read the router's resource table on the same placement (the same
``place.odb``, checksum ``284a8aef``), once with the range ending at M7 and
once ending at M8 with M8 given no capacity:

.. code-block:: text

   range M2-M7   M7  Vertical   2838586   2838586   0.00%
   range M2-M8   M7  Vertical   4122802   4122802   0.00%
                 M8  Horizontal 3147012         0 100.00%

M7 gains 1,284,216 resources, 31.1% of its total. The slices cover 52.7% of
the die. We did not break the resources down by region, so how much of M7
over the slices the top's own straps take is not measured here.

Fix
---

We chose the range ending at M8 with no capacity on M8 over the other two
ways. ``global_route -use_cugr`` prints no congestion table, which the
project's report by region reads, and pre-routing every crossing as a fixed
M7 wire would fix the plan's track choice before the router has seen the
spine. The top's settings name ``global_route_top_layer M8``.
``flow/scripts/route_layers.tcl`` sets the range and gives every layer above
``max_routing_layer`` an adjustment of 1.0, the global route stages fail on any
guide above M7, and the detailed route stays on M2 to M7 and fails on any
signal wire above M7 in its DEF. The guide check fails on the database of an
earlier global route whose range ended at M8 with M8 open (1,871 guides
above M7 on 1,535 nets). The wire check has not yet met a routed top.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1983396        481262           24.26%             6 /  1 / 9740
   M3             3438174        742179           21.59%             2 /  7 / 191
   M4             3170795        783836           24.72%             9 /  1 / 23160
   M5             3170639        582881           18.38%             2 /  4 / 925
   M6             2607776        743377           28.51%             7 /  1 / 19021
   M7             4122802        583384           14.15%             1 /  6 / 1222
   M8                   0             0            0.00%             0 /  0 /  0
   Total         18493582       3916919           21.18%            27 / 20 / 54259
   Guides above M7: 0 on 0 nets

Results
-------

Both runs are the flow's ``global_route.tcl`` (three congestion iterations)
on the same placement at 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - range M2-M7 (top-spine)
     - range M2-M8, M8 closed
   * - total overflow
     - 367,111
     - 54,259
   * - M3 / M5 / M7 overflow
     - 114,910 / 178,535 / 18,713
     - 191 / 925 / 1,222
   * - M7 usage
     - 5.98%
     - 14.15%
   * - vertical, over the south slices
     - 15,888
     - 1,789
   * - horizontal, over the SRAMs
     - 12,816
     - 12,336
   * - horizontal, in the spine
     - 10,101
     - 9,446
   * - wirelength
     - 2,423,134 um
     - 2,367,947 um

The crossings now take M7 over the slices. What overflows is the crossbar
over the SRAMs and in the spine on M4 and M6, which the spine's height on
the router's tracks addresses (DR-27). No detailed route was run on this
placement, and timing was not read.
