Babax-HSU integration
=====================

``hsu_top`` is one hard block for the depth backend. It holds eight placed
instances of the hardened ``hsu_slice`` on the switched supply VDD_SW, and
the summary store, crossbar, L2 engine, APB register file, power sequencer,
isolation clamps and store BIST on the always-on supply VDD. What is seen at
the ports and registers is specified in the interface note, and the
structure behind it in the plan.

The design is not signed off. The top has been placed but not routed, and
its clock tree has run only on a scratch placement, so every layout and
timing figure below comes from a placement and will move. Each figure names
the run record or file that gives it. Figures marked provisional must be
taken again from the routed database and its views (``make handoff``).

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - die
     - 687.744 x 343.440 um, rows of ``asap7sc7p5t``, core inset 6.912 um
       east and west and 6.210 um north and south
     - run top-spine, provisional
   * - slices
     - 124.740 um square, four columns at a 136.512 um pitch from x = 6.912
       um, slices 0 to 3 north (R0, pins facing south), 4 to 7 south (MX)
     - run top-spine
   * - spine
     - 81.54 um between the slice rows, eight SRAMs in pairs (MY, R0) at
       y = 150.672 um
     - run top-spine, provisional
   * - east column
     - 139.644 um wide: L2 engine, register file, sequencer, BIST controller
     - run top-spine, provisional
   * - signal layers
     - M1 to M7, and only M7 over the slices
     - ``flow/hsu_top/settings.tcl``
   * - supply layers
     - M8 and M9 straps 1.6 um wide at an 8 um pitch, bumps on M9
     - ``flow/hsu_top/settings.tcl``

The block uses every layer up to M9 over its whole outline, so the chip
routes nothing across it. Its abstract for the chip comes from the routed
database (``views-final-top``), which does not exist yet.

Pins
----

Every signal pin is on the die edge. The north and south pins sit above and
below the slice column that they serve, each on the M7 track of its slice
pin: slice ``k``'s bit on the track nearest its slice pin, slice ``k + 4``'s
bit on the next track east. The chip must reach them on M7 from outside the
north and south edges. The east pins are on M4 in three bands.

.. list-table:: Pins of the placement of run top-spine (provisional)
   :header-rows: 1

   * - edge, layer
     - ports
     - pins
     - span (um)
   * - north, M7
     - ``rz_*`` (784) and ``pm_*`` (264), slices 0 to 7 by column
     - 1,048
     - x 8.08 to 446.86
   * - south, M7
     - ``dc_*`` but ``dc_bin``, slices 0 to 7 by column
     - 2,464
     - x 62.22 to 540.18
   * - south, M7
     - ``dc_bin``, under the east column
     - 16
     - x 541.26 to 543.18
   * - east, M4, north band
     - ``l2_*``
     - 165
     - y 212.56 to 236.17
   * - east, M4, spine band
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 46
     - y 131.05 to 212.41, ``clk`` at 173.39
   * - east, M4, south band
     - ``apb_*``, ``pclk``, ``presetn``, ``pwr_sw_en``, ``pwr_sw_good``
     - 85
     - y 118.81 to 130.91

No pin is on the west edge. The north and south pins follow from the
slice's pin slots and do not move with a placement; the floorplan stops with
"crossing pins misplaced" if one would leave its track or fall under one of
the top's M7 straps. The east bands are placed by the pin placer and will
move.

Inputs are timed as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded by
5 fF (``constraints/hsu_top_budgets.sdc``). The north and south ports are
buffered in the spine rows beside the slice pin edge (DR-15 in the design
review), so an input crosses up to one slice on M7 from the chip's driver
before its first cell.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - net
     - feeds
     - from
   * - VDD
     - spine, channels, east column, clamps, SRAMs
     - always-on bumps
   * - VDD_SW
     - the eight slices (their ``VDD`` pin, M6 straps)
     - bumps over the slices, switched by the board regulator
   * - VSS
     - everything
     - ground bumps

The bumps are a 40 um array centred on the die, supply and ground in a
checkerboard, with 16 um pads on the M9 straps; a supply bump whose centre
lies over a slice carries VDD_SW (``flow/hsu_top/grid.tcl``). On the die of
run top-spine that is 17 x 8 bumps: 68 VSS, 39 VDD_SW and 29 VDD. The block
holds no power switch. VDD_SW is one net across all eight slices, joined
through the spine and the channels.

The static IR limit is 1.2% of 0.63 V inside the top, from the bumps to the
slice pins, and 1.2% inside the slice (Power section of the plan). The only
figure so far is an estimate on the first, provisional floorplan: 4.14% on
VDD and 2.06% on VDD_SW (run top-provisional). Each SRAM is taken as 3 mW
at 1 GHz in the power settings.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty, setup and hold
     - domain
   * - ``clk``
     - 1.0 ns
     - 30 ps, 8 ps
     - core, slices, store
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 30 ps, 8 ps
     - APB register file and its half of the command handshake
   * - ``clk`` and ``pclk`` in shift
     - 10 ns each
     - 30 ps, 8 ps
     - scan; no chain mixes the two

The clock enters on the east edge in the spine band. The top's tree is built
to feed each slice's clock gate ahead of the top's own registers by the
slice's insertion, so that the registers on both sides of every slice
boundary and the top's port registers lie within 30 ps of each other.

.. list-table:: Insertion (provisional)
   :header-rows: 1

   * - path
     - SS
     - FF
     - source
   * - slice clock pin to the slice's registers on port paths, mean
     - 452.4 ps
     - 231.9 ps
     - slice views after global route, run slice-slot-pins
   * - ``clk`` port to the top's registers
     - about 1,120 ps
     - not read
     - scratch tree, run top-clock-lead
   * - slice registers against the top's, worst boundary
     - +15.0 ps
     - -12.1 ps
     - scratch tree, run top-clock-lead

The chip's tree must treat ``clk`` as a sink with the block's insertion. Every
port budget below counts from the mean arrival of ``clk`` at the block's own
registers on port paths, so a chip that delivers ``clk`` late by that
insertion takes it out of the budgets. The final views write that mean
arrival next to each Liberty view (``hsu_top_ss.latency`` and
``hsu_top_ff.latency``); ``make handoff`` does not copy them yet. ``pclk``
has its own tree, and its insertion has not been read.

Port budgets
------------

The budgets are the specification's. Each is the part of the cycle that the
chip may use outside the block, counted from the mean clock arrival at the
block's registers, as the sign-off tool measures it (``at_mean_arrival`` in
``constraints/hsu_top_budgets.sdc``). Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``rz_*`` and ``pm_ready``
     - ``clk``
     - 500 ps
     -
   * - ``pm_*`` and ``rz_ready``
     - ``clk``
     -
     - 450 ps
   * - ``dc_*``, ``dc_bin`` included
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``l2_*``
     - ``clk``
     - 550 ps
     - 550 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``pclk``
     - 40% of the period
     - 40% of the period

``rst_n``, ``presetn`` and ``pwr_sw_good`` are asynchronous. Each reaches only
a two-flop synchronizer and is bounded to one period of its clock with the
clock latency ignored, with no hold check. ``pwr_sw_en`` leaves a register of
the sequencer and is bounded the same way, since the regulator takes it
asynchronously. ``test_mode`` and ``scan_en`` are static in functional use
(held 0 by case analysis in ``func``).

Inside the top each slice port is budgeted again from the top's figures, with
200 ps (``rz_``, ``pm_``) or 250 ps (``dc_``) for the route and clamp and a
40 ps margin (``constraints/hsu_slice_budgets.sdc``, Timing budgets section
of the plan).

Crossbar and L2 engine
----------------------

Nothing at the ports depends on where a grant is computed. Each requester of
the store frees its centre request register by its own copy of the eight bank
arbiters beside that register, and an RTL assertion checks in every
cycle of every bench run that each copy grants exactly as the banks do. The
grant order at a bank stays the round robin of the interface note. A slice's
request passes a strip register beside the slice and a centre register, so a
store read returns five cycles after its request, and a miss's pass mask
leaves 6 cycles after a hit's, within the limit of 7.

The L2 engine's bank requests and read data pass one register beside the
engine and one at the spine's centre. Its write-back keeps at most four
store reads in flight over a six-cycle round trip, so the 2,048-word
write-back of a bin change takes at least about 3,100 cycles, and longer
while ``l2_req_ready`` is low. The centre read register costs about 512
of them (bench ``+test=workload`` ends at 5,809 cycles with it and at 5,297
without it).

Power-up and power-down
-----------------------

The slices are switched by the board's regulator. The block asks for the
rail on ``pwr_sw_en`` and waits for the regulator's answer on ``pwr_sw_good``,
which it synchronizes to ``clk``. Neither wait has a time-out: a regulator
that never answers leaves the command busy until ``rst_n``.

.. list-table:: Handshake
   :header-rows: 1

   * - step
     - block
     - regulator
   * - after ``rst_n``
     - slices in reset and clamps closed at once, before any ``clk`` edge;
       ``pwr_sw_en`` high from the first ``clk`` edge of ``rst_n``
     - switches VDD_SW on and raises ``pwr_sw_good`` when it is in range
   * - power-up
     - on ``pwr_sw_good``: slices' clock on with their reset held for 16
       cycles, reset released, and the clamps open five cycles after the
       slices' reset is released; ``slices_on`` reads 1
     -
   * - ``POWER_DOWN``
     - flushes every slice (dirty summaries written to the store), closes
       the clamps, stops the slices' clock, asserts their reset, drops
       ``pwr_sw_en``; completes when ``pwr_sw_good`` has fallen
     - switches VDD_SW off and drops ``pwr_sw_good``
   * - ``POWER_UP``
     - raises ``pwr_sw_en``, then as power-up above; completes when
       isolation is released
     - switches VDD_SW on and raises ``pwr_sw_good``

``pwr_sw_good`` is sampled by a two-flop synchronizer, so each of its levels
must last at least two ``clk`` cycles to be seen. The slices keep no state
across power-down, and the store keeps every summary.
After power-up the slices take quads only once the store is valid, so a
``CLEAR`` or ``FILL`` must have completed since the last ``rst_n`` or
``BIST``.

On the placed netlist the slices-off run sees isolation released 24 cycles
after ``pwr_sw_good`` rises, after exactly 16 clock edges of every slice in
reset, and ``POWER_DOWN`` dropping ``pwr_sw_en`` only with every clamp closed
and every slice in reset (run top-isolation-bist).

UPF and clamps
--------------

``constraints/hsu_top.upf`` has a domain ``PD_TOP`` for the block on VDD and
one domain for each slice, ``PD_SLICE_0`` to ``PD_SLICE_7``. A power switch
``sw_slices`` stands for the regulator, with ``pwr_sw_en`` as its control and
``pwr_sw_good`` as its acknowledge; the block holds no switch cell. Each
slice domain's outputs are isolated in the parent, clamped to 0, by the
slice's ``isolate`` net (``g_slice[k].isolate``), active high. The UPF names
no supply nets or power states, because OpenROAD reads none.

The clamps are in the RTL: one ``AND2x2`` on VDD per slice output, 293 a
slice and 2,344 in all (run top-isolation-bist), placed in the spine beside
each slice's pin edge. Each slice's clamps take their enable from an
isolation flop of their own beside that slice, which ``rst_n`` sets
asynchronously. The clamps therefore close as soon as ``rst_n`` is asserted,
before any clock edge, so an unpowered slice's unknown outputs never reach
the spine at power-on, and they open one cycle after the sequencer releases
isolation. ``test_mode`` opens them. No tool may add
isolation cells, and no level shifters or retention are needed, since VDD
and VDD_SW are at the same voltage and the slices keep no state.

Scan
----

Every functional flop but the reset synchronizers' and the eight isolation
flops is a scan flop, since these have an asynchronous reset or set. The top
has 21 chains on ``scan_in`` and ``scan_out`` at the east edge.

.. list-table:: Chains (stitched netlists of run top-scan-shift, provisional)
   :header-rows: 1

   * - chains
     - clock
     - path
     - flops each
   * - 0 to 15
     - ``clk``
     - chain ``4c + j`` is chain ``j`` of slice ``c`` then of slice ``c + 4``
     - 5,514 (two slice chains of 2,757)
   * - 16 to 19
     - ``clk``
     - the top's own ``clk`` flops, by location
     - 759 to 760
   * - 20
     - ``pclk``
     - the top's ``pclk`` flops
     - 170

Shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1.
Outside shift every ``scan_out`` is held at 0 by a gate on ``scan_en``, so the
chain ends have no functional path to the east edge. The chain lengths move
with every placement, since the chains are stitched by location.

Test mode
---------

``test_mode`` at 1 forces isolation off, ``pwr_sw_en`` high, the slices'
reset released and the slices' clock gates open, whatever the sequencer's
flops hold. A chain therefore never passes a closed clamp and the rail never
drops in shift. Every clock gate takes ``scan_en`` on its test pin.
``test_mode`` and ``scan_en`` must be 0 in functional use.

Store BIST
----------

BIST is a command: write 0x20 to ``CMD`` (0x008). It is refused with
``apb_pslverr`` while ``busy`` reads 1. The block flushes the slices, runs
March C- (w0, r0 w1, r1 w0, r0 w1, r1 w0, r0) on all eight banks at once,
1,280 reads and 1,280 writes a bank (run top-isolation-bist), and records
the result.

.. list-table:: ``STATUS`` (0x004) after ``BIST``
   :header-rows: 1

   * - bits
     - value
   * - 0 ``busy``
     - 0 once the command has completed
   * - 2 ``store_valid``
     - 0: every store word is overwritten, so a ``CLEAR`` or ``FILL`` must
       follow before the slices take quads
   * - 4 ``bist_done``
     - 1 from the first completed ``BIST`` after ``rst_n``
   * - 15:8 ``bist_fail``
     - bit ``k`` set when bank ``k`` failed the last run; a new run clears it

The command takes about 2.6 us at 1 GHz, from the ``CMD`` write to the
``STATUS`` read that shows it done (run top-isolation-bist). On the placed
netlist a clean store passes on all eight banks and a stuck bit fails
exactly the banks that hold it (run top-isolation-bist).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - alone it does
   * - ``rst_n``
     - Resets the ``clk`` domain and, at once through the sequencer's
       output, the slices. Quads in flight, dirty summaries and outstanding
       depth-cache and L2 transfers are dropped, and the partners on those
       ports must be reset with it. A running command stops and is not run
       again; ``aborted`` reads 1. ``store_valid`` falls. The clamps close
       at once, before any ``clk`` edge. On release the sequencer runs power-up,
       and the slices take no quad until a ``FILL`` or ``CLEAR``.
   * - ``presetn``
     - Resets the APB registers. A running command runs to its end, and
       ``busy`` reads 1 until it has. ``apb_pready`` is 0 until two ``pclk``
       edges after release, so an access in that time waits.
   * - slices' reset
     - Not a port. The sequencer drives it from ``rst_n`` and its power
       steps; ``test_mode`` releases it.

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. The full rules, including a command write
close to ``presetn``, are in the interface note, section Resets.

Verification status
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - on
     - result
     - record
   * - slices-off four-state run with the regulator handshake
     - RTL, synthesized, placed and stitched top
     - pass, 0 unknowns
     - run top-isolation-bist
   * - store BIST
     - RTL, synthesized, placed and stitched top
     - pass
     - run top-isolation-bist
   * - scan shift through every chain
     - stitched top and slice netlists
     - pass
     - run top-scan-shift
   * - either run on the routed top
     - not run
     - open
     - the routed top does not exist yet

``make check-slices-off`` and ``make check-bist`` take the netlist from
``SLICES_OFF_NETLIST`` and ``BIST_NETLIST``. Both default to the routed
top's netlist from its final views (``build/flow_top/views_final/hsu_top.v``)
and fail while it is missing.
