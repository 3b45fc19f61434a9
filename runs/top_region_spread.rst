Groups spread over their boxes, banks over their logic column (top-region-spread)
================================================================================

This run took the causes that run top-bank-boxes-rerun left. It reran the
floorplan, grid, scan, placement and the global route estimate of 951eca2
on the same synthesis and slice views, at 3 threads.

Causes and fixes
----------------

- The regions scaled each group from its spread after the first global
  placement into its box. A few far members stretched that spread, so most
  members landed within a few microns of each other and the legalizer
  spread them into a dense triangle at one end of the box. Members are now
  spread evenly over the box by rank in x and in y, which keeps their order.
- A bank's box spanned its whole SRAM pair, and bank 3's write-data
  multiplexers stood over bank 2's SRAM, 30 um from bank 3's pins. Each
  bank's box is now as wide as the logic column between the pair, above
  the pair for the even bank and below it for the odd one, so that the
  multiplexers drop straight down the column. The L2 engine's spine box
  keeps the width of a pair.
- Synthesis leaves one tie-high for the whole die. Its net reached the
  isolation flops' unused reset and both reset synchronizers with a
  3,559 ps edge. ``repair_tie_fanout`` now gives each load a tie cell of its
  own before the first global placement (14 tie-high and 8 tie-low cells).
- The floorplan counted a grant from every bank to every requester across
  the spine, 72 nets that the replicas now compute beside each requester,
  and took a request as the slice's 78 ``st_req_`` pins where the spine
  register sends 81 bits (a bank line for each bank, the word address, the
  data and the write bit). The count is now 1,313 nets, taken from the
  SRAM's pins, and the spine shrinks from 104.49 to 101.79 um.

.. code-block:: text

   crossbar 1313 nets, spine 101.79 um for 55% of the router's tracks at an SRAM's cut
   router tracks at an SRAM's cut: M4 1035, M6 1353, 2388 in all, gcell 0.570 um; crossbar 1313 nets, 55.0% of them
   slice 124.740 um, channel 11.772 um, die 727.488 x 363.690 um, ratio 2.000, east column 179.388 um, x grid 1.728 um
   region bank2     196.43   202.77   216.00   216.00    700 cells    89.3 um2 in   258.9 um2 (35%)
   region engine    541.19   202.77   594.20   219.51   2166 cells   309.0 um2 in   887.4 um2 (35%)
   Design area 137284 um^2 55% utilization.
   wns max -139.35
   Total         23098042       3786772           16.39%             3 /  3 / 1331

The die is 264,580 um2 against the locked goal of 276,700 um2, and the
floorplan check (``make check-top``) passes on the placed database.

.. image:: images/top_region_spread_place.png

.. image:: images/top_region_spread_congestion.png

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS, ideal clocks)
     - top-bank-boxes-rerun
     - top-region-spread
   * - WNS / TNS
     - -120.20 ps / -127.4 ns
     - -139.35 ps / -135.5 ns
   * - WNS at FF
     - +120.36 ps
     - +138.74 ps
   * - slice pin to port
     - -43.39 ps
     - -40.91 ps
   * - spine register to SRAM
     - -112.36 ps
     - -115.56 ps
   * - SRAM to response register
     - -120.20 ps
     - -139.35 ps (bank 1 to the engine's response register)
   * - grant into a request register
     - -110.45 ps
     - -105.97 ps
   * - into the L2 engine
     - -105.77 ps
     - +38.12 ps
   * - worst slew
     - 3,559 ps (tie-high net)
     - 469 ps
   * - global route overflow
     - 4,093
     - 1,331
   * - of it over the south slices
     - 1,318
     - 1,308

The overflow outside the south slices fell from 2,775 to 23. The slack moved
little. Timing repair at placement stops after 400 iterations, and its log
shows it still gaining about 0.2 ps an iteration when it stops (-349 ps at
the start, -149.6 ps after 300). The remaining classes are long legs along
the spine: a far requester's bank lines into another requester's replica,
the engine's registers at the east end to and from the west banks, and the
isolation flop's fan-out to its 293 clamps.

M7 over the south slices
------------------------

The remaining overflow lies in six M7 gcell columns over the south slices,
each with one net over the whole slice height. The router's gcell grid,
read back from the routed database, gives M7 a capacity of 9 tracks per
gcell everywhere but blocks 5 of them over every slice, away from the
straps as well as beside them. In the east column no track is blocked.
The router therefore sees 4 M7 tracks per 0.57 um gcell over a slice, where
the ``dc_`` pin field needs up to 6 (two routes for every 0.192 um pin slot).

We probed the cause on copies of the placed database, each routed once
without extra iterations. The 5 blocked tracks stayed when the slices' M7
straps were removed and when M8 was opened, and with M7 as the top layer
the router blocks all of M7 over the slices, as found in run top-m7-range.
Removing the slice's M6 obstruction in the database changed nothing, but a
later check showed that the removal itself had not taken effect, since the
master's obstructions cannot be deleted there. Run top-slice-m6 repeated
that probe with a copy of the slice LEF and found the M6 obstruction to be
the cause. The global router's other engine (``-use_cugr``) reported 11,502
of overflow on the same placement and was not pursued.

Not run
-------

The tree, repair after it and global route with repair were not run on
this placement when this record was written.
