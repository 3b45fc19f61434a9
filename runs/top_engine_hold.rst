Top with the engine requester held at the centre (top-engine-hold)
==================================================================

This run takes up the causes that run top-reset-mends left: the engine
requester's multiplexer placed beside the L2 engine, the ECO's reroute, the
hold misses behind the top's clock gates and the slices-off run on the gated
netlist. The RTL is that of b934f42 (46 top clock gates, the register file's
reset mends); the synthesis, floorplan, grid and scan databases are run
top-reset-mends' (same RTL, same flow up to placement). The slice is run
top-reset-mends' (SIGNOFF PASS).

Placement
---------

A probe of run top-reset-mends' placements (``place_spread.odb`` and
``place.odb``, cell locations by name, a ``/var/cache`` script) found the
engine requester split in two. Its head registers (``req_*``) stood in the
centre at x = 377 to 502 um, but its skid entry (``skid_*``, 83 flops behind
the gate ``u_engine_request.u_skid_gate``, with ``head_valid``,
``skid_valid`` and ``in_ready``) stood at x = 685 to 698 um beside the L2
engine already after the first global placement, and went back there in the
second, since ``regions.tcl`` scales the centre group into its box and then
leaves it free. The 64 ``OA211`` cells of the head's multiplexer followed the
skid entry, and the grant's round trip to them was the -179.70 ps. Every
other spine requester's skid entry stood with its head (within 5 um on
average). The skid entry's requests come from the L2 engine at the east
edge, and since the gates its flops share one small clock net with their
gate, which the global placer weighs like a signal net.

Two placements ran side by side from the same ``scan.odb`` at 5 threads
each, each in a build folder of its own:

.. list-table:: Path classes at SS after placement, ideal clocks (ps)
   :header-rows: 1

   * - class
     - top-reset-mends
     - gated clock nets left out of the placer
     - engine requester held (this run)
   * - slice pin to port
     - +41.93
     - +0.51
     - +41.97
   * - spine register to SRAM
     - -149.96
     - -93.60
     - +9.42
   * - SRAM to response register
     - -45.39
     - -104.41
     - +12.33
   * - grant into a centre register
     - -179.70
     - -126.32
     - +4.73
   * - into the L2 engine
     - -42.19
     - +17.12
     - +18.74
   * - flush hold to slice pin
     - +23.19
     - -94.08
     - +116.04
   * - from the core reset
     - -113.61
     - -51.03
     - -17.51
   * - WNS, TNS
     - -179.70, -112.43 ns
     - -126.32, -60.65 ns
     - -17.51, -0.02 ns

The first experiment typed the 54 gated clock nets ``ANALOG`` for both
global placements, which the placer leaves out, and gave them their type
back after. It left the engine's head registers apart from their grant
(-126.32 ps into ``u_engine_request.req_word[5]``) and moved the flush hold's
paths out of reach, so it was dropped (branch ``place-gated-nets``, not
merged). The second holds the engine requester's registers, by name, in the
centre box through the second global placement, as the bank and strip
members are held (b17010a). Its only miss is ``l2_rsp_ready`` from the core
reset, an output budget, by 17.51 ps.

Tree and route stage
--------------------

``make NUM_CORES=14 route-top`` ran from 15:34 to 16:47 UTC (stitch, tree,
repair and route stage), with the flow otherwise unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - top-sram-grid
     - top-reset-mends
     - top-engine-hold
   * - WNS at SS, placed (ideal clocks)
     - 0.00 ps
     - -179.70 ps
     - -17.51 ps
   * - WNS and TNS at SS after the tree's repair (placement parasitics)
     - -96.03 ps
     - -213.11 ps, -220.23 ns
     - -81.05 ps, -48.18 ns
   * - hold at FF after the tree's repair
     -
     -
     - -4.24 ps
   * - WNS and TNS at SS, route stage (global-route parasitics)
     - -80.91 ps, -31.84 ns
     - -257.88 ps, -247.49 ns
     - -175.86 ps, -182.53 ns
   * - hold at SS and FF, route stage
     - met, -2.63 ps
     - met, -11.45 ps
     - -52.51 ps, -93.32 ps (307 hold buffers, RSZ-0064)
   * - global-route overflow
     - none
     - none
     - none

The misses at the route stage are new in kind: the worst setup endpoints are
the enables of top clock gates (``u_crossbar.g_bank[1].u_gate`` -175.86 ps,
``u_l2_engine.u_data_gate`` -157.45 ps) and the skid registers of slice 7's
centre requester (about -160 ps), and every hold miss at FF is at a
register behind a gate (slice 6's response, centre and strip skid
registers, slice 4's response registers, -93.32 to -75 ps). The stage's slew
report names ten gates' clock pins at 525 to 554 ps.

A probe on ``route.odb`` with global-route parasitics (the clock arrival of
each gate's clock pin and the mean of its registers', a ``/var/cache``
script) gives the cause. Each top gate hangs on its column's tap net, as the
tree stage puts it back there (a9b4b65). ``clk_register_tap_2``, a
``BUFx12f`` at x = 341 um, drives 23 gates over x = 274 to 371 um and
y = 135 to 231 um with no buffer between, since the centre group's gates all
fall in that column. On the tree stage's estimate (clock wires at M5's
resistance) that net passes, and no clock pin over the limit is reported
after the tree's repair. On global-route parasitics its far gates see clock
edges of over 500 ps, and the registers behind the 46 gates come at 748 to
1,004 ps at SS where the free registers come at about 880 ps:

.. code-block:: text

   gate (clock pin arrival at SS)          registers behind it, mean at SS
   u_crossbar.g_bank[0], [1]   667 ps        748, 750 ps   (about 130 ps early)
   g_slice[6].u_response       827 ps       1004 ps        (about 120 ps late)
   g_slice[6].u_centre_request 822 ps        984 ps
   g_slice[6].u_request        821 ps        978 ps
   g_slice[4], [5].u_response  816-818 ps    974, 983 ps
   u_crossbar.g_bank[5]        826 ps        958 ps
   u_engine_request            772 ps        936 ps
   most other gates            700-770 ps    865-916 ps

Early gated registers miss setup from free launches (slice 7's skid
registers capture at about 761 ps at SS on the worst path, whose launch from
the engine requester's ``req_banks[2]`` came at 882 ps and passed four hold
buffers on the grant), and late ones miss hold from free launches. The mend
belongs in the tree stage: the gates need the tap's buffering on the wires
that the router will give them, not the estimate's. It was not made in this
run.

ECO with the unchanged wires kept (not adopted)
-----------------------------------------------

The ECO of run top-reset-mends takes every wire off and routes every net
again from its guides, its clock nets among them, after its hold padding was
timed on the old wires. An ECO that took off only the changed nets' wires
and kept the rest was tried on run top-reset-mends' ``detail_route.odb``
(branch ``eco-keep-wires``, 5 and then 4 threads, in a build folder of its
own). The incremental global route had already taken the wires off the 5,005
changed nets, so none was left to take; the detailed route's first pass then
stood at 157,669 markers at 10% of the die. Locking every cell farther than
10 um from a new or resized cell during legalization locked only 1,987
cells, since the changes (hold cells, leaf upsizing) cover most of the die,
and the first pass stood at 157,954 markers at 10%. Both were stopped. On
OpenROAD-flow-scripts' ``gcd`` for asap7 (a scratch build), taking off the
wires of 30 routed nets and running ``detailed_route`` without an
incremental global route changed 21 of the 441 nets in the DEF, no more than
the 30 whose wires were taken off, and ended with no marker. Run top-sram-grid had met the same on the top
(1.2 million markers at 40% of the first pass). Why the top differs from
``gcd`` (the incremental global route's guides, most likely) was not
traced. The ECO of this run is the committed one, which routes every net
again.

Detailed route and ECO
----------------------

``make NUM_CORES=14 detail-route-top`` ran from 16:57 to 18:40 UTC on the
route stage above, although the stage missed the gate for detailed route,
so that the placement's mend could reach a routed database in this session.
Its markers by pass were 24,653, 7,054, 7,031, 1,828, 1,246, 932, 700, 540
and 427 (run top-reset-mends: 22,535 to 129). Of the last 427, 402 lie in
x = 300 to 350 um, y = 150 to 200 um, bank 4 and 5's logic column, where
every earlier top run had its markers. A probe of the cells there (x = 325
to 355 um, y = 145 to 200 um) reads 534 um2 of cells in 1,067 um2 of rows
(50%; run top-reset-mends 46%), most of them unnamed crossbar logic, so the
spot is short of tracks for the crossbar's wires into the bank
multiplexers rather than of rows. On the extracted wires before the ECO
(``eco_before.txt``):

.. code-block:: text

   tns max -134334.44
   wns max -161.14
   ss hold  clk  -34.91        ff hold  clk  -67.25
   place39702/A   320.00  611.14  -291.14 (VIOLATED)   worst slew at SS

``make NUM_CORES=14 final-top`` started at 18:40. The ECO upsized 12 clock
leaves and split 6, made 8 leaf gates ``ICGx8DC``, and its repair on the
extracted wires took WNS from -161.14 to -41.74 ps and TNS to -1.12 ns; its
hold rounds padded 743, 114 and 14 endpoints and left 178 without setup
room. The clock changes moved the ``clk`` port registers from 711.4 to
827.4 ps (463 outside 30 ps of the mean) to 663.2 to 807.4 ps (863
outside). It changed 6,061 nets, and its route of every net went 35,394,
15,215, 15,095, 9,112 and 7,809 markers in its first five passes (run
top-reset-mends: 26,132 to 1,746), the fifth taking 25 minutes. It was
stopped at 20:45, with three passes left and no prospect of a routed
database near run top-reset-mends' 747 markers, so no final database, view
or sign-off comes from this run. The run's ``detail_route.odb`` stays in
the build folder.

What this run leaves for the next
---------------------------------

- The placement mend stands (b17010a).
- The tree stage must drive the top gates through buffering sized on the
  wires the router gives them: on global-route parasitics the centre
  column's tap net reaches 23 gates over 100 x 96 um, and the gated
  registers come 130 ps early to 120 ps late against the free ones, which
  is this run's setup and hold at the route stage and most of the ECO's
  clock changes.
- Bank 4 and 5's logic column is short of tracks; every ECO route spends
  its passes there.
- The ECO routes every net again; keeping the unchanged wires does not
  work on the top with its incremental global route (traced no further).
