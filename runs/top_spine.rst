Top on the revised floorplan
============================

The top was built again from synthesis (RTL of dc1635d, with ``scan_out``
held low outside shift and ``l2_req_write`` reset) on the revised floorplan,
against the placed views of the slice of run slice-slot-pins. Stages ran at
four threads beside the slice's own runs.

Floorplan
---------

The spine is sized from the crossbar at 65% of the M4 tracks beside an
SRAM and the M6 tracks across the whole spine, and the slices' x origins
sit on a 1.728 um grid (a multiple of the site, the M5 and the M7 pitch)::

    crossbar 1358 nets, 2089 tracks at 65% use, spine 81.54 um
    slice 124.740 um, channel 11.772 um, die 687.744 x 343.440 um, east column 139.644 um, x grid 1.728 um
    north and south pins 3512, 0 off their track or under a strap

Every north and south pin of slice k stands on the M7 track within 4 nm of
its slice pin, and slice k + 4's on the next track east. The rows start at
the slices' outer edges, so the 6.21 um north and south margins hold no
cell. The floorplan stops with "crossing pins misplaced" when the top's
straps over a slice move to a 10.2 um pitch (fault ``top_strap_pitch``).

Placement
---------

Cells were labelled by the bank or slice that all their fan-out reaches
(between 589 and 919 cells a bank, 1,766 to 1,966 a slice, port buffers
included). Three ways of holding them beside their SRAM or pin edge were
tried:

- Regions and groups given before global placement: the placer charges each
  group with 8,810 um2 of fixed area against a strip of 438 um2, its
  utilization turns negative (``Utilization: -2.850 %``) and it diverges::

      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

- Groups kept for legalization only: the legalizer stopped on a member in
  the middle of a half-empty strip (``DPL-0017 cannot place instance``),
  with the strips cut to whole rows.
- Members moved into their boxes after a first global placement, in their
  placement order, legalized without regions, and held fixed while a second
  global placement places everything else. This runs; at a strip density
  of 0.35 between 0 and 351 members a slice end more than 1 um outside
  their strip, and at most 23 a bank.

Repair strings repeaters along the routes over the slices and in the edge
margins, where no row lies within the legalizer's reach, and two placements
stopped in their legalization (``DPL-0036``, 11 and then 107 cells). Every legalization at the top now first moves such cells into
the core and off the macro, to the slice's spine edge or the SRAM's nearest
edge.

The first placement to complete reads WNS -522.0 ps and TNS -828.9 ns at
SS,
against -186.0 ps and -82.4 ns in run top-l2-skid::

    Startpoint: dc_rsp_data[312] (input port clocked by clk)
    Endpoint: g_slice[2].u_slice (rising edge-triggered flip-flop clocked by clk)
         1   14.31  116.32   62.82  462.82 ^ dc_rsp_data[312] (in)
         1   31.15   66.29   71.78  534.60 ^ wire68048/Y (BUFx6f_ASAP7_75t_R)
         1   20.83   58.17  155.86  690.47 ^ wire68047/Y (BUFx6f_ASAP7_75t_R)
         ...
                               -521.97   slack (VIOLATED)

The port's route crosses slice 6 and the spine through eight repeaters, the
first of them 155 ps apart: the estimate took the platform's lower-layer
wire resistance for routes that run on M7, and the repeaters that were
moved off slice 6 went to its side edges. The next placement takes M5's
resistance for signals and moves cells off a slice only to its spine edge.
Placed timing with ideal clocks is no judge of the slice boundary, since the
placed slice view counts its own untimed clock path.

Global route
------------

On that placement, with the router's congestion sorted by where each
marker lies:

.. list-table::
   :header-rows: 1

   * - figure
     - top-124
     - uniform 0.3 adjustment
     - M7 0, M4 to M6 0.15 and 0.1
   * - overflow
     - 149,629
     - 198,013
     - 134,133
   * - M7 use
     - not read
     - 10.7%
     - 8.9%

::

    direction, region                      overflow
    Horizontal, over SRAMs                    11510
    Vertical, south slices                    10292
    Horizontal, spine                          8921
    Horizontal, south slices                   3926

The next placement (signal wires at M5's resistance, cells stepped to a
slice's spine edge) reads WNS -423.4 ps and TNS -500.7 ns at SS, and its
global route overflows by 344,456, 186,140 of it on M5.

The markers over the slices pointed first at the slice's abstract. The slice's abstract stops
its obstructions where its shapes stop, at 1.152 um from its sides and
2.137 um from its far edge::

    LAYER M3 ;
     RECT  1.152 0 123.672 122.603 ;

so the router crossed the slices through those strips on M3 and M5, the
layers that the slice fills, and through gcells of no capacity (for
example ``dc_wr_data[54]`` at 114.3, 82.4 um, ``capacity:0 usage:1``). The
views now widen every obstruction from M1 to M6 to the slice's whole
outline. The top placed again on the widened views (same placement figures,
-423.4 ps) still overflows, by 367,111::

    M3             3438174        957053           27.84%             2 /  8 / 114910
    M5             3170639        806061           25.42%             2 /  5 / 178535
    M7             2838586        169884            5.98%             1 /  3 / 18713

    Vertical, south slices                    15888
    Horizontal, over SRAMs                    12816
    Horizontal, spine                         10101

so the gaps were not the cause: the router still assigns the vertical
crossings over the south slices to M3 and M5, which the slice fills, while
M7 carries 6% of its tracks. Why M7 is not taken there (the layer
assignment of long routes, or gcells beside the straps with no track left)
is open; routing each crossing on its M7 track before global routing is
the next thing to try. The horizontal markers over the SRAMs and in the
spine are the crossbar, which only M6 carries over an SRAM.

The first completed placement (east to the right, the spine
with its SRAM pairs and bank logic across the middle, the slice strips at
the spine's edges):

.. image:: images/top_spine_place.png
   :width: 600

Not met, not run
----------------

- The global route overflows on every attempt, so no detailed route was
  started. The figures above are on views whose obstructions had gaps; the
  top is to be placed and routed again on the widened views.
- The clock tree with slice views from the tree of run slice-slot-pins,
  routing, GDS and sign-off were not run in this record.
