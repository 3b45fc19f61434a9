Slice with a balanced register tree and a blocked pin strip (slice-register-balance)
===================================================================================

Run slice-default-rule left the slice with valid GDS but no valid final
views: the routed slice had 4 M5 wire points in the pin strip off the pins,
which the views' strip check refuses. Sign-off also found setup at SS
missed by 27.46 ps, 35 clock pins over the 60 ps slew limit at TT, and 35
SE pins over 320 ps at SS. This run reruns the slice from its tree with a
fix for each.

Changes
-------

- The tree stage builds its leaf gates as ``ICGx8DC`` (``gate_leaf_master``),
  whose output slew into 30 fF is about a third of ``ICGx3``'s (666c344).
- The route stage blocks the pin layer in the pin strip off the pins'
  tracks and the ECO opens it again before the database is written
  (``flow/scripts/route_layers.tcl``, 666c344 and 0d5b543).
- Repair may swap cells to SLVT from the repair stage after the tree on,
  within the specification's 28% share (``repair_flavours``,
  ``flow/scripts/flavours.tcl``, 666c344).
- The ECO pads hold only where an endpoint's setup slack covers the hold
  cell's slow delay and the setup margin, in place of four times its fast
  delay (666c344).
- The ECO gives a leaf gate whose enable misses setup the SLVT twin of
  ``ICGx8DC`` and keeps a 10% slew margin in ``repair_design`` (aacca03).
- The tree stage balances every register against the median arrival at SS
  (b66b9ae, f64468f), described below.
- The ECO turns a hold cell that drives several pins and misses setup into
  a ``BUFx2`` before repair (3834340), described below.

First attempt, stopped in its detailed route
--------------------------------------------

The first run (666c344 and aacca03, 10 threads) blocked the strip with one
blockage between each pair of pins. ASAP7's M5 spacing table asks 72 nm
between a pin and a shape wider than 24 nm, so each blockage stood too
close to its pins, and the router could not clear the markers:

.. code-block:: text

   pass      0        1       2       3       4 ... 10
   markers   13,766   2,285   1,598   1,010   1,006 ... 1,006
   after pass 10:  1,004 Metal Spacing on M5 (pin against blockage), 2 shorts (scan_out[3])

The run was stopped after pass 10. The strip is now blocked track by track,
with one blockage of the layer's width on each free M5 track, 2,003 of
them, which keep the default 24 nm from the pins.

The same run showed two faults in timing. With ``ICGx8DC`` in the tree, its
enable's 80 ps setup at SS (45 ps for ``ICGx3``) made the gates' enables
the worst endpoints after the tree's repair (-14.87 ps, against -6.38 ps in
run slice-default-rule). And the route stage's repair reached -15.23 ps on
global-route wires, but after hold repair the same stage reported
-55.12 ps.

Register balance
----------------

On the routed slice of run slice-default-rule the registers' clock arrivals
at SS spread from 357 to 460 ps, and sign-off read 104.5 ps of clock skew.
The worst setup path at global route in the first attempt started at
``u_queue.head_onehot[4]``, a free-running register behind 14 of the tree
builder's delay buffers, clocked 100 ps after the gated leaf it fed. The
builder balances gated branches against the free one only coarsely.

The tree stage now reads every register's arrival at SS after the gates are
sunk, in rounds. A register later than the median by more than 9.6 ps
(0.8 of the 12 ps window) loses a delay buffer or gate lead above it that no
register on time shares, and an early register's leaf gets a buffer for
the early registers on it. On the placement estimate (``clock_tree.log``):

.. code-block:: text

   register balance round 1: median 437.1 ps, from 393.2 to 482.2 ps, 101 delay buffers removed above 2180 late registers, 2264 early registers on 149 leaves delayed
   register balance round 2: median 438.0 ps, from 409.4 to 471.6 ps, 33 delay buffers removed above 396 late registers, 688 early registers on 61 leaves delayed
   ...
   register balance round 10: median 438.7 ps, from 429.2 to 469.4 ps, 0 delay buffers removed above 0 late registers, 0 early registers on 0 leaves delayed

In all, 170 delay buffers came out and 292 buffers went in. The registers
left late have no removable buffer of their own above them. The tree's
repair, at the same iteration count, then read -34.99 ps where the first
attempt read -46.27 ps (iteration 70), and the route stage's repair ended
at -2.47 ps on global-route wires, against -15.23 ps.

.. list-table::
   :header-rows: 1

   * - flow's own report at SS
     - slice-default-rule
     - first attempt
     - with register balance
   * - after the tree's repair, WNS / TNS
     - -6.38 ps / -0.02 ns
     - -14.87 ps / -0.14 ns
     - -18.25 ps / -0.22 ns
   * - hold after the tree, SS / FF
     - not recorded
     - +12.74 / -8.18 ps
     - +13.88 / -1.30 ps
   * - route stage, repair's last figure
     - -16.39 ps
     - -15.23 ps
     - -2.47 ps
   * - route stage after hold repair, WNS / TNS
     - -16.39 ps / -0.10 ns
     - -55.12 ps / -16.55 ns
     - -54.39 ps / -3.85 ns
   * - route stage hold, SS / FF
     - +7.12 / -16.06 ps
     - -6.82 / -18.95 ps
     - +7.25 / -9.48 ps

After the tree's repair the worst endpoints are the leaf gates' enables
behind ``dc_wr_ready`` (``_94870_`` and its clones, -18.25 ps, the 80 ps
enable setup of ``ICGx8DC``) and the inputs behind hold cells:
``dc_rsp_valid`` missed the 15 ps hold margin by 6 ps at FF and repair gave
it one ``HB4xp67``, 110 ps at SS, which left it 33 ps short of setup.

Hold repair and setup
---------------------

The route stage's hold repair costs setup. On its database, with the
global route run again (``u_queue.beats[8][72]``, -57.02 ps at SS):

.. code-block:: text

   12  16.40   55.67   65.43  515.24 ^ u_queue.head_onehot[7]$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_SL)
    4   9.09  215.55  188.04  706.14 ^ hold13336/Y (HB4xp67_ASAP7_75t_R)
    1   0.71   69.52   20.50  727.95 v _52422_/Y (OAI22x1_ASAP7_75t_SL)

The repair put a weak hold cell on a net with four loads, where it takes
188 ps at SS. The ECO now turns such a cell into a ``BUFx2`` where its
output misses setup, and pads hold again at each endpoint within its setup
room. Smaller hold cells for the repair stages (``HB1xp67`` and
``HB2xp67`` only) would act at the cause, but the setting sits in a
section of the settings that the tree stage's stamp reads, so it reruns the
tree and could not reach sign-off within the session; it is left for the
next run.

Route
-----

The route stage (10 threads, 3834340's scripts up to the route) moved 814
clock nets to the default rule and put 2,003 track blockages in the pin
strip, and global route left no overflow (44.29% of the resources, 515,054
um). The detailed route reached 0 markers after 7 passes in 38 min 29 s of
passes:

.. code-block:: text

   pass      0         1         2        3        4      5      6
   markers   13,133    1,089     631      20       1      1      0
   time      10:22     14:32     6:43     2:17     0:09   0:06   0:31

   Total wire length = 393546 um.
   Total number of vias = 660388.

ECO
---

On the routed database, extracted and read back, the ECO found the slot
paths of ``u_queue`` and the gates' enables as the route stage had left
them (``eco_before.txt``: -45.25 ps at SS, TNS -2.89 ns, hold +5.58 ps at SS
and -8.66 ps at FF, one ``SE`` pin at 335.7 ps). It then:

.. code-block:: text

   leaf clock gates made ICGx8DC_ASAP7_75t_L: 1
   leaf clock gates made ICGx8DC_ASAP7_75t_SL for their enable's setup: 33
   hold cells with several loads made BUFx2: 1
   output ports buffered: 4
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   hold round 1: 8 endpoints padded, 5 without setup room
   hold round 2: 2 endpoints padded, 5 without setup room
   hold round 3: 1 endpoints padded, 5 without setup room
   ECO: 279 nets changed

The five endpoints left without setup room are slice input registers that
are 0.5 to 1.7 ps inside the 5 ps hold margin, with 34 to 39 ps of setup
slack, below the 40 ps that the smallest hold cell needs. The route after
the ECO took 7 passes to 0 markers (12,937 / 977 / 551 / 7 / 0, the first
four passes 37 min 16 s), and the ECO opened the strip again before it
wrote the database. On extracted wires read back (``eco_after.txt``):

.. list-table::
   :header-rows: 1

   * - routed, extracted, flow's own report
     - slice-default-rule, after its ECO
     - this run, before the ECO
     - this run, after the ECO
   * - setup WNS at SS / FF
     - -27.46 / +154.70 ps
     - -45.25 / +134.37 ps
     - -3.90 / +133.54 ps
   * - setup TNS at SS
     - -0.713 ns
     - -2.890 ns
     - -0.008 ns
   * - hold WNS at SS / FF
     - +17.11 / -12.46 ps
     - +5.58 / -8.66 ps
     - +6.70 / +3.70 ps
   * - slew over the 320 ps limit
     - 35 ``SE`` pins
     - 1 ``SE`` pin
     - none
   * - port registers at SS, mean and range
     - 425.3 ps, 408.2 to 446.5 ps
     - not read
     - 445.1 ps, 434.9 to 467.1 ps
   * - port registers at FF, mean and range
     - 195.2 ps, 180.9 to 214.9 ps
     - not read
     - 203.5 ps, 193.6 to 217.1 ps

Views
-----

The final views were written one corner a session (``make -j3
views-final-slice NUM_CORES=2``). The SS session's strip check found no
wire of the slice's own on M5 in the pin strip off the pins:

.. code-block:: text

   pin edge bottom, M5 obstruction held 0.240 um off it
   M5 wire points in the pin strip off the pins: 0
   input checks taken with OCV: 1168, kept as written on rst_n

Own checks on the final database: SLVT 2.90% of cells (1,627 of 56,164;
``scripts/slvt_share.tcl``), port registers within 19.0 ps of their mean at
SS and 13.0 ps at FF (``scripts/clock_report.tcl``).

Sign-off
--------

The whole run (``make signoff-slice``, that is ``signoff run
signoff/hsu_slice.toml --record``, modes ``func`` and ``shift``) on this
database, its GDS and its final views ended in SIGNOFF FAIL with 24 checks
passed. ``runs/signoff.csv`` holds its figures. Excerpts:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 551 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  routing      6 of 6 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 1832 s
   PASS  ir           2 of 2 items passed, 1959 s
   FAIL  electrical   12 of 15 items passed, 425 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
   FAIL  slack        35 of 38 items passed, 439 s
           fail setup/func/SS: -0.002505 ns (at least 0), dc_rsp_data[52] to u_queue.rsp_data[52]$_DFF_P_/D; 3 of 23413 endpoints miss, by 0.004098 ns in all
   OPEN  clocks       8 of 10 items passed, 2673 s
           fail slew/func/TT: 73.361 ps (at most 60), scan_lockup_112/CLK; 46 of 11794 pins over
   OPEN  faults       3 of 4 items passed, 206 s
           error strip_wire: the fault's build failed ... "fewer than two M5 pins found in $source_dir/final.def"
   SIGNOFF FAIL hsu_slice (not signed off): 24 passed; failed: slack, electrical; open: clocks, faults

The remaining items of ``slack`` and ``electrical`` were pending rows for
hold and ``SE``-pin slew under which nothing fails any more.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - slice-default-rule (89ea4a0)
     - slice-register-balance (3834340)
   * - setup WNS at SS / TT / FF, func
     - -27.46 / +92.55 / +144.01 ps
     - -2.51 / +91.16 / +130.29 ps
   * - setup endpoints missing at SS, total
     - 127, 749.5 ps
     - 3, 4.1 ps
   * - hold WNS at FF / SS, func
     - -2.69 / +28.06 ps
     - +1.69 / +6.28 ps
   * - hold WNS at FF, shift
     - -2.87 ps
     - +3.94 ps
   * - clock latency, skew, port-register skew
     - 380.4, 104.5, 36.2 ps
     - 414.7, 61.1, 20.5 ps
   * - clock-pin slew at TT
     - 79.0 ps, 35 pins over 60 ps
     - 73.4 ps, 46 pins over 60 ps
   * - ``SE`` pins over 320 ps at SS
     - 35
     - 0
   * - power in the workload window, clock network, leakage
     - 11.86, 5.58 mW, not recorded
     - 12.58, 6.05, 0.46 mW
   * - static IR drop at the workload's power
     - 0.79% (5.00 mV)
     - 1.03% (6.47 mV), limit 1.2%
   * - placed cells, utilization, wire
     - 55,670, 62.4%, not recorded
     - 56,164, 62.9%, 393,744 um

The worst setup path is an input. ``dc_rsp_data[52]`` passes a
``HB4xp67`` hold cell (92 ps) and its ``BUFx2`` input buffer, which drives
16 fF in 85 ps, into ``u_queue.rsp_data[52]``. The hold cell comes from the
hold repair ahead of the route, which takes ``HB3xp67`` and ``HB4xp67`` for
misses of a few picoseconds. The 46 clock pins over 60 ps at TT, lock-up latches
among them, were not traced to their drivers. ``scan_in[3]`` drives its
chain's first ``SI`` pin directly: the chains are stitched on the built
tree, after the input buffers, and in this run that input met hold without
a scan hold buffer, which had stood between in the earlier runs.

The strip fault had never been built: its script looked for pins placed
``PLACED`` where the DEF has them ``FIXED``, and took the second pin's x
from the wrong field, which put the wire on a pin's own track. It now
plants a wire on the track next to a pin with a free track beyond it, and
``signoff run --only faults`` on the same database catches it (4 of 5
items, the fifth being the stale pending row, now removed).

Own checks on the final database: idle standard-cell power 10.41% of full
load (``scripts/idle_power.sh``: 1.297 mW idle, 12.457 mW in the workload,
limit 15%); SLVT 2.90%; port registers within 19.0 ps (SS) and 13.0 ps (FF)
of their mean. ``make handoff-slice`` gathered the GDS, LEF, Liberty and
latency files at SS, TT and FF, netlist, SPEF, SDC by mode, the sign-off
setup and hold reports by mode at SS and FF and the IR-drop results.

The final netlist holds 365 hold cells: 354 ``HB4xp67`` named by the
repair stages' hold repair (``hold12972`` onwards, on the ``rz_`` inputs
among others), and the ECO's 9 ``HB1xp67``, 1 ``HB2xp67`` and 1
``HB3xp67``. The tree's and route's repair logs report 42 and 57 hold
buffers inserted and 20 and 12 scan-input buffers, which do not account for
all of the 354; where the rest were inserted was not traced.

Not done
--------

The hold repair of the tree and route stages still takes ``HB3xp67`` and
``HB4xp67``; the smaller cells rerun the slice from its tree. The ECO
buffers output ports only, so an input port that meets logic after
stitching (``scan_in[3]``) has no buffer. The 46 clock pins over the slew
limit were not read. The top still uses the slice's global-route views;
the final views of this run are valid and in the build folder.
