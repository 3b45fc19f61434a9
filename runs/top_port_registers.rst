Port registers of the top's tree (top-port-registers)
=====================================================

The trunk tree of run top-clock-trunk ran in the flow on the placement of run
top-place-views and left 85 of the 1,716 ``clk`` port registers more than
30 ps from their mean at SS and 39 at FF (DR-34). We ran the tree and repair
stages on copies of that run's stitched database, with the slice tree views
of slice-ready-skid's route stage (370.8 ps at SS and 192.3 ps at FF), each
stage driven directly with ``openroad`` at one or two threads. The base
column is the tree stage of b311e17, which gave the same figures as run
top-place-views. Logs are in the run folder's ``base``, ``t3`` (5a836c7) and
``scratch2`` (ca6322c) builds.

Cause
-----

The builder made one tree for all 3,040 top registers over a region 670 um
wide and 115 um high. Its H-tree stopped after three levels, and each of the
eight last branches drove 9 to 17 leaf buffers as a star spanning up to
289 um, so the leaves' inputs arrived between 739.4 and 805.4 ps at SS. The
84 late registers sat on eight leaves, for three reasons:

.. list-table::
   :header-rows: 1

   * - leaf
     - late port registers
     - worst above the mean, SS
     - cause
   * - ``clkbuf_leaf_16``
     - 28
     - 57.6 ps
     - bank 1's SRAM, and a cluster from slice 0's strip to slice 1's (183 um)
   * - ``clkbuf_leaf_24``
     - 19
     - 51.0 ps
     - the SRAMs of banks 2 and 3
   * - ``clkbuf_leaf_75``
     - 16
     - 40.8 ps
     - a cluster from x = 505 to 705 um (222 um)
   * - ``clkbuf_leaf_14``
     - 9
     - 43.1 ps
     - bank 0's SRAM
   * - ``clkbuf_leaf_85``
     - 6
     - 86.4 ps
     - a cluster from x = 245 to 482 um (266 um)
   * - ``clkbuf_leaf_60``
     - 4
     - 60.7 ps
     - a cluster from the L2 engine at x = 514 um to the east edge
   * - ``clkbuf_leaf_34``
     - 1
     - 33.2 ps
     - the SRAMs of banks 4 and 5
   * - ``clkbuf_leaf_74``
     - 1
     - 52.8 ps
     - east column, fed from a branch 150 um away (input at 804.9 ps)

An SRAM's clock pin takes 25 fF, as much as 50 register clock pins, and the
stage hung each SRAM on its nearest leaf after the tree, so those leaves took
79 to 94 ps at SS, where a compact leaf of 30 registers takes 54 to 61 ps.
Leaves whose cluster spread over 220 to 270 um took 72 to 78 ps. These
clusters are four times the 60 um diameter given to the builder.

Fix
---

Commit ca6322c changes the tree stage (``flow/hsu_top/clock_tree.tcl``) as
follows. The settings, ``clock_balance.tcl`` and ``cts.tcl`` are unchanged,
since the slice's stamps and the top's stitch stamp read them.

- The register root drives a second trunk with a tap at each column's x, and
  one more at the centroid of the east column's registers, fed from the
  trunk's east node. Each register goes to the tap of its column's share of
  the spine, up to the middle of the channel east of it, and the builder
  makes one tree for each tap (484, 501, 558, 1,370 and 127 registers here).
- Each SRAM gets a buffer of its own, of the nearest leaf's size, on that
  leaf's input net.
- A last branch whose leaves see their clock more than 10 ps apart hands the
  late ones to a copy of the branch buffer at their centroid (5 here).
- Each tap is delayed by single-load stages until its port registers meet
  those of the latest tree at both corners. The east tree was the latest,
  54 to 82 ps after the columns at SS. Each stage is BUFx2, BUFx3 or BUFx4,
  RVT or LVT, whichever leaves the worse corner nearer (9 stages here).
- Leaves whose port registers are still more than 24 ps early get a delay
  buffer (one leaf of 7 registers here).

Commit 5a836c7 lets the slice lead choose its stages from the same six cells.
With BUFx4 alone the lead stopped at -15.0 ps at SS and +3.0 ps at FF, and
the boundaries ended at -20.8 to -15.4 ps at SS after legalization.

.. code-block:: text

   clk_register_tap_east: 55 port registers, 0.0 ps at SS and 0.0 ps at FF from clk_register_tap_east
   clk_register_tap_1: 332 port registers, -82.1 ps at SS and -58.3 ps at FF from clk_register_tap_east
   ...
   clk_register_tap_1: 332 port registers, 15.4 ps at SS and -11.8 ps at FF from clk_register_tap_east
   tree balance stages: 9
   lead stage 6, BUFx3_ASAP7_75t_L ahead of clk_register_root: slice registers -8.0 ps at SS and 7.2 ps at FF after the top's
   trunks 19, SRAM 8, branch copies 5, tree balance 9, slice balance 0 and lead 6 buffers
   port registers clk slow: 1716, mean 846.5, from 825.9 to 864.9 ps, 0 more than 30 ps from the mean
   port registers clk fast: 1716, mean 467.8, from 454.7 to 483.8 ps, 0 more than 30 ps from the mean

Before and after
----------------

Figures are the tree stage's own, after legalization, and the repair
stage's summary (``cts_summary.txt``). Slice boundaries are the slice's
registers less the mean of the top's boundary and port registers.

.. list-table::
   :header-rows: 1

   * - figure
     - base (b311e17)
     - after (5a836c7)
   * - port registers at SS, after the tree
     - 795.2 to 917.0 ps around 830.6 ps, 85 outside
     - 825.9 to 864.9 ps around 846.5 ps, none outside
   * - port registers at FF, after the tree
     - 444.3 to 534.7 ps around 472.5 ps, 39 outside
     - 454.7 to 483.8 ps around 467.8 ps, none outside
   * - slice boundaries at SS
     - +2.5 to +9.7 ps
     - -13.8 to -8.4 ps
   * - slice boundaries at FF
     - -0.9 to +4.9 ps
     - +3.6 to +8.1 ps
   * - tree buffers beyond the builder's
     - trunk 11, lead 5
     - trunks 19, SRAM 8, branch copies 5, tree balance 9, leaf balance 1, lead 6
   * - scan-input hold buffers
     - 763
     - not run (the session stopped before repair on the new tree)
   * - hold repair
     - 194 endpoints, 3 buffers, stopped (RSZ-0064) at -58.54 ps
     - not run (the session stopped before repair on the new tree)
   * - hold slack at SS and FF after repair
     - -13.16 ps, -57.39 ps
     - not run (the session stopped before repair on the new tree)
   * - setup WNS at SS and FF after repair
     - -684.95 ps, -403.87 ps
     - not run (the session stopped before repair on the new tree)
   * - port registers at SS and FF after repair
     - 116 and 69 outside
     - not run (the session stopped before repair on the new tree)

Hold repair before the fix never finished its work: it found 194 endpoints,
cycled for 230 iterations and gave up with 3 buffers. The worst endpoint was
``g_slice[5].u_request.req_word[0]``, whose register sat on
``clkbuf_leaf_85`` 86 ps late. Setup is still set by the placement, on the
south slices' inputs and the crossbar (run top-place-views).

Second placement
----------------

The same stage (ca6322c, BUFx4 lead) ran on the scratch placement of run
top-clock-trunk (the first completed placement of run top-spine, on the
earlier floorplan) with that run's later slice views (459.7 ps at SS,
236.1 ps at FF). There the trunk tree
had left the port registers 107.1 ps above their mean at SS. The east tree
took 613 registers, three branches were split and 8 tap stages added.

.. code-block:: text

   port registers clk slow: 1716, mean 903.7, from 882.5 to 926.4 ps, 0 more than 30 ps from the mean
   port registers clk fast: 1716, mean 485.8, from 476.8 to 501.1 ps, 0 more than 30 ps from the mean

Its slice boundaries lay at -19.2 to -13.6 ps at SS and +4.3 to +9.0 ps at
FF. The lead of 5a836c7 was not run on this placement.

Open and not run
----------------

- The taps' stages match the trees at SS or at FF but not both. The east
  tree is fed over a long run and scales less from SS to FF than the columns,
  so the columns end 6 to 15 ps after it at SS and 3 to 12 ps before it at FF.
  This spends about 20 ps of the 30 ps window at SS on both placements.
- The builder still makes left-over clusters over 100 um inside a column
  tree. The branch copies and the leaf balance cover them here, but a
  placement with more of them has not been seen.
- Not run: global and detailed route, the project's clock report and
  sign-off on a routed top, the slice's own flow, and the typical corner.
