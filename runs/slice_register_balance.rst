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
