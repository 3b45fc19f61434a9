Slice detailed-route markers (slice-route-markers)
==================================================

The slice's detailed route had never finished, and no marker report had been
read (DR-33). This run takes the route-stage database of run slice-ready-skid
on its second routing adjustments (commit 8241a1e, 0 overflow, WNS -42.12 ps
at SS) through the router's first passes with a marker report, at 7 threads
beside other runs, and classes the markers.

First pass
----------

Pass 0 took 1 h 59 min (12 h 28 min of CPU time) with a peak of 18.1 GB and
left 23,227 markers, against 29,574 on the first adjustments:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    455      0    583      0     42      0
   EOL                  0    442      0     77      0    223      0     52      0      0
   Metal Spacing      290   1388      0   2168      0   1013      0    413      0     29
   Recheck             10   3091      0   2691      0   1328      0    387      0     31
   Short                0    699     23    571     12    398     77    373      4     35
   eolKeepOut           0   4635      0    422      0   1010      0    252      0      3

M2 holds 10,255 of them (44%), most of them end-of-line keep-outs and
rechecks, then M3 with 5,929 (26%) and M4 with 3,972 (17%). M2 is the first
routing layer above the cells' M1 pins, so these are pin-access markers.
The router writes its marker file only after passes 1 and up (and after
iteration 0 only with ``set_debug_level DRT report 1``), so the classes by
region below come from the report after pass 1.

Cell density
------------

The routed placement was binned into 5 um squares (the cells' boxes of
``flow/scripts/unit_image.tcl`` on the route database). The median bin holds
63% cells and the 90th percentile 76%, but 23 bins hold 80 to 99%. The
densest sit at the pin edge, where the input registers and the hold buffers
on the port inputs share the first rows (75 to 85 ``BUFx2`` in a 25 um2 bin),
and in the queue's beat buffer:

.. list-table::
   :header-rows: 1

   * - bin (um)
     - cells
     - unit
     - most cells
   * - 10, 5
     - 99.5%
     - input
     - 75 BUFx2, 42 SDFHx1
   * - 5, 10
     - 99.1%
     - input
     - 85 BUFx2, 32 SDFHx1
   * - 5, 5
     - 92.4%
     - input
     - 83 BUFx2, 29 SDFHx1
   * - 50, 60
     - 90.7%
     - queue
     - 22 BUFx2, 18 SDFHx1, 15 ICGx3
   * - 65, 110
     - 88.1%
     - queue
     - 40 SDFHx1, 18 OAI22x1

The placement ran with no cell padding at a target density of 0.66, and the
hold buffers that the tree stage adds were legalized beside their flops
with nothing to keep a site between neighbours.

Trial: padding at the route stage
---------------------------------

A site of padding on each side of every cell, applied by legalizing the
route database again and routing it globally again (no repair), moved cells
by 0.4 um on average and up to 34.2 um (the input registers at the pin
edge). Its first pass reached 50% in 38 minutes with 4,738 markers,
against 4,651 for the unpadded database at 50%, and was stopped by the
kernel's out-of-memory killer about 55 minutes in, with the unpadded pass
beside it (15 to 17 GB each). This trial decided nothing, except that two
slice routes cannot run side by side on this machine.

Fix
---

Padding of one site on each side of every cell now applies to the slice in
global placement and in every legalization after it (the tree, repair and
route stages), with the target density raised from 0.66 to 0.78 because the
padded cells fill 73% of the core. It is set once in the slice's settings.
The run on it is recorded below when it reaches global route.
