Bank boxes rerun on the 124.74 um slice (top-bank-boxes-rerun)
===============================================================

Commit 1c1d433 was written after run top-bank-boxes and carried three
changes that no run had yet tried: each bank arbiter kept as a module of its
own in synthesis, the spine rows level with the SRAMs removed outside the
logic columns, and each port clamp put back under its track after the
strip scaling. We reran synthesis, floorplan, grid, scan, placement and the
global route estimate from that commit (flow files of 54a1f6c, which changes
only the make rules) in a fresh build at 4 threads. The slice views came
from the slice flow's placement on the 124.74 um floorplan of df7667f,
written at 11:31 UTC and copied into the build folder before use.

.. code-block:: text

   crossbar 1358 nets, spine 104.49 um for 55% of the router's tracks at an SRAM's cut
   rows level with the SRAMs outside the logic columns: 656 removed
   Design area 137347 um^2 54% utilization.
   tns max -127422.16
   wns max -120.20
   Total         23695507       4195261           17.70%            18 / 20 / 4093

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS, ideal clocks)
     - top-bank-boxes (record)
     - rerun
   * - WNS / TNS
     - -145.01 ps / -169.4 ns
     - -120.20 ps / -127.4 ns
   * - WNS at FF
     - +128.75 ps
     - +120.36 ps
   * - port to slice pin
     - +58.39 ps
     - +77.57 ps
   * - slice pin to port
     - -24.53 ps
     - -43.39 ps (``dc_wr_data[740]``, isolation fan-out)
   * - spine register to SRAM
     - -130.23 ps
     - -112.36 ps (engine request to bank 5)
   * - SRAM to response register
     - -53.88 ps
     - -120.20 ps (bank 0 to the engine's response register)
   * - grant into a request register
     - -135.22 ps
     - -110.45 ps
   * - into the L2 engine
     - -105.03 ps
     - -105.77 ps
   * - global route overflow
     - 19,039
     - 4,093

The record's figures were not reproduced, since the slice views and three
placement changes differ from that run. The overflow fell by three
quarters. Over the SRAMs it is 718 where it was 8,602, and 622 of it now lies
over bank 2's SRAM alone.

.. code-block:: text

   direction, region                      overflow
   Vertical, south slices                     1318
   Vertical, spine                            1097
   Horizontal, over SRAMs                      718
   Horizontal, spine                           679
   Horizontal, north slices                    193
   Horizontal, over bank 2's SRAM              622

.. image:: images/top_bank_boxes_rerun_place.png

The placed picture fills each bank's cells in a warm colour and each
slice's in a cool one, with the regions outlined in white. The congestion
picture draws horizontal markers in reds and vertical ones in blues, darker
for more overflow in a gcell, over the slices (white) and SRAMs (yellow).

.. image:: images/top_bank_boxes_rerun_congestion.png

What the route showed
---------------------

We followed the nets of each marker group through their buffers to the
real driver and loads.

- Over bank 2's SRAM the nets are bank 3's write data (the multiplexer
  outputs to ``wd_in``), request buses and read data. Bank 3's box spans
  the whole SRAM pair below it, and its multiplexers stood at the box's
  west end (x = 181 to 186 um), above bank 2's SRAM and 30 um from bank 3's
  pins in the logic column.
- In the placed picture every group's members stand in a dense triangle at
  one end of its box. The regions scale the members from their spread
  after the first global placement, and a few far members stretch that
  spread, so that the rest fall within a few microns. The spine markers
  beside the north slices' pin edges lie on these piles.
- The vertical overflow over the south slices is eight M7 gcell columns
  with one net each over the whole slice height (218 gcells apiece). Each
  column overlaps a VSS or VDD_SW strap by 0.04 to 0.2 um and the router
  gives it a capacity of 0 to 4 where its M7 tracks number about 9. The
  nets are north slices' ``dc_rsp_data`` inputs, which the router moved
  off their own track. ``dc_rsp_data[38]`` leaves its pin at x = 74.9 um,
  runs west on M6 in the edge margin and up on M5 at x = 57.6 um over the
  slice, where M5 is blocked.
- The tie-high cell from synthesis drives every isolation flop's unused
  reset, the D pins of both reset synchronizers and their unused sets, one
  net across the spine with a 3,559 ps edge. This is the slew that run
  top-bank-boxes took for the ``rst_n`` set. The isolation flops' set is
  driven by the ``rst_n`` port buffer and meets the slew limit.

The other classes are timing inside the placement: the engine's request
register at the east end reaches bank 5 through 450 ps of RVT buffers, the
read data of bank 0 reaches the engine's response register through five
``BUFx24`` stages of 130 to 150 ps each, and the isolation flop drives its
slice's 293 clamps through a three-level tree with a 177 ps edge.

Not run
-------

The tree, repair after it and global route with repair were not run on
this placement.
