Top port timing and tree window (top-port-timing)
=================================================

This run starts from the stitched placement of run top-slice-m6 and the
slice views from the slice's global route, as run top-tree-m6 did, and
reruns the tree, its repair and the route stage at 3 threads. The stages
were started by their own commands (``openroad ... flow/hsu_top/clock_tree.tcl``,
then ``flow/scripts/cts.tcl`` and ``flow/scripts/route.tcl``, with
``SLICE_VIEW_DIR`` on the copied tree views), because the changed SDC is
in the stamps of synthesis and placement and make would have rebuilt the
top from synthesis. The placement is therefore the one made under the old
SDC.

Reset and power handshake
-------------------------

The integration note gives ``rst_n``, ``presetn`` and ``pwr_sw_good`` as
asynchronous, each bounded to one period of its clock with the clock
latency ignored and no hold check, and ``pwr_sw_en`` the same way. The SDC
set their delays with the mean-arrival reference, so once the tree was in
``rst_n``'s input delay carried the registers' latency (859.44 ps at SS in
run top-tree-m6) into a max delay that ignores latency at the flops. Of
the -369.93 ps in that run, all of it came from the constraint: the wire
from the port to the farthest isolation flop takes 518 ps.

These four ports now count from their clock's ideal edge (``-clock clk``
or ``-clock pclk`` without a reference pin). The bound itself, one period
with latency ignored and no hold check, is unchanged, so no target moved.
``pwr_sw_en`` was not affected by the reference (its required time read
1000 ps in run top-tree-m6) and takes the same form for consistency.

Scan chains in the functional modes
-----------------------------------

``scan_in[0]`` into slice 0 (-361.43 ps in run top-tree-m6) is the chain
leg from the east port to slice 0's ``scan_in`` pin at the west end, 400 ps
of port budget and about 465 ps of wire and buffers, timed at 1 ns:

.. code-block:: text

   400.0 1449.7 v input external delay
     9.4 1459.2 v scan_in[0] (in)
   212.1 1713.0 v place41001/Y (BUFx16f_ASAP7_75t_L)
   210.8 1923.8 v place40999/Y (BUFx12f_ASAP7_75t_L)
    40.2 1964.0 v g_slice[0].u_slice/scan_in[0] (hsu_slice)

The flow gives chain inputs ten cycles of setup, the shift period, but it
names only the flops' ``SI`` pins, so a leg into a slice kept the 1 ns
period. The functional SDCs (``func`` and ``func_off``) had no chain
multicycle at all. Both now give every chain input, the flops' ``SI`` pins
and the slices' ``scan_in`` pins, ten cycles of setup with hold on the
same edge. The multicycle holds because ``scan_en`` is 0 in these modes,
every top scan flop's ``SE`` is on ``scan_en`` (the ``scan_enable`` item of
``make check-top``, which was not run on this database), and the shift mode
times the same legs at 10 ns. That each slice's ``scan_en`` pin is on the
top's ``scan_en`` was not checked in this run.

With that, repair after the new tree stalled on ``scan_out[3]`` at
-306.98 ps. In the flow ``scan_en`` is a free input, so each column chain's
end reaches its port through the gate that holds it low outside shift.
Sign-off's functional modes hold ``scan_en`` at 0 and have no such path,
so this multicycle went into an SDC of the flow's own
(``constraints/hsu_top_flow.sdc``), which reads the functional SDC and
adds ten cycles of setup into the ``scan_out`` ports. That repair was
stopped and run again on the same tree.

Port-register window
--------------------

Column 2's tree has three branches from its first buffer. The west one
(``clkbuf_1_0__f_clk_register_tap_net_2``) feeds 14 leaves in both of the
column's strips (x = 280 to 340 um), and after the stage it stood at
(311.0, 204.1) um, 22.4 um north of the centre line. Read with the stage's
M5 clock wires on the tree of run top-tree-m6, the seven leaves in slice
6's strip (y = 135 um) took their clock at 828 to 830 ps and the seven
north ones at 810 to 813 ps. The stage judges each branch for leaves more
than 10 ps apart and gives the far ones a copy of the branch buffer, but it
did so before its first legalization, which moved cells up to 22.5 um
(``cells stepped off the macros: 24`` then ``max displacement 22.5 u``).
This branch was not split, and its late leaves stayed late, because the
leaf balance only delays early leaves. Where the builder had first put the
buffer was not read.

The tree stage now legalizes the builder's buffers before the branches
are judged. The split then gave the south leaves a copy of the branch
buffer (10 branch copies, 9 before):

.. code-block:: text

   cells stepped off the macros: 16
   branches split: 10
   trunks 19, SRAM 8, branch copies 10, tree balance 9, slice balance 5 and lead 6 buffers
   port registers clk slow: 1716, mean 852.4, from 828.9 to 875.7 ps, 0 more than 30 ps from the mean
   port registers clk fast: 1716, mean 469.2, from 455.7 to 479.8 ps, 0 more than 30 ps from the mean

.. list-table::
   :header-rows: 1

   * - after the tree
     - top-tree-m6
     - top-port-timing
   * - port registers at SS
     - 833.3 to 893.4 ps around 857.2 ps, 134 outside
     - 828.9 to 875.7 ps around 852.4 ps, none outside
   * - port registers at FF
     - 450.6 to 501.6 ps around 471.3 ps, 3 outside
     - 455.7 to 479.8 ps around 469.2 ps, none outside
   * - slice registers from the top's at SS
     - -29.5 to -2.1 ps
     - -22.1 to +5.3 ps
   * - slice registers from the top's at FF
     - +1.1 to +13.8 ps
     - +4.6 to +17.4 ps

Tap 0's tree was left 69.2 ps early at SS by the tree balance, which added
no stage there, and the leaf balance then delayed 333 registers on 19
leaves over four rounds. Why no stage helped tap 0 was not read.

Repair after the tree
---------------------

The repair stage (``flow/scripts/cts.tcl``, unchanged) ran on the new tree
with the SDCs above. Setup repair, bounded to the worst endpoint by the
flow's TNS setting of 0%, stalled at -286.47 ps on
``g_slice[0].u_response.rsp_data[25]`` for most of its 400 iterations, and
hold repair ran to the end:

.. code-block:: text

   scan hold buffers: 240
   [INFO RSZ-0046] Found 283 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 312 hold buffers.
   port registers clk slow: 1716, mean 846.9, from 821.8 to 875.1 ps, 0 more than 30 ps from the mean
   port registers clk fast: 1716, mean 465.7, from 452.3 to 475.8 ps, 0 more than 30 ps from the mean

.. list-table::
   :header-rows: 1

   * - after repair (``cts_summary.txt``)
     - top-tree-m6
     - top-port-timing
   * - setup WNS at SS, ``clk``
     - -361.43 ps
     - -248.22 ps
   * - setup WNS at SS, max-delay paths
     - -369.93 ps
     - +102.67 ps
   * - setup WNS at FF, ``clk``
     - -66.09 ps
     - +58.97 ps
   * - TNS at SS
     - -478.6 ns
     - -441.6 ns
   * - hold WNS, ``clk``, SS and FF
     - +33.39 ps, +9.41 ps
     - +14.99 ps, +5.52 ps
   * - hold buffers
     - 178, and 115 on scan inputs
     - 312, and 240 on scan inputs

The worst max-delay path is now ``rst_n`` to slice 4's isolation flop
(+102.67 ps). The hold buffers nearly doubled. Why was not read, so it is
open whether the new tree's skew between groups or the repair's resizing
caused it.

The worst ``clk`` paths at SS are all long spine paths:

- bank read data into the L2 engine's response register at the east end
  (``u_engine_response.rsp_data[25]``, -248.22 ps), from bank 1 at the west
  end across the die;
- the power sequencer's enables into slices 4 and 0's clock gates
  (-234.42 and -230.83 ps) and into slice 0's isolation flop (-225.04 ps);
- far bank read data into slice 0's response register (-231.55 ps);
- request registers into banks 0 and 1's SRAM write data (-227.63 ps);
- bank lines into the grant replicas and from there into the request
  registers (``g_slice[4].u_request.req_data[9]``, -216.80 ps).

Path classes
------------

The classes (``flow/hsu_top/path_classes.tcl``) were read on the repaired
database in a separate session with placement parasitics. That session
used the platform's clock wire figure, not the stage's M5 setting, and the
functional SDC without the flow's free ``scan_en``, so its figures are not
the stage's:

.. code-block:: text

   class                                  slack (ps)  endpoint
   port to slice pin                         -109.78  g_slice[7].u_slice/rz_cover[12]
   slice pin to port                          -67.36  pm_tile[56]
   slice request pin to spine register        201.34  g_slice[3].u_request.req_banks[1]$_SDFFE_PN0P_/D
   spine register to SRAM                    -270.30  g_bank[3].u_bank.u_ram/wd_in[62]
   SRAM to response register                 -244.69  u_engine_response.rsp_data[25]$_DFF_P_/D
   response register to slice pin             309.24  g_slice[1].u_slice/st_rsp_data[47]
   grant into a request register             -262.86  g_slice[5].u_request.skid_data[57]$_DFFE_PP_/D
   from the L2 engine                         745.89  u_command_sync.g_status[1].u_status_sync.stage1$_DFF_P_/D
   into the L2 engine                          -79.57  u_l2_engine.skid_data[60]$_DFFE_PP_/D

With the platform's clock wire figure the port-register window does not
hold. It reads 987.8 to 1056.3 ps around 1026.1 ps at SS, with 125 registers
outside, and 337 outside at FF. The stage's own figure assumes clock wires
on M5 at 19 ohm/um against the platform's 51. Which of the two the routed
clock follows has to be read on global-route parasitics, which this run
did not reach.

In that session the worst grant path starts at the L2 engine's request
register at the spine's east end (``u_engine_request.req_banks[6]``). The
bank lines cross about 400 um of spine to slice 5's grant replica in 6
buffers (one stage takes 137 ps), and then through the replica's arbiter
and the request register's enable logic. The launch clock there arrives
178 ps after the capture clock, in part because of the clock wire figure.
These paths were not changed in this run. Each of them crosses the die in
one cycle, and a register part of the way (a second register on the
engine's bank lines and read data, as the plan already gives the engine at
the east end, or the sequencer's enables registered beside each slice)
would be an RTL change.

Route stage
-----------

The route stage (``flow/scripts/route.tcl``) ran on the repaired database
from 17:03 UTC. Pin access took 13 min 45 s and global route 5 min 50 s,
and the route left no overflow after five extra iterations, as in run
top-tree-m6:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 5/50
   Total         24859122       3657217           14.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2194110 um
   [INFO GRT-0303] Global routing runtime = 00:05:50

The stage was stopped at 17:27 UTC in its first ``repair_design`` on
global-route parasitics, because the session ended. No route database or
report was written.

Not run
-------

Repair on global-route parasitics, hold repair after it and the stage's
timing reports were not reached, so the detailed-route gate, WNS at SS of
-50 ps or better on global-route parasitics with the tree in, was not
measured. It would not be met. Repair after the tree leaves -248.22 ps, and
the spine paths above need RTL or placement changes. The port-register
window on routed clock wires, the project's clock report and sign-off's
timing on the new SDCs were not run. The detailed route was not run, and
no picture was made, since the placement did not change beyond the tree.
