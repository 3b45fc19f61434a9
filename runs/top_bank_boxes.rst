Bank logic beside the SRAM pairs, read buffers and the replicas (top-bank-boxes)
===============================================================================

This run took the classes that run top-port-cells left, on the top RTL
merged with the arbiter replicas (DR-29), the L2 engine's registers at the
spine's east end (DR-31) and the clamps closed at reset (DR-32).

Causes and fixes
----------------

- Each bank's logic sat in its half of the logic column, level with its
  SRAM, where only M6 runs horizontally. Every requester's request bus has
  a sink in every bank, so the buses' trunks ran level with the SRAMs,
  about 730 nets against about 540 M6 tracks over an SRAM. The even bank's
  logic now sits in a box across its SRAM pair just above it, and the odd
  bank's just below. A request bus then has its sinks above and below the
  pairs, and its shortest tree runs along the band of its own requester
  with drops through the logic columns.
- An SRAM's read data left the pin bare, since the SRAM's view drives any
  load in the same time. Repair left nets of up to 360 um on the pin, 419 ps
  of wire on the way to slice 3's response register. Each ``rd_out`` pin now
  gets an LVT ``BUFx8`` in the row beside it, fixed before placement, and
  repair starts from it.
- The worst crossing input spent 114 ps in its RVT ``BUFx4`` and 85 ps in
  the repeater. Crossing buffers and output buffers are now LVT ``BUFx6f``,
  repeaters LVT ``BUFx2`` and crossing clamps LVT ``AND2x6``.
- Slice 3's isolation tree was labelled as slice 7's, through slice 3's scan
  clamps, which drive slice 7's scan input. A cell whose name gives its
  owner now passes that owner on.
- The L2 engine spread over 300 um of the east column toward the spine.
  It now has a square box against the east edge centred on its ``l2_``
  pins, and its spine registers and grant replica a box at the spine's east
  end, level with the even banks' logic.
- The last legalization stepped 833 cells off the macros, so slews are now
  repaired once more after it.

.. code-block:: text

   read data buffers: 512 beside the SRAM pins
   region bank2     179.71   206.55   232.72   213.03    978 cells   119.8 um2 in   343.5 um2 (35%)
   region bank3     179.71   153.09   232.72   160.11   1109 cells   130.2 um2 in   372.1 um2 (35%)
   region engine    541.46   206.55   594.47   219.51   1518 cells   236.9 um2 in   687.0 um2 (34%)
   region l2        688.28   227.88   727.49   267.30   3615 cells   537.9 um2 in  1545.4 um2 (35%)
   tns max -169446.56
   wns max -145.01

Results
-------

Both placements ran at 3 threads, global route is the flow's estimate
(three congestion iterations, range to M8 with M8 closed).

.. list-table::
   :header-rows: 1

   * - class, worst setup slack at SS (ps)
     - top-port-cells
     - top-bank-boxes
   * - port to slice pin
     - -23.41
     - +58.39
   * - slice pin to port
     - -174.05
     - -24.53
   * - spine register to SRAM
     - -172.52
     - -130.23
   * - SRAM to response register
     - -90.68
     - -53.88 (BIST compare register)
   * - grant into a request register
     - -169.54
     - -135.22
   * - into the L2 engine
     - -168.73
     - -105.03
   * - WNS / TNS
     - -174.05 / -229.2 ns
     - -145.01 / -169.4 ns
   * - WNS at FF
     - +102.96
     - +128.75
   * - global route overflow
     - stopped (``GRT-0228``)
     - 19,039

.. code-block:: text

   M4             4158226        899599           21.63%             7 /  2 / 6819
   M6             3381750        901691           26.66%             7 /  1 / 5031
   Total         23718357       4687175           19.76%            25 / 27 / 19039

   direction, region                      overflow
   Horizontal, over SRAMs                     8602
   Horizontal, spine                          4166
   Vertical, south slices                     2971
   Vertical, spine                            2235
   Horizontal, over bank 2's SRAM             4754
   Horizontal, over bank 3's SRAM             3529

What the route showed
---------------------

The overflow over the SRAMs sits over column 1's pair. The nets in those
markers were followed through their buffers to the real driver and loads:

- Slice 1's ``dc_`` crossing clamps stood 70 to 100 um west of their
  tracks. The regions scale a strip's members from their spread after the
  first global placement into the strip, which moved slice 1's clamps
  toward the column's west end, so each crossing ran horizontally over the
  pair to its port buffer.
- 432 buffers from the first timing-driven placement and 147 from repair
  stood in the rows level with column 1's SRAMs, between the pairs, and
  held request and read-data trunks at that level.
- The critical paths into bank 2's SRAM and into slice 2's request register
  pass request decode cells at x = 324 um and 416 um, far from bank 2 and
  from slice 2. Synthesis shares the decode that the bank's arbiter and its
  nine replicas compute from the same registered request lines, so the
  replicas do not keep their grant beside the requester.

The vertical overflow over the south slices lies on about 15 ``dc_`` nets,
each over a whole slice height in an M7 gcell column that the router gives
0 or 4 tracks beside a strap. The worst path into the L2 engine now runs
from ``l2_rsp_valid`` through eight levels of the engine's own logic inside
its box, which is the engine's RTL against a 550 ps input budget. The
isolation flops' asynchronous set, which DR-32 takes straight from the
``rst_n`` pin, is left unbuffered across the spine (2,882 ps slew at
``g_slice[0].isolate_q``).

Not run
-------

The tree, repair after it and global route with repair were not run on
this placement, and the picture was not drawn.
