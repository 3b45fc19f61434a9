Top placed on the corrected slice views (top-place-views)
=========================================================

The top was synthesized and placed again on the resized floorplan of run
top-spine-tracks, with slice views written by the corrected ``views.tcl``
(run slice-view-timing) from the placed slice of run slice-ready-skid. The
views' clock-tree path is now 0 before the slice's tree, so the ideal clock
at the top reaches the slices' registers at the slice pin, as the top's tree
will arrange by leading each slice. Nothing else changed in the top's flow.
Placement ran at 4 threads.

.. code-block:: text

   Design area 137088 um^2 54% utilization.
   tns max -270175.59
   wns max -414.52
   g_slice[7].u_slice/pm_ready (hsu_slice)  778.02 1192.54 -414.52 (VIOLATED)
   g_slice[7].u_slice/rz_zpass[12] (hsu_slice)  890.68 1225.90 -335.21 (VIOLATED)

Worst setup slack at SS by class, among the 210 failing endpoints that the
placement report lists (ideal clocks, placement estimate on M5):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints listed
     - worst (ps)
   * - top port to a south slice's ``rz_`` or ``pm_ready`` pin
     - 27
     - -414.52
   * - L2 engine and its spine request register
     - 43
     - -208.35
   * - a slice's spine request skid register, through the arbiters
     - 34
     - -202.95
   * - bank SRAM write data, address and enable
     - 76
     - -200.37
   * - ``dc_wr_`` outputs
     - 16
     - -195.47

Three paths were read.

- ``rz_zpass[124]`` to slice 7 (-484.1 ps when the saved placement was
  timed again, -335.2 ps in the stage's own report): the
  port drives 31.5 fF with a 247 ps edge. The route goes from the port at
  (438.4, 366.8) down into slice 3's strip at (480, 233), east to (537, 232),
  up to the east column at (595, 360) and back, then across the spine into
  slice 7's strip at (480, 142): six repeaters and about 700 ps where the plan
  gives the top 200 ps. The two repeaters in the east column follow the
  port's own buffer, which the first global placement put at the nearest
  rows beside the north margin. The plan puts that buffer in the spine rows
  beside the slice pin edge, and the regions do not hold it there yet.
- ``u_engine_request.req_banks[1]`` to bank 1's SRAM write data (-507.5 ps
  when timed again): 1,428 ps of arrival, with two nets at 310 ps
  and 337 ps edges that repair at placement left.
- slice 4's ``req_banks[7]`` to slice 0's request skid register (-342.4 ps):
  a grant from a bank's arbiter decides, in the same cycle, what a requester
  on the far side of the spine keeps in its skid register, so the path
  crosses the spine twice.

Global route on this placement (three congestion iterations, range up to M8
with M8 closed, 3 threads):

.. code-block:: text

   M4             4158226        811594           19.52%             7 /  0 / 1073
   M6             3381750        791135           23.39%             6 /  1 / 1591
   Total         23720660       4180910           17.63%            19 / 17 / 4171
   Horizontal, over SRAMs                     1138
   Guides above M7: 0 on 0 nets

.. list-table::
   :header-rows: 1

   * - figure
     - top-spine-tracks (older slice views)
     - top-place-views
   * - placed WNS / TNS at SS
     - -339.0 ps / -580.9 ns
     - -414.52 ps / -270.2 ns
   * - global route overflow
     - 4,123
     - 4,171
   * - over the SRAMs, horizontal
     - 1,466
     - 1,138

The earlier figure rested on views whose arcs carried the clock port's
driving cell and whose clock-tree path ran over every register, so the two
WNS figures do not compare path by path. The next fixes are the port
buffers' place in the spine strips, the repeaters of the crossing nets, and
for the crossbar the register that the plan keeps a spare cycle for. The
tree, repair and detailed route were not run on this placement in this
record.

Clock tree in the flow
----------------------

The trunk tree of run top-clock-trunk then ran in the flow on this
placement (``make cts-top``, 7 threads), with slice views from the route
stage of run slice-ready-skid on its second adjustments (latency 370.8 ps at
SS and 192.3 ps at FF):

.. code-block:: text

   trunk 11, balance 0 and lead 5 buffers
   ss insertion: top boundary registers 830.5 ps, slice clock pins 462.1 to 469.3 ps
   ff insertion: top boundary registers 472.5 ps, slice clock pins 279.3 to 285.1 ps
   port registers clk slow: 1716, mean 830.6, from 795.2 to 917.0 ps, 85 more than 30 ps from the mean
   port registers clk fast: 1716, mean 472.5, from 444.3 to 534.7 ps, 39 more than 30 ps from the mean

Each slice's registers lie 2.5 to 9.7 ps after the top's boundary registers
at SS and -0.9 to +4.9 ps at FF. The top's own port registers still spread
up to 86.4 ps above their mean at SS, as on the scratch placement. Repair
after the tree had not finished when this record was written, so its hold
buffers and slack are not given here.
