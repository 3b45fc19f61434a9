Slice chains by clock leaf
==========================

After the slice's tree (run slice-slot-pins) repair gave 4,904 scan inputs a
hold buffer of their own, and global route added 1,447 more. About 11% of the
slice's cells were then scan hold buffers, most of them on M2 and M3, where
detailed route later failed. The chains had been stitched by location before
the tree, so a chain ran through flops of many leaves, and at FF a scan input
missed hold wherever its leaf was clocked early against the leaf of the flop
ahead of it.

Cause
-----

We timed the old stitched database after its tree (``clock_tree.odb`` of
slice-slot-pins, flow settings of ``cts.tcl`` before repair) and sorted the
scan inputs by whether the flop ahead of them sits on the same leaf:

.. list-table::
   :header-rows: 1

   * - scan input fed by
     - scan inputs
     - below the 15 ps hold margin
   * - a flop on the same leaf
     - 1,793
     - 0
   * - a flop on another leaf
     - 9,231
     - 3,817
   * - the ``scan_in`` port
     - 4
     - 4

The misses came only from changes of leaf.

Fix
---

The slice's stages now run place, clock tree, stitch, repair. The stitch
reads the tree's database, groups the flops by the net on their clock pin
(578 leaves), visits the leaves along a short path over their centres and
each leaf's flops along a short path from where the chain enters it. Where a
chain passes to another leaf it goes through a ``DLLx1`` clocked by the
launching leaf and placed beside the launching flop, so the bit crosses half
a cycle after launch. The top still stitches by location before its tree.

Results
-------

Both columns start from the same placed database (``place.odb`` of
slice-slot-pins). The clock-tree stage, now reading that database, built the
tree with the same figures as before (72 gates split into 258 clones, port
registers at 444.4 ps mean at SS and 214.4 ps at FF). The old column is the
committed flow's repair log at eight threads, the new one this run, with the
tree and stitch at three threads and repair at two.

.. list-table::
   :header-rows: 1

   * - figure
     - chains before the tree (slice-slot-pins)
     - chains by leaf (this run)
   * - chain lengths
     - 2,757 x 4
     - 2,757 x 4
   * - lock-up latches
     - 0
     - 575 (125, 137, 150, 163 by chain)
   * - chain wire, flop to flop
     - 14,358 um
     - 38,143 um
   * - scan hold buffers (``buffer_scan_inputs``)
     - 4,904
     - 10
   * - hold buffers from repair
     - 789
     - 768
   * - cells after repair
     - 59,921
     - 55,581
   * - area after repair
     - 8,872 um2, 62%
     - 8,639 um2, 61%
   * - WNS / TNS after repair, SS
     - -43.75 ps / -0.49 ns
     - -51.96 ps / -0.70 ns
   * - hold after repair, SS / FF
     - -14.11 / -25.96 ps
     - -6.42 / -23.49 ps

Of the ten scan hold buffers, eight sit on the first scan inputs of chains 0
and 1 behind ``scan_in``, and two on ``u_lanes.s3_id`` flops whose own leaf
feeds them. The repair log has::

    scan hold round 1: 4 scan inputs buffered
    ...
    scan hold round 6: 1 scan inputs buffered
    scan hold buffers: 10
    [INFO RSZ-0032] Inserted 768 hold buffers.

The remaining hold misses are functional paths, as before (412 endpoints
against 418, worst ``u_input.in_back[5]``). Repair still stops at its 300
iterations.

The worst setup path is the same (``pm_ready`` to
``u_merge.pm_occupied[3]``), and its data path and capture clock are within
0.6 ps of the old ones. The budgets SDC counts port delays from
``at_mean_arrival``, which picks the register clock pin nearest the mean at
both corners. That is now ``scan_lockup_19/CLK`` at 448.03 ps, where it was
``u_store.wb_and[1]`` at 439.21 ps, so every port budget starts 8.8 ps later
and WNS and TNS move by about as much. Nothing on the path got slower.

Chains are longer in wire because a leaf's flops lie among other leaves'
flops. The shift test passes on the new netlist and still fails on a
skipped flop (``tests/faults/scan_skip_flop.tcl``)::

    CHECK PASS scan_shift_slice                         (seed 7, 907 s in Icarus)
    CHAIN 2 length 2757 inverted 1 checked 128 mismatches 60 FAIL, first at cycle 2761

The chain check on the stitched database passes (575 latches, each on the
leaf of its launching flop) and fails on the lockup_off_leaf fault. On that
database it leaves utilization to the placed check (60.18% with the tree and
latches, against 57.79% placed).

Not run
-------

Global and detailed route on the new chains, so the count after global
route (1,447 before) and the effect on M2 and M3 are still to be measured.
Sign-off was not run, so equivalence with the latches and the [[allow]]
entry for them are still to be seen in a whole run. The top's chains are
unchanged.
