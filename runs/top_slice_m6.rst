M7 over the slices: the slice's M6 obstruction moved to the top (top-slice-m6)
=============================================================================

Run top-region-spread left 1,308 of its 1,331 overflow over the south
slices, where the global router blocks 5 of the 9 M7 tracks of every gcell
over a slice. A probe on a database read from that run's placed DEF, with
a copy of the slice LEF that has no M6 obstruction, showed that this
obstruction is the cause. Without it the M7 blockage over the slices is
gone and only the straps block their own tracks:

.. code-block:: text

   slice LEF as written, M7 blocked per gcell at y = 20 um over slice 4:
   M7 use 5555994555555795545555598554555579555545559855555458955555
   without the M6 obstruction:
   M7 use 0000640000000280000000063000000027000000007300000003700000

Fix
---

The top's database now takes the slice by a copy of its LEF without the M6
obstruction (``flow/hsu_top/slice_abstract.py``, written by the synthesis
rule into the build folder), and the placement stage obstructs M6 over each
slice with a routing obstruction of the top, which the router treats as
any other blockage. The copy fails when the slice LEF has no M6
obstruction or obstructs a layer above M6. Sign-off, the GDS and the final
views keep the slice's own LEF.

The run reran the flow of this change from synthesis to the global route
estimate at 3 threads, on the same slice views. Placement does not read the
obstruction, and every placement figure came out equal to run
top-region-spread's (WNS -139.35 ps, 137,284 um2).

.. code-block:: text

   build/flow_top/hsu_slice_top.lef: M6 obstruction moved to the top, 9 obstruction layers kept
   M6 obstructions over the slices: 8
   M7         Vertical      6602757       6602757          0.00%
   Total         24859092       3621565           14.57%             5 /  3 / 18

.. image:: images/top_slice_m6_congestion.png

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-region-spread
     - top-slice-m6
   * - M7 resources in the router
     - 4,844,187
     - 6,602,757
   * - global route overflow
     - 1,331
     - 18
   * - over the south slices
     - 1,308
     - 0
   * - over the SRAMs and in the spine
     - 14
     - 18

The 18 that remain lie in one gcell column at x = 468.5 um beside bank 6's
pin edge and one gcell in slice 3's strip. The nets there are bank 6's
read data, its multiplexer outputs and request lines, which meet at the
SRAM's pin edge. They were not followed further.

Clamps under their tracks
-------------------------

Every port clamp of this placement stands within 4.3 um in x of the output
buffer fixed under its port's track, and slice 1's 177 crossing clamps
within 1.9 um (read from the placed DEF). Run top-bank-boxes found them 70
to 100 um away, before 1c1d433 put each clamp back under its track after
the regions move the groups.

Not run
-------

The pictures of the placement are those of run top-region-spread, since
the placement is the same. The placed picture of this run failed to draw
at first, because KLayout read the new LEF copy from the DEF's folder a
second time. The picture script now reads only the LEFs that it is given.
