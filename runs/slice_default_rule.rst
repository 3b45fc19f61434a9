Slice routed on default clock rules (slice-default-rule)
========================================================

The slice's detailed route had never finished. The first pass on the route
database of run slice-hold-cells took 1 h 2 min at 12 threads and left
22,917 markers, and the second pass ran at 10% in 10 minutes. A third of the
markers lay within 1 um of a clock gate or a lock-up latch.

Cause
-----

The tree builder gives its nets a non-default rule with twice the spacing on
M2 to M6. In the route database 542 nets carried one of 499 such rules, and
those nets reach 10,299 pins, nearly every clock pin of the slice's 10,838
scan flops. Each clock pin is on M1 and the clock routes from M4 up, so every
flop needs a via stack through M2 and M3 with double spacing around it, in
rows that are 61% full.

The same route database was routed for one pass with the rule taken off every
net (a trial outside the flow, at 12 threads, with the run above paused):

.. code-block:: text

                         with the tree's rule      default rule
   pass 0 time           1 h 2 min                 10 min 35 s
   markers after pass 0  22,917                    12,938
   at 30% of the pass    4,733 (6 min 54 s)        1,788 (2 min 38 s)

Of the 12,938, 54% are recheck markers and 29% M2 end-of-line keep-out, the
kinds that the later passes clear. Sign-off names no rule for clock nets, and
the slice's clock nets are short, so the route stage now moves every clock
net to the default rule before global route where a level sets
``clock_default_rule`` (the slice does, the top keeps its trunks' rule).

Route
-----

The route stage ran again on the tree of run slice-hold-cells with the rule
removed, and then the detailed route, both at 12 threads
(``make detail-route-slice NUM_CORES=12``, commit b772bf2):

.. code-block:: text

   route   Clock nets moved to the default rule: 542
           Design area 8679 um^2 61% utilization.   wns max -16.39   tns max -102.12
           ss hold 7.12   ff hold -16.06   overflow 0
           port registers clk slow: 583, mean 448.5, from 431.0 to 472.1 ps
           port registers clk fast: 583, mean 214.9, from 203.0 to 234.9 ps

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - time
   * - 0
     - 12,297
     - 10 min 50 s
   * - 1
     - 1,082
     - 11 min 53 s
   * - 2
     - 472
     - 6 min 5 s
   * - 3
     - 3
     - 1 min 52 s
   * - 4 to 6
     - 1, 1, 0
     - 58 s
   * - whole route
     - 0
     - 31 min 44 s (5 h 16 min CPU, peak 20.0 GB)

The wires total 384,570 um (M2 41,875, M3 106,931, M4 104,742, M5 103,615,
M6 27,406) with 648,429 vias.

Extracted timing
----------------

The ECO stage reads the routed database with extracted parasitics. It read
the SDC before extracting, so the port budgets' reference register, which
the SDC picks as the one nearest the mean clock arrival, was chosen on
unloaded wires. The ECO stage now extracts first, as sign-off does. On
extracted wires the routed slice reads:

.. code-block:: text

   eco_before   ss setup clk 63.71   ff setup clk 182.87
                ss hold clk -81.72   ff hold clk -58.42
                port registers clk slow: 583, mean 289.2, from 250.4 to 334.3 ps, 132 more than 30 ps from the mean
                port registers clk fast: 583, mean 139.4, from 115.4 to 171.6 ps, 21 more than 30 ps from the mean

Setup is met with room, but hold misses by up to 82 ps at SS. The worst path
runs from ``ctl_flush`` into ``ctl_flushed``. Its input counts from the
reference register ``scan_lockup_111`` (217.1 ps early at SS), while
``ctl_flushed`` is clocked at 332.5 ps, behind the tree builder's chain of
14 delay buffers (``delaybuf_57`` to ``delaybuf_70``). The tree and its
balance were built on estimated clock wires, and the estimate at global
route puts the port registers' mean 159 ps later than extraction does
(448.5 against 289.2 ps at SS). The tree builder's delay chains are cells
only and do not shrink with the wires, so the registers behind them come
out late. The flow's window of 431.0 to 472.1 ps at global route is 250.4 to
334.3 ps on extracted wires.

ECO
---

The ECO stage (``flow/scripts/eco.tcl``, commit 2af36a8) now works on the
extracted database in this order:

- the SDC is read after extraction, so the reference register is the one
  that sign-off picks;
- a late port register loses a delay buffer of the tree builder that no
  early port register shares, in rounds, and early ones get a buffer on
  their leaf;
- each endpoint that misses hold by more than a 5 ps margin gets a hold cell
  at its own input, sized to the miss, where its setup slack at SS is at
  least four times the cell's delay at FF (repair_timing -hold inserted no
  cell on extracted wires: 117 endpoints, stuck at ``u_merge.pm_sent``);
- every wire is taken off and the nets are routed again from their guides,
  since the router, run on the routed database, routed every net again over
  the old wires (699,509 markers at 40% of its first pass);
- fillers in both threshold flavours (the R fillers alone stopped
  ``filler_placement`` with DPL-0050 on the L cells' implant), and the
  timing reported on extracted wires again.

.. code-block:: text

   advance round 1: mean 289.2 ps slow, 139.4 ps fast, delaybuf_53_clk removed above 96 late port registers
   advance round 2: mean 286.5 ps slow, 138.0 ps fast, delaybuf_70_clk removed above 21 late port registers
   advance round 3: mean 286.0 ps slow, 137.7 ps fast, delaybuf_69_clk removed above 21 late port registers
   delay round 1: mean 285.4 ps slow, 137.4 ps fast, 15 registers on 1 leaves delayed
   hold round 1: 231 endpoints padded, 0 without setup room
   hold round 2: 3 endpoints padded, 0 without setup room
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:38:34, elapsed time = 00:32:26, memory = 17304.37 (MB), peak = 21667.63 (MB)
   [INFO DPL-0001] Placed 85260 filler instances.

The 234 hold cells are 207 ``HB1xp67``, 19 ``HB2xp67``, 2 ``HB3xp67`` and
6 ``HB4xp67``.

.. list-table::
   :header-rows: 1

   * - extracted, flow's own report
     - before the ECO
     - after the ECO (``eco_after.txt``)
   * - setup WNS at SS / FF
     - +63.71 / +182.87 ps
     - +31.56 / +167.49 ps
   * - hold WNS at SS / FF
     - -81.72 / -58.42 ps
     - +12.55 / +5.06 ps
   * - port registers at SS
     - 250.4 to 334.3 ps around 289.2 ps, 132 outside 30 ps
     - 263.6 to 305.3 ps around 285.8 ps, none outside
   * - port registers at FF
     - 115.4 to 171.6 ps around 139.4 ps, 21 outside
     - 122.8 to 154.2 ps around 137.6 ps, none outside
   * - markers
     - 0
     - 0

The GDS (``make gds-slice``) and the final views (``make
views-final-slice``, one session a corner) were written from this database.
The views give the top a clock latency of 258.8 ps at SS, 188.2 ps at TT
and 127.8 ps at FF. The routed picture is
``runs/images/slice_default_rule_routed.png``.

Not done
--------

The tree is still built and balanced on estimated clock wires, so the ECO
moves the port registers after the fact. Building the tree on a wire figure
that agrees with extraction would leave the ECO less to do; that figure was
not derived. The route stage's hold at FF (-16.06 ps) was left to the ECO.
