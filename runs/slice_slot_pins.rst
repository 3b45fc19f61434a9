Slice with slot pins and gates at the leaves
============================================

The slice of run slice-first-pass (``CACHE_ENTRIES = 8``, 53,875 cells after
synthesis, RTL unchanged) was built again from its floorplan with the pin
edge, clock tree and repairs that the revised floorplan and review findings
DR-13, DR-14, DR-21, DR-22 and DR-25 ask for. Every stage ran at eight
threads, on the flow of commits 52c74e2 to d5d0d24.

Pins
----

All 596 signal pins are on the bottom edge, the one that faces the spine,
on M5. The floorplan walks the edge in 192 nm slots (four M5 tracks, three
M7 tracks) and takes a slot for a crossing pin only where the M7 track above
it and the next one east are clear of the top's M7 straps over the slice
(0.544 um wide, one every 5.4 um from 2.7 um)::

    pin slots: 639 slots, 553 clear, 439 crossing pins, 157 spine pins (86 in the middle, 71 under straps)

The ``rz_`` and ``pm_`` pins fill clear slots from the west end and the
``dc_`` pins from the east end. The ``st_``, ``ctl_``, clock, reset and scan
pins take the strap slots inside those groups and then pack two M5 tracks
apart in the middle. The rows stop 4.32 um short of the pin edge and 2.16 um
short of the others, which keeps the die square at 124.740 um. The
floorplan check passes (58% utilization, every pin on the bottom edge on
M5).

Clock tree
----------

The tree builder treats each synthesized gate as a sink and balances its
branch by growing a subtree of buffers under it, so that a gate with 159
flops sat about 160 ps ahead of them (run slice-first-pass) and its enable
lost as much of the cycle. The clock-tree stage now does three things
before and after the builder:

- Each synthesized gate with more than 24 flops is split by location into
  clones of at most 24, each at its flops' centre (72 gates, 258 clones).
- After the builder, each gate with at most 40 flops loses its subtree and
  drives its flops itself (as ``ICGx3``), and the delay goes back as a chain
  of ``BUFx2`` ahead of its clock pin, until its flops arrive within
  12.4 ps of where they did (496 gates, 1,488 subtree buffers out, 846 lead
  buffers in). The RTL's own four gates stay near the root.
- The registers on port paths (609) are held within 30 ps of their mean. On
  this tree none needed a balancing buffer::

    port registers slow: 609, mean 444.4, from 420.5 to 468.3 ps, 0 more than 30 ps from the mean
    port registers fast: 609, mean 214.4, from 195.3 to 230.5 ps, 0 more than 30 ps from the mean

A first attempt that balanced the port registers up to the latest of them
raised their mean to 476 ps, which cost hold on every path into them from
inside, and was dropped for the present rule (move only the registers more
than 24 ps below the mean).

Shift
-----

Repair times ``scan_en`` as a plain input and now gives every scan input the
shift period's ten cycles of setup, as the shift mode's own constraints do.
Hold repair then stopped at -30.3 ps on scan inputs whose chain joins flops
78 ps apart at FF, because repair buffers the whole driving net and that
would slow the flop's functional load. Each scan input below the 15 ps hold
margin now gets a buffer of its own before repair::

    scan hold round 1: 3841 scan inputs buffered
    ...
    scan hold round 5: 26 scan inputs buffered
    scan hold buffers: 4904

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS unless named)
     - slice-first-pass
     - this run
   * - after the tree and repair: WNS / TNS
     - -44.07 ps / -1.44 ns
     - -43.75 ps / -0.49 ns
   * - hold after the tree, SS / FF
     - +16.1 / -14.2 ps
     - -14.1 / -26.0 ps (repair bounded at 300 iterations)
   * - worst endpoints after the tree
     - gate enables, ``_94391_/ENA`` and others
     - ``u_merge.pm_occupied`` and ``pm_tail``, from ``pm_ready``
   * - after global route and repair: WNS / TNS
     - -43.31 ps / -0.63 ns
     - -55.09 ps / -2.63 ns
   * - hold after global route, SS / FF
     - +22.1 / +0.15 ps
     - +21.4 / -3.7 ps
   * - registers on port paths after global route, SS / FF
     - not measured
     - 435.6 to 488.4 ps around 460.8 ps / 202.4 to 239.9 ps around 222.5 ps
   * - global route overflow
     - 0
     - 0 (M2 59.7%, M3 59.6%, M4 44.7%, M5 33.8%, M6 5.8%)
   * - utilization
     - 66% after global route
     - 63% after global route (9,035 um2)

The worst paths run from the ``pm_ready`` input, which arrives 700 ps into
the cycle by the port budget, to the pass-mask registers, with about 250 ps
left for the input buffer, the logic and setup. Repair on global-route
parasitics moved WNS by nothing in 300 iterations, and is now bounded at
100. The gate enables no longer lead.

The route stage crashed once in the router (a segmentation fault in
``GlobalRouter::addDirtyNet`` while legalizing) after the scan inputs' own
buffers were inserted outside the incremental route; they now go in inside
it.

The placed picture, after the tree (the pin edge at the bottom):

.. image:: images/slice_slot_pins_tree.png
   :width: 400

Detailed route
--------------

The detailed route ran on this database at twelve threads beside the top's
runs. Its first pass took 1 h 10 min (peak 19.5 GB) and left more markers
than the first slice's (20,131), most of them on M2 and M3 again::

    [INFO DRT-0199]   Number of violations = 28904.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      301      0   2933      0   3725      0    849      0    137      0      6
    Short                0      1   1406     47   1352     36    367     33     97      2      8
    eolKeepOut           0      0   6795      0    827      0    912      0     84      0      0

The global-route adjustments of 0.6 on M2 and 0.45 on M3 did not move the
routes off those layers (M6 still carries 5.8% of its tracks), and the
scan inputs' own hold buffers (4,904 after the tree, 1,447 more after
global route) add cells where the chains cross skewed groups. The pins'
layer, M5, has few markers. The route was in its second pass when the
session ended, so no final database, GDS, final views or sign-off run came
of it.
