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

Timing on the routed database
-----------------------------

The first ECO runs (2af36a8) timed the routed slice after
``extract_parasitics`` alone. The timer takes extracted wires only from a
SPEF that is read back, so every net was timed as its pins alone (``clk``
3.4 fF against 21.1 fF), and the clock looked 160 ps faster than at global
route. On those figures the ECO moved the port registers by taking two of
the tree builder's delay buffers out and padded 234 hold endpoints. The
first whole sign-off run, on that database, then found setup at SS missed by
102.25 ps on ``ctl_flush`` into ``ctl_flushed`` (a hold cell on an input
that had no hold miss, behind a register the ECO had clocked early), and
three more faults of the flow:

- extraction drops the router's patches from the database, and the ECO wrote
  its database after extracting (sign-off's routing check: 11,913 M2 and 772
  M3 minimum-area faults, 14,770 V1 enclosures in the DRC deck);
- KLayout's DEF reader joined six wire-end stubs of 3 nm into the segment
  before them and dropped that segment's extension (six M2 pieces missing
  from the GDS);
- ``scan_out[3]`` was driven by its chain's last flop, which also drives
  logic (no port buffer);
- 5,268 of 11,705 clock pins had more than the 60 ps slew at TT that
  sign-off's clocks check allows (112.9 ps behind an ``ICGx3`` gate clone
  with 25 flops).

``flow/scripts/extract.tcl`` now sets the kit's via resistances on the cut
layers, extracts, writes the SPEF and reads it back (4a8cf0f), for the ECO
stage and the routed views. The ECO writes its database and DEF before it
extracts, buffers an output port that shares its driver with logic, and
``stream.sh`` leaves wire-end stubs that lie inside the previous segment's
extension out of the DEF that it streams (9 on this database). Leaf clock
gates take ``ICGx8DC`` (31 ps into 30 fF at TT, against 78 ps for
``ICGx3``), and legalization may move any cell, since every net is routed
again (2464c88, 89ea4a0).

With the SPEF read back, the routed slice before the ECO reads:

.. code-block:: text

   eco_before   ss setup clk -27.90   ff setup clk 149.88
                ss hold clk 5.31      ff hold clk -13.26
                port registers clk slow: 583, mean 438.2, from 425.0 to 460.7 ps, 0 more than 30 ps from the mean
                port registers clk fast: 583, mean 200.4, from 188.9 to 216.4 ps, 0 more than 30 ps from the mean

These agree with the global-route estimate (port registers 431.0 to
472.1 ps), so the tree's balance holds on extracted wires and the clock
balance of the ECO has nothing to move.

ECO
---

The ECO stage (``flow/scripts/eco.tcl``) reads the routed database, extracts
and reads the SPEF back, then reads the SDC, so that the budgets' reference
register is the one that sign-off picks. It then:

- gives every clock gate that drives registers directly ``ICGx8DC`` (489
  gates);
- takes out a delay buffer of the tree builder above late port registers and
  puts a buffer on the leaf of early ones, in rounds (none was needed here);
- buffers output ports that share their driver with logic (4, among them
  ``scan_out[3]``);
- repairs setup, and pads each endpoint that misses hold by more than a
  5 ps margin with a hold cell at its own input, where its setup slack at SS
  is at least four times the cell's delay at FF (``repair_timing -hold``
  inserted no cell on extracted wires);
- legalizes, takes every wire off and routes all nets again from their
  guides (the router, run on the routed database, routed every net again
  over the old wires: 699,509 markers at 40% of its first pass);
- fills in both threshold flavours (the R fillers alone stopped
  ``filler_placement`` with DPL-0050), writes the database and DEF, and only
  then extracts and reports.

On the run of 89ea4a0, before its route:

.. code-block:: text

   leaf clock gates made ICGx8DC_ASAP7_75t_L: 489
   port registers clk slow: 583, mean 434.5, from 416.4 to 455.2 ps, 0 more than 30 ps from the mean
   port registers clk fast: 583, mean 198.7, from 183.9 to 216.4 ps, 0 more than 30 ps from the mean
   output ports buffered: 4
   [INFO RSZ-0094] Found 479 endpoints with setup violations.
   [INFO RSZ-0051] Resized 99 instances: 17 up, 0 up match, 0 down, 82 VT
   hold round 1: 105 endpoints padded, 47 without setup room
   hold round 2: 1 endpoints padded, 50 without setup room
   Total Placement Failures:          0

The 50 endpoints left are slice input registers within the 5 ps margin
(the worst, ``u_input.in_back[9]``, 1.7 ps short of hold at FF) whose setup
slack of 32 to 47 ps is below the rule's 48 ps for the smallest hold cell.

The route after the ECO took 38 min 59 s at 12 threads (first pass 18,575
markers, the legalization having moved cells on 11,864 nets) and left 0
markers. The ECO added 106 hold cells (104 ``HB1xp67``) and placed 83,959
fillers. On extracted wires read back as SPEF (``eco_after.txt``):

.. list-table::
   :header-rows: 1

   * - routed, extracted, flow's own report
     - before the ECO
     - after the ECO of 89ea4a0
   * - setup WNS at SS / FF
     - -27.90 / +149.88 ps
     - -27.46 / +154.70 ps (TNS -0.713 ns)
   * - hold WNS at SS / FF
     - +5.31 / -13.26 ps
     - +17.11 / -12.46 ps
   * - port registers at SS
     - 425.0 to 460.7 ps around 438.2 ps
     - 408.2 to 446.5 ps around 425.3 ps, none outside 30 ps
   * - port registers at FF
     - 188.9 to 216.4 ps around 200.4 ps
     - 180.9 to 214.9 ps around 195.2 ps, none outside 30 ps
   * - slew over the 320 ps limit
     - none
     - 35 pins, the ``SE`` pins of leaf gates (349.9 ps)
   * - markers
     - 0
     - 0

The stronger leaf gates load ``scan_en``'s net with their larger ``SE``
pins, and the repair after the swap ran on wires that were no longer there,
so 35 of those pins came out over the slew limit. Setup did not improve:
moving every cell in legalization cost what repair had gained. Both point
at the tree stage, which should build the leaf gates strong from the start
so that the tree's repair and the route see them.

Sign-off
--------

The whole run (``signoff run signoff/hsu_slice.toml --record``, modes
``func`` and ``shift``) on the ECO of 89ea4a0 and its GDS ended in SIGNOFF
FAIL, 22 checks passed. ``runs/signoff.csv`` holds its figures. Excerpts:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1017 s
   PASS  bench        15 of 15 items passed, 195 s
   PASS  equiv        5 of 5 items passed, 288 s
   PASS  mutants      2 of 2 items passed, 1426 s
   PASS  gatesim      24 of 24 items passed, 1450 s
   PASS  power        3 of 3 items passed, 1511 s
   PASS  ir           2 of 2 items passed, 1659 s
   FAIL  electrical   11 of 13 items passed, 397 s
           fail slew/func/SS: 35 pins over; worst _94836__clone4/SE 0.3499 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 407 s
           fail setup/func/SS: -0.027456 ns (at least 0), u_merge.merge_part_max[17]$_DFF_P_/QN to u_cache.beat_max[1][178]$_DFFE_PP_/D; 127 of 23324 endpoints miss, by 0.7495 ns in all
           fail hold/func/FF: -0.002685 ns (at least 0), ctl_flush to u_input.rz_ready$_SDFF_PP0_/D; 2 of 23324 endpoints miss
   FAIL  lvs          6 of 7 items passed, 546 s
           fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 108.871 10.845 um, on M2 at 13.111 110.817 um
   FAIL  clocks       8 of 10 items passed, 1988 s
           fail slew/func/TT: 79.021 ps (at most 60), scan_lockup_418/CLK; 35 of 11705 pins over
   ERROR faults       2 of 4 items passed, 164 s
           error late_port_register: the command fails without the fault
           error strip_wire: the command fails without the fault: Error: views.tcl, 297 2635 M5 wire points lie in the pin strip off the pins
   SIGNOFF FAIL hsu_slice (not signed off): 22 passed; failed: drc, lvs, slack, clocks, electrical, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ECO of 89ea4a0)
     - value
   * - setup WNS at SS / TT / FF, func
     - -27.46 / +92.55 / +144.01 ps
   * - hold WNS at FF / SS, func
     - -2.69 / +28.06 ps
   * - static IR drop at the workload's power
     - 0.79% (5.00 mV), limit 1.2%
   * - power in the workload window
     - 11.86 mW, 5.58 mW of it in the clock network
   * - clock latency, skew, port-register skew
     - 380.4 ps, 104.5 ps, 36.2 ps
   * - clock-pin slew at TT
     - 79.0 ps, 35 pins over 60 ps
   * - router and DRC-deck markers judged
     - 0 and 0 (11,677 deck markers in 13 rules that stock blocks break too)
   * - placed cells, utilization
     - 55,670, 62.4%
   * - mutants, control mutants, lines, branches
     - 100%, 95% (survivor 109, listed in the README), 100%, 100%

Own checks on the same database: SLVT share 0.00%
(``scripts/slvt_share.tcl``), idle standard-cell power 9.54% of full load
(``scripts/idle_power.sh``: 1.125 mW idle, 11.790 mW in the workload, limit
15%), port registers within 22.1 ps of their mean at SS and 18.7 ps at FF
(``scripts/clock_report.tcl``). The idle-power check first stopped on the
L-flavour fillers, which have no empty model, and now leaves fillers,
decaps and taps out of its simulated netlist.

The two GDS pieces were wire-end stubs that are wires of their own, which
the stream filter had reduced to single points; it now keeps them, and
``signoff run --only drc,lvs,faults --record`` on the new GDS passed lvs
(lvs 7 of 7, drc 3 of 3 with 0 judged markers, and the late-register fault caught). The fault ``late_port_register`` read a database
that only its build step writes, so its command failed on the clean copy;
the build step now plants the late register in the copy's own
``final.odb``. The routed views' strip check miscounted the router's
patches (a ``RECT``'s offsets read as points: 2,635), and with them read
as offsets it still finds 4 M5 wire points in the pin strip off the pins
(``dc_wr_data[21]``, ``scan_in[1]``, ``scan_in[3]`` and ``dc_wr_data[28]``
run M5 in the strip). So the final views were not written from this
database, and the ``strip_wire`` fault cannot pass its clean run. The
route needs an M5 blockage in the strip outside the pins' tracks.

Not done
--------

The tree is still built with ``ICGx3`` leaf gates, which the ECO replaces;
the tree stage should take the strong gate itself (``gate_leaf_master``),
which reruns the slice from its tree. The hold padding's setup-room rule is
coarse: it left 50 input registers within 5 ps of hold.
