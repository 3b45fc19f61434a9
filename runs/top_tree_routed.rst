Top tree balanced on global-route wires (top-tree-routed)
=========================================================

This run places the top again with the regions of f074296 and e4c164b,
which put each slice's stages of ``slices_idle`` and ``slices_flushed``
(``u_flush_control.empty_idle[k]`` and ``empty_flushed[k]``) in slice k's
strip, and builds the new tree on it, first in the form that 5c8365f
corrected. A second placement adds the flush hold's square of 56a950b, and
takes the tree of 5c8365f (stopped before repair) and then that of
f1c58ce, which went on through repair and the route stage. Synthesis, floorplan, grid and scan are
those of run top-spine-centre (copied from its build folder, since the RTL
has changed only in comments since b132c87). The slice views are the same
as in runs top-spine-centre and top-tree-leaves: the placed views in
``/var/cache/babax-hsu/build/flow_slice/views`` up to placement and the
views from the slice's global route in ``.../views_tree`` from the tree on.
Every stage ran at 4 threads, one session at a time, by its own command.

Why the tree changed
--------------------

In run top-tree-leaves the tree met the port registers' window on its M5
estimate but not on global-route wires (119 ``clk`` port registers outside
30 ps at SS and 53 at FF), because the root net of column 2's tree, which
crosses an SRAM pair, took 31 ps more when routed than estimated. Instead of
guessing the routed length, the tree stage now routes the design globally
itself, with the route stage's layers and adjustments, once its M5 balance
is done, and balances again on those wires:

- each tap that is more than 10 ps ahead of the latest tree at SS (5 ps at
  FF) gets a single-load stage, in up to four rounds,
- each leaf whose port or centre registers are more than 16 ps ahead of
  their mean gets a buffer, in up to four rounds,
- each SRAM ahead of the registers it exchanges data with gets a stage on
  its leaf,
- and the slices meet the top's boundary registers, by a stage ahead of the
  register root when they are late, or at each slice gate's clock pin when
  they are early.

Every edit is made between ``global_route -start_incremental`` and
``-end_incremental``, and the parasitics are estimated again from the
routes. Stages are only added, all of one small size (``BUFx2_ASAP7_75t_L``),
since removing or resizing one would need another incremental route.

First placement and tree
------------------------

The first placement (both slice stages in their strips) read +3.13 ps at SS
with ideal clocks, against -5.93 ps in run top-spine-centre, and every
stage of ``slices_idle`` and ``slices_flushed`` now stands in its slice's
strip (``empty_idle[0]`` at (130.1, 226.8) um beside slice 0, where run
top-spine-centre had it at (365.6, 221.9) um).

Its tree stage took 36 min, 7 of them in the routed balance. Global route
found what the M5 estimate hid, and the routed steps brought it back:

.. code-block:: text

   M5 estimate, before the routed balance:
   port registers clk slow: 1731, mean 847.7, from 822.4 to 870.2 ps, 0 more than 30 ps from the mean
   port registers clk fast: 1731, mean 468.2, from 443.3 to 488.2 ps, 0 more than 30 ps from the mean
   global route, before the routed balance:
   port registers clk slow: 1731, mean 851.4, from 819.8 to 911.9 ps, 135 more than 30 ps from the mean
   port registers clk fast: 1731, mean 465.0, from 436.9 to 509.3 ps, 89 more than 30 ps from the mean
   centre registers slow: 2646, mean 868.5, from 822.9 to 912.6 ps, 538 more than 30 ps from the mean
   clk_register_tap_0: 338 port registers, -47.0 ps at SS and -27.5 ps at FF from clk_register_tap_2
   clk_register_tap_1: 338 port registers, -20.7 ps at SS and -24.6 ps at FF from clk_register_tap_2
   clk_register_tap_3: 340 port registers, -28.9 ps at SS and -32.4 ps at FF from clk_register_tap_2
   clk_register_tap_east: 377 port registers, -35.3 ps at SS and -13.9 ps at FF from clk_register_tap_2
   routed tap round 1: clk_register_tap_0, clk_register_tap_1, clk_register_tap_3, clk_register_tap_east
   routed tap round 2: clk_register_tap_0
   routed leaf round 1: mean 877.7 ps, 538 registers on 30 leaves delayed
   routed leaf round 4: mean 881.3 ps, 62 registers on 6 leaves delayed
   routed lead round 1 ahead of clk_trunk_5: slice registers 145.1 ps at SS and 60.8 ps at FF after the top's
   routed lead round 3 ahead of clk_register_root: slice registers 100.0 ps at SS and 39.3 ps at FF after the top's
   port registers clk slow: 1731, mean 887.5, from 867.6 to 920.9 ps, 8 more than 30 ps from the mean
   port registers clk fast: 1731, mean 482.1, from 459.6 to 513.8 ps, 7 more than 30 ps from the mean
   centre registers slow: 2646, mean 892.7, from 866.0 to 921.7 ps, 0 more than 30 ps from the mean

Column 2's tree was again the latest, by 21 to 47 ps at SS. After the
routed taps and leaves every SRAM lay within 14 ps of its registers at SS.
The lead failed: the slices were early once the top's registers had gained
their stages, and the first routed lead stage went ahead of the trunk's two
branches to the slice taps. A ``BUFx2`` there drives both branch runs, and
put the slices 145 ps late at SS. Two stages ahead of the register root
brought that back only to 100 ps. The stage's database was not used
further: the repair stage that the stage chain had started was stopped, and
early slices now take a stage at each gate's clock pin, a load of one
``CLK`` pin.

Second placement
----------------

The second placement adds the flush hold's square (56a950b). The flush
control's ``ctl_flush`` register drives the ``ctl_flush`` pin of every
slice, and beside the flush control in the east column it reached slices 4
and 0 across the die (-77.63 ps in run top-spine-centre). The register and
its settle count now sit in a 4 um square in the spine at the middle of the
slice columns. The SRAM band has no rows between the pairs, so the square
lands in the first rows above it:

.. code-block:: text

   region flush     272.47   203.85   276.47   207.90     16 cells     2.5 um2 in    16.2 um2 (15%)
   u_flush_control.ctl_flush$_SDFF_PN1_ 275.022 206.28

.. list-table:: Path classes at SS after placement, ideal clocks
   :header-rows: 1

   * - class
     - top-spine-centre
     - first placement
     - second placement
   * - port to slice pin
     - +78.91
     - +78.91
     - +78.91
   * - slice pin to port
     - +11.47
     - +21.63
     - +16.33
   * - spine register to SRAM
     - -5.93
     - +6.50
     - +3.32
   * - SRAM to response register
     - +3.52
     - +4.97
     - -2.45
   * - grant into a centre register
     - +4.48
     - +7.16
     - -6.15
   * - into the L2 engine
     - +22.96
     - +23.17
     - +23.06
   * - flush hold to slice pin
     - not read
     - not read
     - +151.19
   * - from the core reset
     - +30.78
     - +3.13
     - +38.24

The other classes have more than 380 ps. The second placement's worst path
at SS is the grant into the engine's centre register (-6.15 ps, 107
endpoints below zero, most of them slice 5's centre register), within
placement's noise of the first. One pin is over the slew limit (332.48 ps
against 320 ps).

.. image:: images/top_tree_routed_place.png
   :width: 600
   :alt: hsu_top placed with both slice stages in the strips and the flush hold at the middle of the spine, bank and slice groups coloured

The picture is the second placement. Each slice's strip now holds its two
stages, and the flush square (cyan) is too small to see at this scale.

Second tree
-----------

The tree stage on the second placement (tree of 5c8365f) took 34 min, 7 of
them in the routed balance, and held 3.9 GB. The M5 balance again met the window, and global
route again broke it, less than on the first placement:

.. code-block:: text

   M5 estimate, before the routed balance:
   port registers clk slow: 1731, mean 850.4, from 827.8 to 870.7 ps, 0 more than 30 ps from the mean
   global route, before the routed balance:
   port registers clk slow: 1731, mean 850.7, from 814.8 to 881.0 ps, 89 more than 30 ps from the mean
   port registers clk fast: 1731, mean 459.7, from 441.7 to 482.5 ps, 0 more than 30 ps from the mean
   clk_register_tap_0: 338 port registers, -39.8 ps at SS and -8.7 ps at FF from clk_register_tap_3
   clk_register_tap_east: 377 port registers, -21.5 ps at SS and 3.2 ps at FF from clk_register_tap_3
   routed tap round 1: clk_register_tap_0
   routed leaf round 1: mean 858.3 ps, 303 registers on 17 leaves delayed
   routed leaf round 4: mean 860.5 ps, 34 registers on 2 leaves delayed
   port registers clk slow: 1731, mean 860.0, from 844.7 to 881.0 ps, 0 more than 30 ps from the mean
   port registers clk fast: 1731, mean 464.1, from 451.0 to 482.5 ps, 0 more than 30 ps from the mean
   centre registers slow: 2646, mean 861.1, from 838.2 to 891.5 ps, 5 more than 30 ps from the mean
   ss g_slice[5].u_slice/clk: slice registers 810.0 ps, top boundary registers 859.7 ps, -49.7 apart
   ff g_slice[5].u_slice/clk: slice registers 455.3 ps, top boundary registers 463.5 ps, -8.2 apart

Every ``clk`` port register was within 30 ps of its mean at both corners on
global-route wires, and every SRAM within 10 ps of its registers. The
slices, however, came out 21 to 50 ps early at SS and within 8 ps at FF.
Against the M5 lead (-7.9 ps at SS) they fell back by 29 ps on average, of
which the routed leaves account for about 9 ps by moving the top's mean
later and the slices' own clock path on routed wires for the rest. The
routed lead added no stage, because it asked both corners to be early by
half a stage.
The stage was stopped before repair, and the lead now gives each early
slice its own stage while the other corner stays within half a stage
(f1c58ce). The third tree below ran on the same placement.

Third tree
----------

The third tree stage ran the tree of f1c58ce on the second placement and
took 36 min (the slice's runs shared the machine). Up to the lead it
repeated the second run's figures. The routed lead then gave 7 and 5 slices
a stage at their gates:

.. code-block:: text

   routed lead round 1, 7 stages: slice registers -15.7 ps at SS and 5.7 ps at FF after the top's
   routed lead round 2, 5 stages: slice registers -3.4 ps at SS and 11.6 ps at FF after the top's
   trunks 19, SRAM 8, branch copies 2, tree balance 7, SRAM balance 4, slice balance 5, lead 6 and routed balance 52 buffers
   port registers clk slow: 1731, mean 860.0, from 844.7 to 881.0 ps, 0 more than 30 ps from the mean
   port registers clk fast: 1731, mean 464.1, from 451.0 to 482.5 ps, 0 more than 30 ps from the mean
   centre registers slow: 2646, mean 861.1, from 838.2 to 891.5 ps, 5 more than 30 ps from the mean
   centre registers fast: 2646, mean 462.7, from 450.8 to 495.1 ps, 5 more than 30 ps from the mean

.. list-table:: End of the tree stage, on global-route wires of the tree's own database
   :header-rows: 1

   * - figure
     - top-tree-leaves (probe)
     - top-tree-routed, third tree
   * - ``clk`` port registers at SS
     - 822.2 to 901.3 ps, 119 outside 30 ps
     - 844.7 to 881.0 ps, 0 outside
   * - ``clk`` port registers at FF
     - 445.1 to 500.2 ps, 53 outside
     - 451.0 to 482.5 ps, 0 outside
   * - centre registers at SS
     - 839.2 to 908.3 ps, 69 outside
     - 838.2 to 891.5 ps, 5 outside
   * - SRAMs against their registers' mean
     - not read on these wires
     - within 9.9 ps at SS and 5.9 ps at FF
   * - slice registers after the top's boundary registers
     - not read on these wires
     - -16.3 to +6.7 ps at SS, +8.6 to +15.4 ps at FF

The five centre registers outside their window at each corner were not
named.

Repair after the tree
---------------------

The repair stage (``flow/scripts/cts.tcl``, unchanged) ran on the third
tree from 05:42 to 06:01 UTC. It times on placement parasitics with the
clock on the M5 estimate, as in run top-spine-centre:

.. code-block:: text

   [INFO RSZ-0038] Inserted 108 buffers in 71 nets.
   scan hold buffers: 173
   [INFO RSZ-0046] Found 161 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   tns max -72243.57
   wns max -83.07
   port registers clk slow: 1731, mean 853.7, from 840.7 to 875.4 ps, 0 more than 30 ps from the mean
   port registers clk fast: 1731, mean 467.6, from 451.2 to 481.3 ps, 0 more than 30 ps from the mean

Of the 210 failing endpoints that the stage lists, 77 are ``rz_`` inputs
into the south slices (50 into slice 4, the worst ``rz_cover[12]`` at
-83.07 ps), 69
are centre registers (grants into them, the worst slice 6's at
-72.00 ps), 24 the L2 engine's ``l2_req_data`` register and 23 the engine's
centre register. ``slices_idle`` misses by 73.39 ps: with the per-slice
stages in the strips, the long leg is now the eight-way AND from those
stages to ``slices_idle`` in the east column, so the stage moved the
crossing rather than shortening it. Placing ``slices_idle`` and
``all_flushed`` with the flush hold at the middle of the spine would halve
it, and was not tried. 6 pins exceed the slew limit (worst 430.76 ps).

Route stage
-----------

The route stage (``flow/scripts/route.tcl``, unchanged) ran from 06:01 to
06:29 UTC. Global route left no overflow, with 0.4% more wire than in run
top-spine-centre, and the region summary found nothing to report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             4030869        552770           13.71%             0 /  0 /  0
   M6             3284730        443944           13.52%             0 /  0 /  0
   M7             6602757        907954           13.75%             0 /  0 /  0
   Total         24854301       3146771           12.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1905415 um
   Guides above M7: 0 on 0 nets

Repair on the global-route wires inserted 97 buffers for slew and resized
407 cells for setup, and hold repair put 182 buffers on scan inputs and 83
on other endpoints:

.. code-block:: text

   tns max -38634.83
   wns max -74.11
   ss hold: clk 40.57
   ff setup: clk 152.64
   ff hold: clk 1.96
   port registers clk slow: 1731, mean 855.6, from 836.2 to 874.9 ps, 0 more than 30 ps from the mean
   port registers clk fast: 1731, mean 460.2, from 445.6 to 479.3 ps, 0 more than 30 ps from the mean

.. list-table:: Before and after at the route stage, global-route parasitics
   :header-rows: 1

   * - figure
     - top-spine-centre
     - top-tree-routed
   * - global route overflow
     - 0
     - 0
   * - wire after global route
     - 1,897,280 um
     - 1,905,415 um
   * - WNS at SS
     - -81.34 ps
     - -74.11 ps
   * - TNS at SS
     - -45.7 ns
     - -38.6 ns
   * - hold at SS and FF
     - +39.12 ps, -6.43 ps
     - +40.57 ps, +1.96 ps
   * - ``clk`` port registers outside 30 ps, SS and FF
     - 205, 0
     - 0, 0
   * - pins over the slew limit
     - 101
     - 53 (worst 539.84 ps)

The worst endpoints are the ``rz_`` inputs into the south slices
(``rz_back[7]`` into slice 4 at -74.11 ps), then the grants into the centre
registers.

Path classes on global-route parasitics
---------------------------------------

The classes were read on the route stage's database with global-route
parasitics (``flow/hsu_top/path_classes.tcl``, in a probe session):

.. code-block:: text

   class                                  slack (ps)  endpoint
   port to slice pin                          -74.11  g_slice[4].u_slice/rz_back[7]
   slice pin to port                          -48.77  dc_wr_data[125]
   slice request pin to spine register        298.37  g_slice[7].u_request.req_banks[3]$_SDFFE_PN0P_/D
   spine register to SRAM                     -54.01  g_bank[0].u_bank.u_ram/wd_in[55]
   SRAM to response register                  -54.09  g_slice[3].u_response.rsp_data[53]$_DFF_P_/D
   response register to slice pin              95.45  g_slice[4].u_slice/st_rsp_data[54]
   strip register to centre register          307.60  g_slice[0].u_centre_request.in_ready$_SDFF_PN0_/D
   grant into a centre register               -60.25  g_slice[6].u_centre_request.req_banks[2]$_SDFFE_PN0P_/D
   from the L2 engine                         690.05  u_command_sync.g_status[1].u_status_sync.stage1$_DFF_P_/D
   into the L2 engine                         -45.47  u_l2_engine.issue_count[5]$_SDFFE_PP0P_/D
   from the power sequencer                   652.22  u_command_sync.g_status[2].u_status_sync.stage1$_DFF_P_/D
   flush hold to slice pin                    -18.57  g_slice[4].u_slice/ctl_flush
   from the core reset                        -37.20  l2_rsp_ready

.. list-table:: Classes at SS on global-route parasitics, route stage
   :header-rows: 1

   * - class
     - top-spine-centre
     - top-tree-routed
   * - port to slice pin
     - -81.34
     - -74.11
   * - slice pin to port
     - -59.67
     - -48.77
   * - spine register to SRAM
     - -68.31
     - -54.01
   * - SRAM to response register
     - +27.48
     - -54.09
   * - grant into a centre register
     - -69.28
     - -60.25
   * - into the L2 engine
     - -61.16
     - -45.47
   * - flush hold to slice pin
     - -77.63 (from the stage's list)
     - -18.57
   * - from the core reset
     - -59.57
     - -37.20

What limits each class, as far as it was read:

- Port to slice pin: the ``rz_`` inputs from the north edge into the south
  slices, as before. The tree now puts the slices within 17 ps of the top's
  registers, so what is left is the path inside the top (the port's wire
  over the north slice, the crossing cell and the spine repeater) against
  its share of the budget. It was not read further in this run.
- Flush hold: the square at the middle took 59 ps off. The path still runs
  through a chain of seven cells from the register's ``QN`` (722 ps from the
  clock edge to slice 4's pin), which was not read further. The RTL change
  (the flush registered beside each slice) was not made, since the flow has
  not yet been tried to its end on this path.
- Spine register to SRAM, SRAM to response register and grant into a centre
  register: in their worst paths the launching clock arrives about 100 ps
  after the capturing one in the paths' own figures (slice 0's centre
  register at 847.33 ps against slice 6's at 747.46 ps; slice 7's centre
  register at 862.98 ps against bank 0's SRAM at 761.08 ps). A probe with
  the clock expanded on the grant path shows that the two registers take
  their clock within 6 ps of each other (847.3 and 853.0 ps at SS), and
  that the gap is the 5% derate: the capture's early clock runs about 10%
  faster than the launch's late one over the whole 850 ps, and pessimism
  removal gives back only the 60.81 ps up to ``clk_register_root``. Below
  that point the two clocks part through about 340 ps of trunk, tap delay
  stages (three on column 1's tap) and tree, which leaves some 40 ps of
  derate on every spine path between columns. Keeping the balance stages
  above the point where the columns part would shrink it, and was not
  tried.

  .. code-block:: text

     launch  507.14 ^ clk_register_root/Y   846.16 ^ clkbuf_leaf_3_clk_register_tap_net_1/Y
     capture 1446.32 ^ clk_register_root/Y  1743.62 ^ clkbuf_leaf_22_clk_register_tap_net_2/Y
             60.81 clock reconvergence pessimism   -60.25 slack (VIOLATED)
- Slice pin to port: slice 0's isolation flop into ``dc_wr_data[125]``,
  through the isolation enable's buffer tree to the clamps.
- Into the L2 engine and from the core reset: L2 port paths in the east
  column, as before.

Hold at SS and FF is met on these parasitics (+40.57 and +1.96 ps). 53
pins exceed the slew limit (worst 539.84 ps), down from 101, and were not
read further.

Gate for detailed route
-----------------------

Global route has no overflow, and the tree is in, but WNS at SS on
global-route parasitics is -74.11 ps against the -50 ps asked, so the gate
is not met and the top's detailed route was not started. By the time the
route stage ended (06:29 UTC) less than 90 minutes were left in any case.

Congestion by region
--------------------

The region summary of the route stage found no overflow in any region, as
in run top-spine-centre, so there is no congestion marker to draw and no
congestion picture was made. A usage map by region from the router's heat
map was tried in a probe session, but ``gui::dump_heatmap`` stops without
the GUI (``GUI-0072``).

Not run
-------

The top's detailed route, the clock report and sign-off's clocks check, and
the slices-off and BIST runs on this netlist were not run. The repair
stage's class probe was skipped to save time, and the route stage's probe
stopped after the classes and windows on a report of its own (the SRAM
arrivals after bank 1 and the detailed ``rz_`` path were not printed). The
five centre registers outside their window at the tree stage and the 10
outside at SS at the route stage were not named. The first two tree
databases (lead faults) were kept in the build folder only. Moving
``slices_idle`` and ``all_flushed`` with the flush hold, the ``rz_`` path
inside the top, the isolation enable's tree and the derate's share of the
spine's misses are the next steps.
