Top clock tree with a trunk (top-clock-trunk)
=============================================

Run top-clock-lead clocked the slices through a builder's root and 22
balance stages, then delayed the top's registers by 25 more, so that the
top's registers sat about 1,120 ps after the clock port at SS. The
top's tree stage (``flow/hsu_top/clock_tree.tcl``) now builds a trunk of
its own. We ran it with ``make cts-top`` on the same scratch placement
(the first completed placement of run top-spine, stitched again by the
flow), against the slice views written from the global-routed database of
run slice-slot-pins (452.4 ps at SS and 231.9 ps at FF from the slice's
clock pin to its port registers).

Trunk
-----

The trunk runs on the spine's centre line (171.7 um). A ``BUFx16f`` beside
the east-edge port drives two repeaters, no wire being longer than 150 um,
to a node at the middle of the four columns. That node splits west and
east to two more nodes, and each of these to two ``BUFx12f`` taps at the x
of the columns' slice clock pins, so every tap lies about 570 um of wire
from the port. A node that falls on an SRAM moves to the SRAM's nearer
side (the centre node stands at 314.1 um). Each tap drives its column's
two slice gates, which the stage moves beside the slice clock pins and
sizes to ``ICGx4`` LVT. The synthesized ``ICGx2`` RVT took 91 ps with a
109 ps slew into the slice's pin. The register root hangs on the centre
node, and the builder is given only the register root and ``pclk``, so it
leaves the trunk and taps as placed. The trunk and tap nets take the
register tree's non-default rule (``CTS_NDR_1``, double spacing).

::

   trunk: 6 buffers, 4 taps, centre at 314.1 um
   slice clock pins within 5.7 ps of the latest after 0 stages
   slice registers 291.4 ps at SS and 143.2 ps at FF after the top's before the lead
   lead stage 8, BUFx4_ASAP7_75t_R ahead of clk_register_root: slice registers 8.2 ps at SS and 11.8 ps at FF after the top's
   trunk 11, balance 0 and lead 8 buffers
   ss insertion: top boundary registers 878.3 ps, slice clock pins 426.4 to 431.3 ps
   ff insertion: top boundary registers 479.8 ps, slice clock pins 254.7 to 258.8 ps

The slice's tree scales by 0.513 from SS to FF. A single-load ``BUFx4``
stage scales by 0.52 in LVT and 0.46 in RVT, and the builder's register
tree by about 0.56. A first trial with LVT stages only ended at -14.0 to
-19.1 ps at SS and -22.2 to -26.6 ps at FF. The lead now tries both
flavours at each stage and keeps the one that leaves the worse corner
nearer, and it stops when no stage would help. It is judged again once
the legalizer has spread the stages. Here all eight stages came out RVT.

Two other trunks were tried on the same placement. Repeaters every 100 um
(14 trunk buffers) put the top's registers at 894.6 ps, and ``BUFx24``
trunk buffers with ``BUFx16f`` taps at 920.3 ps, both later than the
878.3 ps above.

The mean on the wrong clock
---------------------------

The stage and the project's clock report took the mean over the boundary
and port registers of both clocks. The 145 ``pclk`` port registers arrive
about 160 ps after the port, so they pulled the mean about 80 ps early,
and the lead of run top-clock-lead balanced the slices against it. The
project's clock report, on that run's database, reads:

.. code-block:: text

   both clocks   FIGURE boundary_offset_ps_ss_hsu_top 20.5 30.0 PASS
                 FIGURE boundary_offset_ps_ff_hsu_top 26.8 30.0 PASS
   clk only      FIGURE boundary_offset_ps_ss_hsu_top 73.0 30.0 FAIL
                 FIGURE boundary_offset_ps_ff_hsu_top 44.3 30.0 FAIL

The stage, the port-register report and the clock report now keep each
clock's registers apart, and the slices are judged against ``clk`` only.

Before and after
----------------

Both columns are on the same placement and slice views, read by the
project's clock report (``scripts/clock_report.tcl``, ``clk`` registers
only) on each run's clock-tree database, at SS with FF in parentheses. The
slice clock pins are the slice registers less the views' latency. Run
top-clock-lead's own stage had printed 1,120.4 ps for the top's registers,
with the ``pclk`` registers in the mean.

.. list-table::
   :header-rows: 1

   * - figure
     - top-clock-lead
     - top-clock-trunk
   * - port to the top's port registers (mean)
     - 1,233.6 ps (667.8 ps)
     - 879.7 ps (480.8 ps)
   * - port to the slice clock pins
     - 707.2 to 735.5 ps (390.9 to 426.2 ps)
     - 426.6 to 431.5 ps (254.8 to 259.0 ps)
   * - slice registers against the top's, worst slice
     - -73.0 ps (-44.3 ps)
     - +5.3 ps (+10.8 ps)
   * - top's ``clk`` port registers
     - 1,199.9 to 1,339.9 ps (644.6 to 745.7 ps)
     - 846.0 to 986.0 ps (457.6 to 558.7 ps)
   * - their spread above the mean
     - 106.3 ps (77.9 ps)
     - 106.3 ps (77.9 ps)
   * - trunk, balance and lead buffers
     - 2 roots and 5 built, 22, 25
     - 11, 0, 8

Each slice boundary, as the tree stage prints it after legalization (slice
registers less the top's boundary registers, in ps):

.. list-table::
   :header-rows: 1

   * - slice
     - SS
     - FF
   * - 0
     - +0.5
     - +6.8
   * - 1
     - +5.0
     - +10.8
   * - 2
     - +0.6
     - +7.0
   * - 3
     - +5.3
     - +10.9
   * - 4
     - +1.6
     - +7.5
   * - 5
     - +5.1
     - +10.8
   * - 6
     - +0.7
     - +7.0
   * - 7
     - +5.4
     - +11.0

Repair after the tree
---------------------

Repair (``make cts-top``) no longer fights the slice boundaries. Hold
repair found 176 endpoints and finished::

   scan hold buffers: 388
   [INFO RSZ-0046] Found 176 endpoints with hold violations.
       final |       0 |     307 |            0 |    +0.0% |  15.007 |   0.000 | g_slice[0].u_request.skid_data[63]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 307 hold buffers.

That is 307 hold buffers and 388 scan-input buffers, where the macro tree
of run top-clock-tree-views stopped at 9,575 (RSZ-0060). After repair,
hold slack is +26.96 ps at SS and +12.74 ps at FF on ``clk``. The
project's clock report on the repaired database keeps every boundary
within 7.9 ps at SS and 12.3 ps at FF (PASS).

Setup is not met. WNS is -569.45 ps at SS (TNS -903.3 ns), on the
rasterizer and depth-cache inputs of the far slices (``rz_zpass[15]`` of
slice 7, ``dc_rsp_data`` of slice 3), whose routes across a slice take
about 640 ps against the 200 ps budget on this overflowing placement. The
``pwr_sw_good`` synchronizer misses its max delay by 172.05 ps, and five
wires break the slew limit (-83.9 ps at worst).

Rerun on rewritten slice views
------------------------------

The slice views were written again from a newer global-routed slice while
the flow of c86058e ran (459.7 ps at SS and 236.1 ps at FF), and the
stages of ``make cts-top`` reran on them with the same stitched
placement. The lead took eight RVT stages and one LVT stage::

   lead stage 9, BUFx4_ASAP7_75t_L ahead of clk_register_root: slice registers -9.8 ps at SS and 2.9 ps at FF after the top's
   ss insertion: top boundary registers 902.9 ps, slice clock pins 426.1 to 431.0 ps
   ff insertion: top boundary registers 492.8 ps, slice clock pins 254.5 to 258.7 ps

After legalization the boundaries lie at -17.1 to -12.2 ps at SS and -2.1
to +2.0 ps at FF. With the corners on opposite sides of zero no further
stage helps, so the lead stops there. Repair again took 307 hold buffers
and 387 scan-input buffers, and left hold at +24.53 ps at SS and +12.79 ps
at FF, WNS at -592.22 ps at SS (TNS -1,074.8 ns) on the same slice inputs.
The clock report on the repaired database gives every boundary within
16.3 ps at SS and 3.3 ps at FF (PASS), and the port registers 107.1 ps and
78.3 ps above their mean (FAIL).

Open and not run
----------------

- The top's ``clk`` port registers still spread 107.1 ps above their mean
  at SS and 78.3 ps at FF after repair (clock report, FAIL), as they did
  under run top-clock-lead. The builder's register tree reaches the east
  column about 60 ps after the spine, and leaves that carry an SRAM or a
  single far register come later still. Two trials in a scratch copy of
  the stage did not help. The register root placed at the registers'
  centroid (371.3 um) gave the same arrivals. Eight rounds of the flow's
  port-register balance, which delays only the early leaves, left 265
  registers outside the window (from 404), since the late tail stays.
- The resized floorplan (spine branch) had no placement newer than 02:30
  UTC while this ran, so the trunk has not been run on it.
- Not run: global and detailed route, sign-off, and the slice fault case
  of the clock report (it needs the slice's final database).
