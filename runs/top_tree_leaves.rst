Top tree with its branches at their loads (top-tree-leaves)
===========================================================

This run builds the top's clock tree again on the placed and stitched
database of run top-spine-centre (``build/flow_top4/stitch.odb``), with
``flow/hsu_top/clock_tree.tcl`` changed as below, and reads the tree's
database on global-route parasitics. The slice views are those of run
top-spine-centre, ``/var/cache/babax-hsu/build/flow_slice/views_tree``. The
slice's final views in ``.../views_final`` were not used, because they held
no TT Liberty and were written at 22:01 to 22:04 UTC, before the slice's
ECO that was running at the time. The tree stage and the probe ran at 3
threads, one session at a time.

Why the tree changed
--------------------

On the route stage's database of run top-spine-centre 205 ``clk`` port
registers lay more than 30 ps from their mean at SS on global-route
parasitics, every one of them in the strips of slices 4 and 0 (early) and
slice 5 (late). We traced the clock from sample registers to the port,
once with the tree stage's M5 estimate and once on global-route parasitics:

.. list-table:: Clock arrival at SS, route stage of run top-spine-centre
   :header-rows: 1

   * - clock pin
     - M5 estimate (ps)
     - global route (ps)
     - leaf and its branch
   * - slice 4's strip (``req_data[10]``)
     - 826.7
     - 811.8
     - tap 0, two balance stages
   * - slice 0's strip
     - 828.7
     - 815.9
     - tap 0, three balance stages
   * - slice 1's strip
     - 845.9
     - 848.4
     - tap 1, branch 21 um from its leaf
   * - slice 5's strip
     - 879.7
     - 884.8
     - tap 1, branch 66 um north of its leaf
   * - slice 5's centre register
     - 883.8
     - 888.0
     - the same branch as slice 5's strip
   * - slice 2's centre register
     - 859.5
     - 846.7
     - tap 2
   * - bank 0's SRAM
     - 779.0
     - 763.6
     - its own leaf on a branch of tap 0

Three causes follow from this.

- The tree builder sets its inner buffers on its own grid, and 24 of its
  31 inner buffers stood more than 10 um from the centroid of their loads.
  Column 1's branch into slice 5's strip stood at (241.4, 204.1) um, north
  of the SRAMs, with its leaves at y = 137 to 155 um in the south strip, so
  that branch took 69 ps to its leaves against 48 ps for slice 1's. Two
  branches of column 2 had swapped sides of the spine. Slice 5's strip and
  centre registers were late by the same wire at both parasitics.
- Column 0's tap hangs on 122 um of trunk from its split, which sits beside
  the SRAMs of column 1. The tree's balance loop tried a stage ahead of that
  tap and dropped it, since no size reduced the tap's offset (-66.7 ps at SS
  after the loop in run top-spine-centre), and the leaves of column 0 were
  then brought up by two or three leaf stages each on the M5 estimate. On global-route parasitics that trunk runs 16 ps faster
  than estimated (6 ps for column 1), which moved the strips of slices 0 and
  4 out of the window.
- Each SRAM's leaf hangs on the branch above a register leaf, one stage
  short of the registers, which then gain balance stages. Bank 0's SRAM
  took its clock 91 ps before slice 7's centre register, which writes it.

The fix is in ``flow/hsu_top/clock_tree.tcl``:

- After the builder's tree is legalized, each inner buffer moves to its
  loads' centroid, leaves first, in four passes, and the tree is legalized
  again.
- Leaves are balanced to a window of 20 ps rather than 30, to keep the
  routed trunk's 10 to 16 ps inside the port registers' window, and the
  centre registers (2,646) are balanced with the port registers (1,731).
- Each SRAM's leaf gets single-load stages ahead of it until its clock
  meets the mean of the registers that reach its inputs and that its outputs
  reach, at SS and FF.

Tree stage
----------

The tree stage was started at 23:30 UTC and stopped twice on faults of
the new SRAM step, first on a bracket (14 min in) and then on
``EST-0104 inconsistent parasitics state``, since a stage's final size was
set without estimating the parasitics again. The figures below up to the
leaf balance come from the first attempt and agree with the third, which
started at 00:06 UTC and shared the machine with a slice ECO at 12 threads.

.. code-block:: text

   inner tree buffers: 31, 24 moved more than 10 um, up to 63.6 um
   branches split: 0
   clk_register_tap_0: 334 port registers, -57.3 ps at SS and -32.0 ps at FF from clk_register_tap_east
   tree balance stages: 6
   centre registers slow: 2646, mean 639.6, from 610.5 to 669.3 ps, 0 more than 30 ps from the mean
   balance round 1: mean 632.7 ps, 604 registers on 22 leaves delayed
   balance round 4: mean 637.9 ps, 201 registers on 8 leaves delayed
   port registers clk slow: 1731, mean 635.6, from 616.6 to 657.0 ps, 0 more than 30 ps from the mean
   port registers clk fast: 1731, mean 369.2, from 353.0 to 386.7 ps, 0 more than 30 ps from the mean
   centre registers slow: 2646, mean 640.8, from 625.0 to 669.6 ps, 0 more than 30 ps from the mean
   centre registers fast: 2646, mean 368.4, from 353.0 to 392.4 ps, 0 more than 30 ps from the mean

With the inner buffers at their loads no branch spreads its leaves by more
than 10 ps, so none is split (two in run top-spine-centre). Column 0's tap
still takes no balance stage, and its leaves again carry the leaf stages.

.. list-table:: Port registers after the leaf balance, M5 estimate, before the slice lead
   :header-rows: 1

   * - figure
     - top-spine-centre
     - top-tree-leaves
   * - ``clk`` port registers at SS
     - 610.7 to 666.9 ps, 17 outside 30 ps
     - 616.6 to 657.0 ps, 0 outside
   * - ``clk`` port registers at FF
     - 352.0 to 393.2 ps, 0 outside
     - 353.0 to 386.7 ps, 0 outside
   * - centre registers at SS
     - not read
     - 625.0 to 669.6 ps, 0 outside
   * - leaf balance
     - 1,023 registers over 40 leaves in four rounds
     - 1,445 registers over 56 leaves in four rounds

Every SRAM exchanges data with the same 1,265 ``clk`` registers (the
centre stage's request registers, the response registers and the bank's
own), and the SRAM step left each within 23 ps of their mean:

.. code-block:: text

   g_bank\[0\].u_bank.u_ram clk -4.7 ps at SS and 4.5 ps at FF from the mean of its 1265 registers
   g_bank\[3\].u_bank.u_ram clk 11.9 ps at SS and 0.4 ps at FF from the mean of its 1265 registers
   g_bank\[5\].u_bank.u_ram clk 15.3 ps at SS and 16.8 ps at FF from the mean of its 1265 registers
   g_bank\[6\].u_bank.u_ram clk 22.1 ps at SS and 6.8 ps at FF from the mean of its 1265 registers

The stage ended at 00:35 UTC after 29 min and wrote
``build/flow_top5/clock_tree.odb``:

.. code-block:: text

   trunks 19, SRAM 8, branch copies 0, tree balance 6, SRAM balance 6, slice balance 5 and lead 6 buffers
   ss insertion: top boundary registers 851.0 ps, slice clock pins 464.7 to 491.8 ps
   port registers clk slow: 1731, mean 849.8, from 830.4 to 871.2 ps, 0 more than 30 ps from the mean
   port registers clk fast: 1731, mean 467.0, from 450.9 to 484.6 ps, 0 more than 30 ps from the mean
   centre registers slow: 2646, mean 854.9, from 839.1 to 883.8 ps, 0 more than 30 ps from the mean
   centre registers fast: 2646, mean 466.3, from 450.8 to 490.2 ps, 0 more than 30 ps from the mean

.. list-table:: End of the tree stage, M5 estimate
   :header-rows: 1

   * - figure
     - top-spine-centre
     - top-tree-leaves
   * - ``clk`` port registers at SS
     - 824.9 to 881.0 ps, 17 outside 30 ps
     - 830.4 to 871.2 ps, 0 outside
   * - ``clk`` port registers at FF
     - 449.9 to 491.1 ps, 0 outside
     - 450.9 to 484.6 ps, 0 outside
   * - slice registers after the top's boundary registers
     - -7.3 ps at SS, 8.7 ps at FF
     - -5.8 ps at SS, 10.9 ps at FF
   * - buffers added to the builder's tree
     - 2 branch copies, 7 tree balance, 5 slice balance, 6 lead
     - 6 tree balance, 6 SRAM, 5 slice balance, 6 lead

Global-route probe on the tree's database
-----------------------------------------

The tree's database was routed globally in a probe session (the route
stage's layers and adjustments, without its pin access and without any
repair) and read on global-route parasitics. Global route left no
overflow and 1,907,166 um of wire. The tree's fix does not hold there:

.. code-block:: text

   port registers clk slow: 1731, mean 854.8, from 822.2 to 901.3 ps, 119 more than 30 ps from the mean
   port registers clk fast: 1731, mean 464.7, from 445.1 to 500.2 ps, 53 more than 30 ps from the mean
   groute OUTSIDE 2 early g_slice[0]
   groute OUTSIDE 9 early g_slice[0].u_request
   groute OUTSIDE 12 early g_slice[4].u_request
   groute OUTSIDE 96 late g_slice[6].u_request
   groute centre registers slow 2646 868.0 839.155334 908.270813 69
   groute SRAM g_bank\[0\].u_bank.u_ram clk ss 842.5 ff 458.0
   groute SRAM g_bank\[4\].u_bank.u_ram clk ss 881.1 ff 484.9

.. list-table:: ``clk`` port registers on global-route parasitics
   :header-rows: 1

   * - figure
     - top-spine-centre (route stage, after repair)
     - top-tree-leaves (tree stage, no repair)
   * - outside 30 ps at SS
     - 205 (808.2 to 885.8 ps)
     - 119 (822.2 to 901.3 ps)
   * - outside 30 ps at FF
     - 0
     - 53 (445.1 to 500.2 ps)
   * - early strips
     - slices 4 and 0, 119
     - slices 4 and 0, 23
   * - late strips
     - slice 5, 86
     - slice 6, 96
   * - bank 0's SRAM at SS
     - 763.6 ps
     - 842.5 ps

The strips of slices 0 and 4 moved mostly back into the window and slice
5's strip left the late group, but slice 6's strip now arrives up to 46 ps
after the mean, and 69 centre registers lie outside 30 ps. Slice 6 sits in
column 2, whose two branches had swapped sides of the spine and were moved
to their loads. A second probe traced slice 6's strip on the same
database (global route again, without pin access). Column 2's whole tree
is slower on routed wires, and the branch from its root buffer
(338.1, 186.6 um) past bank 4's SRAM to the south branch (312.7, 146.3 um)
gains the most:

.. code-block:: text

   clock pin or buffer input        M5 estimate   global route (ps, SS)
   clkbuf_0 of column 2                   699.9         684.2
   clkbuf_2_0_0 (south branch)            745.1         760.8
   clkbuf_3_0_0                           780.5         807.5
   leaf 55                                810.1         840.1
   slice 6's strip (req_data[10])         855.2         888.4
   slice 2's strip (req_data[10])         847.0         874.0

So the estimate misses the routed length of the clock nets that now cross
the SRAM column, and the tree is balanced on that estimate. Balancing the
tree on global-route parasitics of its own nets, or keeping the branches
off the SRAMs' span, are the candidates, and neither was tried. The SRAMs now take their clock
with the registers (842.5 to 881.1 ps at SS). The worst setup slack on this
database is -410.14 ps at SS, but that is before any repair and is not
comparable with the route stage's -81.34 ps. The path classes
(``flow/hsu_top/path_classes.tcl``) on the same database were:

.. code-block:: text

   class                                  slack (ps)  endpoint
   port to slice pin                          -96.46  g_slice[5].u_slice/rz_cover[12]
   slice pin to port                          -83.07  dc_wr_data[635]
   slice request pin to spine register        295.14  g_slice[0].u_request.req_banks[1]$_SDFFE_PN0P_/D
   spine register to SRAM                    -170.05  g_bank[0].u_bank.u_ram/wd_in[36]
   SRAM to response register                 -163.18  g_bank[1].u_bank.bist_mismatch$_DFF_P_/D
   response register to slice pin              53.59  g_slice[4].u_slice/st_rsp_data[51]
   strip register to centre register          446.28  g_slice[4].u_centre_request.req_banks[7]$_SDFFE_PN0P_/D
   grant into a centre register              -159.21  g_slice[1].u_centre_request.skid_data[57]$_DFFE_PP_/D
   from the L2 engine                         651.34  u_command_sync.g_status[1].u_status_sync.stage1$_DFF_P_/D
   into the L2 engine                         -85.05  u_l2_engine.drain_count[10]$_SDFFE_PP0P_/D
   from the power sequencer                   756.20  pwr_sw_en
   from the core reset                        -45.01  u_flush_control.empty_idle[0]$_SDFF_PN0_/D

Without the repair stage these slacks say little about the SRAMs' balance,
so neither the SRAM step nor the centre registers' balance is judged by
this run. DR-34 stays open.

Placement of the idle stage
---------------------------

``flow/hsu_top/regions.tcl`` now gives each slice's stage of
``slices_idle`` (``u_flush_control.empty_idle[k]``) to slice k's strip, so
that the stage is placed beside the slice's ``ctl_idle`` pin. Run
top-spine-centre placed all eight in the east column beside the flush
control (-67.13 ps into ``empty_idle[0]`` at the route stage). The owner
rule was checked on the flop names in a Tcl shell only, and the placement
has not been run with it, so its effect is not measured. The flush stage
beside it (``empty_flushed[k]``) is built the same way and was left in the
east column, since it was not among the failing paths.

Not run
-------

The repair stage after the tree (``flow/scripts/cts.tcl``) and the route
stage were not run on this tree, so no WNS or hold figure after repair
stands for it, and the detailed-route gate was not judged. The probe's
global route ran without pin access, unlike the route stage. The placement with the new idle-stage regions was not run. The
``ctl_flush`` legs across the die (-77.63 ps in run top-spine-centre), the
``rz_`` inputs into the south slices (-81.34 ps), slice 5's ``dc_wr_strb``
(-59.67 ps), ``l2_req_ready`` (-61.16 ps) and the core reset into
``l2_rsp_ready`` (-59.57 ps) were not worked on. The clock report, sign-off's
clocks check and the 101 slew violations of run top-spine-centre were not
read.
