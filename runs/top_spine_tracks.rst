Top spine on the router's tracks (top-spine-tracks)
===================================================

The spine of run top-spine was sized for the crossbar at 65% of the raw M4
and M6 tracks through an SRAM (81.54 um), and its global route overflowed
over the SRAMs and in the spine, 12,336 and 9,446 even with M7 open over the
slices (run top-m7-range). The router derates M4 by 0.15 and M6 by 0.1 per
0.57 um gcell, rounding down, and the M6 straps take their own tracks, so
the crossbar had 76.9% of what the router was given at an SRAM's cut.

Floorplan
---------

The floorplan now counts the router's tracks at an SRAM's cut: the M4 and
M6 tracks of each gcell from the track grid, less the SRAM's obstructions and
the tracks within spacing of an M6 strap, derated by the layer's adjustment
and rounded down per gcell. M2 is left to the cells. The spine grows by rows
until the crossbar's 1,358 nets take at most 55% of them, and the count is
made again on the placed SRAMs::

    crossbar 1358 nets, spine 104.49 um for 55% of the router's tracks at an SRAM's cut
    slice 124.740 um, channel 11.772 um, die 732.672 x 366.390 um, ratio 2.000, east column 184.572 um, x grid 1.728 um
    router tracks at an SRAM's cut: M4 1082, M6 1391, 2473 in all, gcell 0.570 um; crossbar 1358 nets, 54.9% of them
    north and south pins 3512, 0 off their track or under a strap

Over an SRAM, where only M6 counts, the count agrees with the capacities in
run top-spine's congestion markers in 69 of 72 gcells and is one track lower
in the other three, which lie beside a strap. The count was not compared with
the router gcell by gcell beside the SRAMs, where the markers add M2 in.

The floorplan stops with "spine short of tracks" when the outline is made at
81.54 um (fault ``top_spine_raw_tracks``, 76.9%). It still stops with
"crossing pins misplaced" when the straps over a slice move to a 10.2 um pitch
(fault ``top_strap_pitch``, 432 of the 3,512 north and south pins) and when
the columns move by one site (all 3,512 off their track by 54 nm, a scratch
edit and not a listed fault).

.. list-table::
   :header-rows: 1

   * - figure
     - top-spine
     - top-spine-tracks
   * - spine
     - 81.54 um
     - 104.49 um
   * - router's M4 and M6 tracks at an SRAM's cut
     - 1,767 (684 and 1,083)
     - 2,473 (1,082 and 1,391)
   * - crossbar's share of them
     - 76.9%
     - 54.9%
   * - die
     - 687.744 x 343.440 um
     - 732.672 x 366.390 um
   * - ratio, east column
     - 2.003, 139.644 um
     - 2.000, 184.572 um
   * - placed WNS and TNS at SS (ideal clocks)
     - -423.4 ps, -500.7 ns
     - -339.0 ps, -580.9 ns
   * - cell area with macros
     - 136,796 um2, 61%
     - 136,610 um2, 54%
   * - global route overflow (range to M8, M8 closed)
     - 54,259 (top-m7-range)
     - 4,123
   * - horizontal, over the SRAMs
     - 12,336
     - 1,466
   * - horizontal, in the spine
     - 9,446
     - 544

Placement
---------

The top was placed from the synthesis of run top-spine (RTL of dc1635d), on
the slice views of that run's last placement, with the flow of this record
at three threads. The floorplan check passes. It had stopped at its
keep-out line and then on the settings, which wrap the legalizer, and now
fails on a cell moved into the south margin (fault ``cell_in_margin``).

Placed timing at SS reads WNS -339.0 ps and TNS -580.9 ns, and -104.9 ps at
FF. The worst path is a port into a south slice across the north slice and
the spine, timed against the placed slice view's own clock tree::

    Startpoint: pm_ready[7] (input port clocked by clk)
    Endpoint: g_slice[7].u_slice (rising edge-triggered flip-flop clocked by clk)
         1   37.06  294.74  174.76  674.76 ^ pm_ready[7] (in)
                       -236.95  733.05   macro clock tree delay
                       -260.69  472.36   library setup time
                               -339.03   slack (VIOLATED)

The slice views predate the skid register behind ``pm_ready`` of run
slice-ready-skid. Between 15 and 676 members of a slice end more than 1 um
outside their strip, and at most 108 of a bank.

Each bank's and slice's cells in their own colour, with their regions
outlined (banks warm, slices cool):

.. image:: images/top_spine_tracks_place.png
   :width: 600

Global route
------------

The flow's global route (range M2 to M8 with M8 closed, three congestion
iterations) on this placement::

    M2             2575770        523868           20.34%             4 /  0 / 243
    M3             4499396        769747           17.11%             1 /  6 / 934
    M4             4144278        794603           19.17%             6 /  1 / 877
    M5             4118852        647344           15.72%             1 /  5 / 237
    M6             3372629        774403           22.96%             7 /  1 / 1604
    M7             4934586        632541           12.82%             1 /  4 / 228
    Total         23645511       4142506           17.52%            20 / 17 / 4123
    Guides above M7: 0 on 0 nets

    direction, region                      overflow
    Horizontal, over SRAMs                     1466
    Vertical, south slices                      721
    Vertical, spine                             628
    Horizontal, spine                           544
    Horizontal, south slices                    341
    Horizontal, edge margins                    317

Of the 1,466 over the SRAMs, 1,316 lie over bank 2's SRAM, the west one
under column 1, in gcells of capacity 8, which is M6 alone. The crossbar
there keeps to the band of the SRAMs and their bank logic rather than
spreading to M4 beside them, so the share at the whole cut does not bound
the band over one SRAM.

Not met, not run
----------------

- Global route still overflows (4,123), so no detailed route was started.
- The clock tree, routing, GDS and sign-off were not run on this placement.
- The top was not built again on the slice of run slice-ready-skid.
