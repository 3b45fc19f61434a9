Top with the crossbar's centre stage (top-spine-centre)
=======================================================

This run builds the top from synthesis on the RTL of b132c87, in which every
requester's arbitrated request register, grant replica and response register
form a stage at the spine's centre behind a strip register beside each
slice, the sequencer's clock enable and slice reset are registered beside
each slice, each strip has a reset stage of its own, and ``slices_idle``
takes a per-slice stage (plan, Spine centre and Power sequencer). The
placement regions of a8c76f6 and 448aebb put the centre stage in a box
between the two middle SRAM pairs. The slice views are those of run
top-port-timing, by absolute path: the placed views in
``/var/cache/babax-hsu/build/flow_slice/views`` up to placement and the
views from the slice's global route in ``.../views_tree`` from the tree on.
Every stage ran at 3 threads, synthesis to placement by ``make place-top``
and the later stages by their own commands, as in run top-port-timing.

Why the RTL changed
-------------------

After the tree's repair in run top-port-timing the worst ``clk`` paths at
SS were legs that crossed the die in one cycle: read data from the west
banks into the L2 engine's east-end response register (-248.22 ps), bank 7
into slice 0's response register (-231.55 ps), the engine's east-end
request register into banks 0 and 1's SRAM inputs (-227.63 ps), bank lines
through a far replica into a request register (-216.80 ps), the sequencer's
clock enable into the clock gates of slices 4 and 0 (-234.42 and
-230.83 ps), and slice 6's ``ctl_idle`` into ``slices_idle`` (-228.07 ps).
A probe of that repaired database with the stage's M5 clock wires found the
worst path into slice 0's isolation flop coming from the core reset
synchronizer (-91.2 ps), not from the sequencer.

The plan's spare cycle went to the strip register in front of the centre
register, rather than to a bank input register, because the latter would
leave the 410 um leg with the arbiter and multiplexer in front of it. The
bench measures the miss at 17 cycles against 11 for a hit (16 before), one
cycle inside the limit of 7.

Function checks on the changed RTL
----------------------------------

``signoff run signoff/hsu_top.toml --only lock,design,bench,coverage,mutants``
on b132c87:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  mutants      2 of 2 items passed, 759 s
   figures: bench_samples_per_clock=128 ...
   lines_percent 99.83, branches_percent 99.80, mutants_percent 93.33, control_mutants_percent 85.0

Mutants fell from 29 to 28 of 30 and control from 18 to 17 of 20. The two
new survivors are equivalent at the top's ports (README, Closed and open).
The slices-off check on RTL (``tests/slices_off/run.sh rtl``, 0 unknowns,
16 reset edges for every slice), the test-mode check and the control-output
check on the top's RTL pass. ``make model`` was not run, since ``rumur`` is
not installed on this machine.

Placement
---------

The first placement spread the centre group by rank over its box and held
it there, as the strips and banks are held. Its 16,271 cells lost their
neighbours, a replica's arbiter ending across the 79 x 86 um box from its
centre register, and repair's buffers were legalized up to 150 um east of
their nets. The placement was stopped at its reports:

.. code-block:: text

   grant into a centre register              -848.91  g_slice[3].u_centre_request.req_write$_DFFE_PP_/D
   spine register to SRAM                    -807.50  g_bank[5].u_bank.u_ram/wd_in[46]
   from the core reset                       -455.77  g_slice[1].u_grant.g_bank[2].u_arbiter/above_last[8]$_SDFFE_PN0P_/D

The centre group is now scaled into its box, which keeps its members' places
relative to one another, and is left free in the second global placement.
The placer then moved 14,009 of its cells more than 1 um out of the box. The
replicas gathered between the second and fourth SRAM pairs (x = 332 to
486 um, around 357 um), each centre register moved toward its requester
(slice 0's around x = 187 um, slice 3's around 426 um, the engine's around
468 um), and each response register lies between its requester and the
middle (slice 0's around 267 um, slice 3's around 388 um).

.. list-table:: Path classes at SS after placement, ideal clocks
   :header-rows: 1

   * - class
     - top-slice-m6 (placement of top-port-timing)
     - top-spine-centre
   * - port to slice pin
     - +78.91
     - +78.91
   * - slice pin to port
     - -40.91
     - +11.47
   * - slice request pin to the strip register
     - +328.13
     - +429.49
   * - strip register to centre register
     - none
     - +483.92
   * - request register to SRAM
     - -115.56
     - -5.93
   * - SRAM to response register
     - -139.35
     - +3.52
   * - response register to slice pin
     - +594.38
     - +395.58
   * - grant into a request register
     - -105.97
     - +4.48
   * - from the L2 engine
     - +765.77
     - +661.53
   * - into the L2 engine
     - +38.12
     - +22.96
   * - from the power sequencer
     - not read
     - +779.52
   * - from the core reset
     - not read
     - +30.78

.. code-block:: text

   Design area 137066 um^2 55% utilization.
   tns max -5.93
   wns max -5.93
   clk -5.93 at SS, +179.11 at FF

The worst path at SS is a centre register into bank 0's ``we_in``
(-5.93 ps), the only failing endpoint.

.. image:: images/top_spine_centre_place.png
   :width: 600
   :alt: hsu_top placed with the centre stage, bank and slice groups coloured and the centre stage grey

The centre stage is grey in the picture, spread over the middle half of the
spine beside the strips, with its box outlined at the centre.

Tree and repair
---------------

The tree stage (``flow/hsu_top/clock_tree.tcl``, unchanged) took 20 min and
the repair stage (``flow/scripts/cts.tcl``) 19 min 35 s. Only two branches
were split, against ten in run top-port-timing, and 17 port registers
ended more than 30 ps after their mean at SS, the latest 1.3 ps beyond the
window. Which registers these are was not read. After repair 10 remain
outside at SS:

.. code-block:: text

   branches split: 2
   trunks 19, SRAM 8, branch copies 2, tree balance 7, slice balance 5 and lead 6 buffers
   port registers clk slow: 1731, mean 849.7, from 824.9 to 881.0 ps, 17 more than 30 ps from the mean
   port registers clk fast: 1731, mean 468.6, from 449.9 to 491.1 ps, 0 more than 30 ps from the mean
   scan hold buffers: 180
   [INFO RSZ-0046] Found 197 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   port registers clk slow: 1731, mean 843.9, from 817.1 to 875.1 ps, 10 more than 30 ps from the mean
   port registers clk fast: 1731, mean 464.8, from 445.5 to 488.5 ps, 0 more than 30 ps from the mean

.. list-table:: After the tree's repair (``cts_summary.txt``, platform signal wires)
   :header-rows: 1

   * - figure
     - top-port-timing
     - top-spine-centre
   * - setup WNS at SS, ``clk``
     - -248.22 ps
     - -88.10 ps
   * - setup WNS at SS, max-delay paths
     - +102.67 ps
     - +87.40 ps
   * - setup WNS at FF, ``clk``
     - +58.97 ps
     - +123.58 ps
   * - TNS at SS
     - -441.6 ns
     - -87.6 ns
   * - hold WNS, ``clk``, SS and FF
     - +14.99 ps, +5.52 ps
     - +37.59 ps, +6.46 ps
   * - hold buffers
     - 312, and 240 on scan inputs
     - 12, and 180 on scan inputs
   * - ``clk`` port registers outside 30 ps at SS
     - 0
     - 10

No crossbar, sequencer or reset path is among the worst at SS any more. Of
the 210 failing endpoints that the stage lists, the worst are port paths:
``rz_`` inputs into the south slices 4 to 7 (-88.10 ps on ``rz_cover[92]``
into slice 5) and ``l2_req_ready`` into the engine's L2 request register
(-85.38 ps). The worst spine paths are the grant into slice 2's centre
register (-71.88 ps on ``req_data[59]``, 22 endpoints of that register) and
a centre register into bank 0's ``wd_in[55]`` (-66.76 ps).

The stage estimates signal wires with the platform's figure, while
placement and the tree take M5's. Read with M5's on the same database
(``flow/hsu_top/path_classes.tcl``, placement parasitics), the classes are:

.. code-block:: text

   class                                  slack (ps)  endpoint
   port to slice pin                          -61.26  g_slice[5].u_slice/rz_cover[12]
   slice pin to port                           -5.76  dc_wr_strb[91]
   slice request pin to spine register        299.43  g_slice[0].u_request.req_banks[1]$_SDFFE_PN0P_/D
   spine register to SRAM                     -22.04  g_bank[6].u_bank.u_ram/wd_in[26]
   SRAM to response register                   49.34  g_bank[1].u_bank.bist_mismatch$_DFF_P_/D
   response register to slice pin             125.87  g_slice[4].u_slice/st_rsp_data[49]
   strip register to centre register          487.78  g_slice[4].u_centre_request.req_banks[7]$_SDFFE_PN0P_/D
   grant into a centre register                 6.72  g_slice[2].u_centre_request.req_data[46]$_DFFE_PP_/D
   from the L2 engine                         645.35  u_command_sync.g_status[1].u_status_sync.stage1$_DFF_P_/D
   into the L2 engine                         -84.31  u_l2_engine.l2_req_addr[18]$_DFFE_PP_/D
   from the power sequencer                   768.69  pwr_sw_en
   from the core reset                          1.82  l2_rsp_ready

The ``rz_`` inputs into the south slices (-109.78 ps in the class probe of
run top-port-timing) and ``l2_req_ready`` (-79.57 ps there) were outside
this run's RTL change and are not changed by it.

Route stage
-----------

The route stage (``flow/scripts/route.tcl``) started at 22:30 UTC on the
repaired database. Pin access took 8 min 40 s and global route 3 min 14 s,
and the route left no overflow after three extra iterations (run
top-port-timing needed five), with 13.5% less wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2539090        326070           12.84%             0 /  0 /  0
   M4             4030869        542411           13.46%             0 /  0 /  0
   M6             3284730        448155           13.64%             0 /  0 /  0
   M7             6602757        919391           13.92%             0 /  0 /  0
   Total         24854265       3133038           12.61%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1897280 um
   [INFO GRT-0303] Global routing runtime = 00:03:14

The region summary found no congestion to report. Against 2,194,110 um in
run top-port-timing, the read data no longer runs from every bank to every
requester's strip across the spine, only to the middle.

Repair on the global-route wires then ran to the end, and the stage
finished at 23:03 UTC after 33 min. Repair inserted 115 buffers for slew
and capacitance and resized 521 cells for setup, and hold repair put 317
buffers on scan inputs and 90 on other endpoints. The incremental routes
printed no overflow.

.. code-block:: text

   ss setup: path delay 16.63, clk -81.34
   ss hold: clk 39.12
   ff setup: clk 110.40
   ff hold: clk -6.43
   tns max -45717.76
   port registers clk slow: 1731, mean 844.0, from 808.2 to 885.8 ps, 205 more than 30 ps from the mean
   port registers clk fast: 1731, mean 456.8, from 440.7 to 483.2 ps, 0 more than 30 ps from the mean

The gate for detailed route is not met: global route has no overflow, but
WNS at SS on global-route parasitics with the tree in is -81.34 ps against
the -50 ps asked. The classes on the stage's database with global-route
parasitics (``flow/hsu_top/path_classes.tcl``) agree with the stage:

.. code-block:: text

   class                                  slack (ps)  endpoint
   port to slice pin                          -81.34  g_slice[5].u_slice/rz_front[3]
   slice pin to port                          -59.67  dc_wr_strb[81]
   slice request pin to spine register        279.37  g_slice[0].u_request.req_banks[0]$_SDFFE_PN0P_/D
   spine register to SRAM                     -68.31  g_bank[0].u_bank.u_ram/wd_in[36]
   SRAM to response register                   27.48  g_bank[1].u_bank.bist_mismatch$_DFF_P_/D
   response register to slice pin              42.30  g_slice[4].u_slice/st_rsp_data[49]
   strip register to centre register          455.82  g_slice[4].u_centre_request.req_banks[4]$_SDFFE_PN0P_/D
   grant into a centre register               -69.28  g_slice[2].u_centre_request.skid_data[31]$_DFFE_PP_/D
   from the L2 engine                         646.96  u_command_sync.g_status[1].u_status_sync.stage1$_DFF_P_/D
   into the L2 engine                         -61.16  u_l2_engine.l2_req_data[58]$_DFFE_PP_/D
   from the power sequencer                   756.63  pwr_sw_en
   from the core reset                        -59.57  l2_rsp_ready

What limits each class, as read on the worst paths:

- Port to slice pin (-81.34 ps) and slice pin to port (-59.67 ps): the
  ``rz_`` inputs from the north edge into the south slices, and slice 5's
  ``dc_wr_strb`` toward the south edge, run within the top's 200 and 250 ps
  shares. The RTL change did not touch them.
- ``ctl_flush`` into slices 4 and 0 (-77.63 and -76.61 ps in the stage's
  list): the flush control's register sits in the east column and drives
  every slice's pin across the die, as the clock enable did. Registering it
  beside each slice moves the slices' flush by a cycle against the flush
  control's own count (``SETTLE``), which was not worked through in this
  run.
- Grant into slice 2's centre register (-69.28 ps, and 30 more endpoints of
  that register): slice 5's centre register that launches it takes its
  clock at 889.2 ps and slice 2's at 742.3 ps, 86 ps apart after pessimism
  removal, without which the path would pass. The tree balances the port
  registers only, and the centre registers sit on leaves of three column
  taps.
- Centre register to bank 0's SRAM (-68.31 ps): slice 7's centre register
  takes its clock at 869.4 ps and bank 0's SRAM at 673.8 ps, so the SRAM's
  own leaf costs about 134 ps after pessimism removal.
- ``slices_idle``'s new per-slice stage (``u_flush_control.empty_idle[0]``,
  -67.13 ps): the stage's flops belong to the flush control and were placed
  beside it in the east column, not beside the slices, so the stage did not
  shorten the leg.
- ``l2_req_ready`` into the engine (-61.16 ps) and the core reset into
  ``l2_rsp_ready`` (-59.57 ps): L2 port paths in the east column, with the
  reset synchronizer placed at x = 442 um, toward the middle of its loads.

Hold at FF misses by 6.43 ps on ``pm_ready`` into slice 0, and by 6.01 and
1.54 ps on two scan inputs of slice 0's replica. 101 pins exceed the slew
limit of 320 ps after the stage (worst 545.59 ps), which the stage's repair
did not clear and which were not read further. On global-route parasitics
205 ``clk`` port registers lie more than 30 ps from their mean at SS (808.2
to 885.8 ps) and none at FF. The stage's M5 clock-wire estimate had left 10
at SS. Read by unit on the route stage's database with global-route
parasitics, every one of them is a strip request register: 119 early, in
the strips of slices 4 and 0 (79 and 39, and one more of slice 4), and 86
late, in slice 5's strip (up to 885.8 ps). Why these strips' leaves move
apart on routed clock wires was not read.

.. list-table:: Before and after at the route stage
   :header-rows: 1

   * - figure
     - top-port-timing
     - top-spine-centre
   * - global route overflow
     - 0 after five extra iterations
     - 0 after three
   * - wire after global route
     - 2,194,110 um
     - 1,897,280 um
   * - WNS at SS on global-route parasitics
     - not reached
     - -81.34 ps
   * - TNS at SS
     - not reached
     - -45.7 ns
   * - hold at SS and FF
     - not reached
     - +39.12 ps, -6.43 ps

Checks on the databases
-----------------------

The floorplan check passes on the placed database (``make check-top``'s
command) and on the route stage's database. On the latter, with
utilization left out, its ``scan_enable`` item finds every one of 5,185
scan flops and all 8 slices' ``scan_en`` pins on the ``scan_en`` port
(3,841 scan flops on run top-slice-m6, before the centre stage):

.. code-block:: text

   ok   scan_flops         5185 scan flops, 0 plain flops
   ok   scan_enable        0 of 5185 scan flops and 8 blocks with their enable off scan_en
   floorplan check: passed, not checked: utilization, scan_chains

Sign-off's early run on the placed database (``signoff run
signoff/hsu_top.toml --early build/flow_top4/place.odb``) passed lock,
placement, exceptions, constrained and sdc (30 of 30). It noted that the
slice's final Liberty does not exist yet, so paths through the slices were
not judged there.

Not run
-------

The detailed route was not started, as asked. The congestion picture was
not made, since global route left no overflow to show. The clock report,
the slices-off and BIST runs on a netlist of this run, and sign-off's
timing were not run. The message model was not rerun (``rumur`` is not
installed).
