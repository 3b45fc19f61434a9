Babax-HSU plan
==============

Babax-HSU is the hierarchical stencil unit of a desktop GPU's depth backend.
It applies the stencil test and the stencil operation to 16 samples per clock
in each of eight slices, at 1.0 GHz in ASAP7, which is the backend's
128 Gsample/s. Each slice owns one screen interleave. It keeps summaries of
recently touched 8 x 8 screen tiles in a flop cache, so that most quads are
accepted or rejected without reading samples, and it expands a beat to
per-sample values in the depth cache only when it must.

We build two levels. ``hsu_slice`` is hardened once and placed eight times on
the switched supply VDD_SW. ``hsu_top`` holds the slices as macros, the summary
store of eight 256 x 64 SRAMs, the bank crossbar, the L2 engine, the APB
register file, the power sequencer, the isolation clamps and the store's BIST,
all on the always-on supply VDD.

What is seen at the ports and registers is specified in the interface note,
which also fixes the stencil function and the summary word. This note gives
the structure behind it and derives the sizes and margins.

Tiles, beats and summaries
--------------------------

A bin holds 64 x 32 tiles, 2,048 in all, and a tile holds 16 beats of 16
samples. The slice of a tile is ``{ty[0], tx[1:0]}``, so each slice owns 256
tiles of a bin and a 4 x 2 block of tiles spreads over all eight slices.

The summary is one 64-bit word per tile: ``base``, ``min``, ``max``,
``and_mask``, ``or_mask`` and 16 ``expanded`` bits. A beat that is not
expanded holds ``base`` in every sample and costs no depth-cache traffic.
``and_mask`` and ``or_mask`` bound a masked compare for any read mask, which
``min`` and ``max`` cannot do once the mask clears a high bit.

The store bank of a tile is ``{ty[1]^ty[0], tx[3:2]^tx[1:0]}``. Every slice
spreads its 256 tiles evenly over the eight banks, 32 words each, and the
eight tiles of any aligned 4 x 2 block, one in each slice, fall in eight
different banks. A large primitive therefore sends the slices' simultaneous
misses to eight different arbiters.

Slice
-----

The slice is a pipeline of ten stages and two queues. A quad that hits in
the summary cache and needs no read leaves its pass mask 11 cycles after its
``rz_`` transfer. A miss adds 6 cycles and a depth-cache read adds its
latency plus one.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0 input
     - rasterizer port register, ``rz_ready`` from a flop, two-entry skid buffer
   * - S1 tag
     - tag compare over ``CACHE_ENTRIES``; on a miss, pick a victim with no
       quad in flight, send the store read, move a dirty victim to the
       write-back register
   * - Q1
     - eight-entry quad queue that covers the miss latency
   * - S2 decide, two cycles
     - first cycle: read the summary, wait for a pending fill, run the masked
       bound test; second cycle: match the beat against the writer table,
       classify, send the depth-cache read
   * - Q2
     - 18-entry quad queue with its read-data buffer, for a depth-cache
       latency of up to 16 cycles from the ``dc_rd`` transfer to the
       ``dc_rsp`` transfer plus the two cycles of its own issue and return
   * - S3 compare
     - 16 lanes, masked compare with the face's function
   * - S4 operate
     - 16 lanes, choose and apply the operation, merge under the write mask
   * - S5 reduce
     - beat minimum, maximum, AND and OR over the 16 new values, pass mask
   * - S6 merge
     - one-cycle summary merge, depth-cache write buffer, pass-mask buffer,
       each ending in a port register with one skid register behind it

Classification at S2 has three outcomes. A beat that is not expanded holds
``base`` in all 16 samples, so nothing is read. A quad whose compare outcome
the tile bounds fix for every covered sample, and whose chosen operations all
keep the value (or whose write mask is 0), is decided without a read or a
write. Every other quad reads its beat. A beat is written only when a covered
sample changes, or when it becomes expanded.

Each cache entry keeps, beside its summary, exact minimum and maximum for each
of its 16 beats. Every beat write carries all 16 new values, so these stay
exact. The S6 merge only widens the tile bounds, which keeps it to one cycle.
The exact tile bounds are rebuilt by a 16-way reduction over the beat bounds
when the entry is written back, and a tile whose minimum equals its maximum is
compacted to ``base`` with no beat expanded. The same reduction tightens
``and_mask`` and ``or_mask``, because every bit above the highest bit in which
a beat's minimum and maximum differ is common to all of that beat's samples. A
summary read on a miss seeds the beat bounds from the tile bounds, which is
conservative.

Hazards
~~~~~~~

- S2 keeps a table of the quads in flight that will write a beat. A younger
  quad on the tile and beat of one of them is never classified from ``base``
  or from the bounds, and never reads. It names its read-data slot in Q2 to
  the youngest matching writer, which puts its new beat from S4 into that
  slot as if it were a read response. If that writer is already past S4, the
  beat is copied at S2 from S5, S6 or the write buffer. Once the writer's
  write has been accepted by the depth cache, a later quad on that beat reads
  normally.
- Quads that neither read nor write are never matched. Quads on other beats
  of the same tile use the summary as S2 sees it, which still bounds their
  samples.
- S6 merges in program order, so the next quad on the same tile merges into
  the updated entry. Because S2 reads the summary a cycle before it
  classifies, a quad whose beat S6 writes in between is marked stale and
  reads instead of being decided from the bounds.
- Each beat has at most one live writer in the table, because a younger
  writer marks the older one superseded. A write that already waits in the
  write buffer is retired only by a younger buffered write of its beat.
- An entry with a quad in flight or a fill pending is never a victim. S1
  stalls when no entry is free. S2 stalls when Q2 or its data buffer has no
  room. A read is sent only when the data buffer has room, so ``dc_rsp_ready``
  stays 1 in normal operation.
- Store requests leave the slice in order on one channel, one per cycle. A
  miss sends its read first. The dirty victim waits in the write-back
  register, where the reduction and the compaction run, and leaves in the
  next free slot. A miss on the tile held there takes the entry back.
- ``ctl_flush`` drains the slice: every quad in flight finishes, every dirty
  entry is written back, every store and depth-cache request is accepted,
  every entry is invalidated, and ``ctl_flushed`` rises. ``rz_ready`` stays 0
  while ``ctl_flush`` is 1, also straight out of reset.

Clock gating
~~~~~~~~~~~~

The idle limit is met by gating the slice's clock near its root in a few large
groups through the clock-gate wrapper, whose test enable is ``scan_en``. All
16 lanes sit behind one gate, so that the skew between lanes is balanced by
one subtree. Every enable comes from a flop.

.. list-table:: Root clock-gate groups at 8 entries, flops from the RTL's first version
   :header-rows: 1

   * - group
     - enabled by
   * - cache, store port and miss queue
     - cache activity, one cycle extended
   * - Q2 and its data
     - Q2 activity
   * - S6 and the output buffers
     - S6 activity
   * - S0 to S2
     - front-end activity
   * - lanes S3 to S5
     - lane activity
   * - ``rz_`` port register
     - ``rz_ready``

With no quads only the port register and about 140 control flops see the
clock. Synthesis adds clock gates of its own below these for registers that
share a load enable (see the flow's synthesis script); their test enable is
tied to ``scan_en`` in the scan stage.

On the built tree each synthesized gate clocks its flops about 166 ps after
its own clock pin, the gate's delay and its subtree, so logic that feeds a
gate's enable has that much less of the cycle than logic that feeds a flop.
The slice's worst setup endpoints after the tree are such enables (run
slice-first-pass).

Top
---

Store and crossbar
~~~~~~~~~~~~~~~~~~

Each bank is one ``fakeram_256x64`` behind a bank wrapper that muxes the BIST
controller onto its pins. Each bank has a round-robin arbiter over the eight
slices and the L2 engine. A slice presents at most one request per cycle and
every bank has the same latency from grant to data, so no two responses for
one slice arrive in the same cycle and a slice's responses return in request
order.

A slice's request passes two registers. The strip register
(``g_slice[k].u_request``) sits beside the slice's pin edge and takes the
request from the slice with a registered ready. The centre register
(``g_slice[k].u_centre_request``) sits at the spine's centre, between the two
middle SRAM pairs, takes the request from the strip register with a registered
ready of its own and holds it until it is granted. The response register of
every requester (``g_slice[k].u_response``, ``u_engine_response``) sits at the
centre as well.

No path may cross the spine and come back in one cycle. A grant sent back from
a bank's arbiter to a far requester doubled the leg: on the placed top the
grant that freed a far requester's request register missed by 202.95 ps (run
top-place-views). Each requester therefore has a replica of all eight arbiters
beside its centre register (``hsu_grant_replica``). The replica is fed by the
same registered bank lines (``req_banks``) of every requester as the banks,
and it is built from the banks' own arbiter module, so its round-robin pointers
step exactly as the banks' do. Its grant frees the centre register, and the
banks' arbiters drive only the SRAM inputs. An assertion in the top checks in
every cycle out of reset that each replica's grants equal the banks'.

We chose the replica over a registered grant. A registered grant frees the
request register one cycle after the bank took the request, so the bank must
skip the requester that it has just granted, a slice can be served at most
every other cycle at one bank, and the grant order is no longer the round
robin that the interface note gives. The replica keeps the grant cycle and
order, so responses stay in request order. The cost is nine replicas of eight
arbiters with 576 flops, about 5,300 cells in all (``make synth-top``: 25,338
cells without the replicas and 30,626 with them).

Spine centre
~~~~~~~~~~~~

With each slice's request register, replica and response register in its own
strip and the engine's at the spine's east end, every leg of the crossbar
crossed up to about 480 um of spine in one cycle. After the tree's repair in
run top-port-timing these legs were the worst setup paths at SS:

.. list-table:: Crossbar legs at SS after the tree's repair (run top-port-timing)
   :header-rows: 1

   * - leg
     - worst path
     - slack
   * - read data to a far requester
     - bank 1 to the engine's east-end response register
     - -248.22 ps
   * - read data to a far slice
     - bank 7 to slice 0's response register
     - -231.55 ps
   * - request register to a far SRAM
     - the engine's east-end register to bank 1's SRAM inputs
     - -227.63 ps
   * - bank lines through a far replica
     - into slice 4's request register
     - -216.80 ps

On that placement a repeated spine wire took about 150 ps for every 100 um
(in the run's class probe, bank 1's read data took 240 ps in the SRAM and
about 820 ps of wire and repeaters over some 480 um to the engine's response
register), so a leg across the spine with an arbiter and a multiplexer on it
cannot fit in a cycle. We gather every requester's
arbitrated register, replica and response register toward the spine's centre
and spend the spare cycle of the miss latency on the strip register in front
of the centre register. Then:

- a request leg runs from the middle of the spine to a bank, through the
  bank's arbiter and multiplexer, over about half the spine;
- the grant loop stays within the middle of the spine, where every replica
  and every centre register is placed;
- read data runs from a bank to its requester's response register toward
  the middle, and from there to the slice's pin in the next cycle, over
  plain wire into the slice's input register;
- the strip register reaches the centre register over plain wire, and the
  centre register's ready that frees it is a flop.

We did not take the spare cycle as a bank input register beside each SRAM. It
would leave the leg of up to about 410 um from a far slice's request register,
through the arbiter and the multiplexer, in front of the new register, and it
would do nothing for the grant loop or the read data. A register part way
along the read data would take the last cycle inside the miss limit, and with
the response registers toward the centre it is not needed.

On run top-spine-centre every crossbar leg is within 6 ps at placement with
ideal clocks. On global-route parasitics with the tree in, the worst legs
miss by 69 ps, set by clock skew: the tree balances the port registers, not
the centre registers among themselves or against the SRAMs' own leaves.

.. list-table:: Crossbar registers by place
   :header-rows: 1

   * - requester
     - strip
     - centre
   * - slice ``k``
     - ``g_slice[k].u_request``, beside the slice's pin edge
     - ``g_slice[k].u_centre_request``, ``g_slice[k].u_grant`` and
       ``g_slice[k].u_response``
   * - L2 engine
     - the engine's own register in the east column
     - ``u_engine_request``, ``u_engine_grant`` and ``u_engine_response``

Miss latency
~~~~~~~~~~~~

From the slice's request pin to its response pin takes four cycles without
contention (the strip register, the centre register, the SRAM's input and
the response register), and the slice's input register makes five. The
slice adds one cycle from tag miss to request pin and one from response pin
to the entry, so a miss is usable seven cycles after S1, with or without a
dirty victim, because the read leaves before the write-back. The grant
replicas add no cycle. The limit itself is counted at the pass mask, as the
interface note gives it, and there a miss comes 6 cycles after a hit
(bench ``+test=miss``: 17 against 11 cycles, 16 before the centre stage),
one cycle inside the limit of 7.

L2 engine and commands
~~~~~~~~~~~~~~~~~~~~~~

The L2 engine fills the store from L2, clears it to a value, and writes it
back to L2. It is a requester at every bank. The engine sits in the east
column, about 650 um from the farthest bank, so its bank requests pass two
registers, one beside the engine and one at the spine's centre
(``u_engine_request``), and the read data passes two as well (the engine's own
response register and ``u_engine_response``). The centre request register
is freed by its own arbiter replica (``u_engine_grant``), and the engine's
register by the centre register's registered ``ready``. The legs between the
engine and the centre, about 420 um, carry only wire and a register's input
multiplexer. A fill or clear ends only when both request registers are empty.

The engine's latency is free. Fill and clear only write, so the extra
registers change nothing for them. A write-back read takes one cycle more to
return, and at most four reads are in flight (the credits of its four-word
buffer toward L2), so a write-back of the 2,048 words takes about 512 cycles
more than with one response register (bench ``+test=workload`` ends at 5,809
cycles against 5,297). The
credits count a read from its issue until its word leaves the buffer, so the
buffer cannot overflow, and the single response path keeps the words in
order. Toward L2 the
engine loads its requests into a port register with one skid entry behind
it, so that ``l2_req_ready`` only selects the port register's next value and
never reaches the engine's counters. A bin change is one command:
flush, write-back, then fill or clear. The slices take no quad from the flush
until the fill or clear has finished, so no quad of the new bin meets a stale
entry or an unfilled word.

A slice counts as flushed only when its ``ctl_flushed`` is 1 and its strip
and centre registers are empty. Writes have no response, and without the second
condition the engine's first read of a word could win the arbiter ahead of a
slice's last write to it. A slice that is isolated counts as flushed, since it
was flushed before it was switched off.

``dc_bin`` changes only between the flush and the release, so a bin's
expanded beats in the depth cache are never confused with another bin's at
the same ``{tile, quad}``.

The store is valid only after a complete fill or clear. ``rst_n`` and BIST
leave it invalid, and the slices are then held flushed until a fill or clear
completes.

Register file and handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file is on ``pclk``. A command crosses to ``clk`` through a
level request and acknowledge, each through a two-flop synchronizer. The
``clk`` side copies the command and its configuration into its own registers
when it accepts it, and returns a synchronized busy level. The register file
counts its own request flop as busy, so the access right after a command write
already sees it. A command while busy is refused with ``apb_pslverr``.

Power sequencer
~~~~~~~~~~~~~~~

Power-down flushes the slices, asserts isolation, stops the slices' clock,
asserts their reset and drops ``pwr_sw_en``, then waits for ``pwr_sw_good`` to
fall. Power-up raises ``pwr_sw_en``, waits for ``pwr_sw_good``, runs the
slices' clock with reset held for 16 cycles, releases reset, then releases
isolation. ``ctl_flush`` is held from before the slice reset is released until
after isolation is released, so that a quad offered during power-up is not
taken by a slice whose ``rz_ready`` is still clamped. ``pwr_sw_good`` is
synchronized.

The sequencer sits in the east column, and each of its slice controls is
registered again beside every slice: isolation, the clock gate's enable and
the slice reset. All three reach a slice exactly one cycle after the
sequencer's own flops. From the sequencer the clock enable went straight to
each slice's clock gate, whose clock arrives about 500 ps ahead of the
registers', and it missed at slices 4 and 0 by 234.42 and 230.83 ps (run
top-port-timing). Beside the slice the register leaves the gate most of a
cycle, and the leg across the die runs from flop to flop.

With all three one cycle late the order at a slice is kept. Power-down closes
the clamps a cycle before the slice's last clock edge and asserts the slice
reset a cycle after it. ``pwr_sw_en`` drops one state after the sequencer
asserts the reset, so the rail still falls after the slices' reset. Power-up
gives the slices 16 clock edges under reset, as before, and the sequencer
waits five cycles after releasing the reset before it releases isolation,
so the slices again see five cycles out of reset ahead of their clamps
opening.

``test_mode`` forces isolation off, ``pwr_sw_en`` high, the slices' reset
released and their clock gates open, whatever the sequencer's flops hold, so
that shift never clamps a chain or drops the rail. It acts after the
registers beside each slice, so it takes effect at once.

Isolation
~~~~~~~~~

Every slice output passes an AND gate on VDD inside the clamp wrapper, which
clamps it to 0. With isolation on, no slice ``ready`` or ``valid`` reaches a
port, so no port takes a transfer. Each slice's clamps are driven by an
isolation flop of their own in the spine beside that slice, loaded from the
sequencer, so that the enable is not one net across the die.

The clamps must be closed from the moment ``rst_n`` is asserted, because at
power-on the slices are unpowered and the spine's data registers have no
reset. Each isolation flop is therefore set asynchronously by ``rst_n`` and
held at 1 by the strip's reset. Its set needs no synchronizer: the strip's
reset is still low for three edges after ``rst_n`` is released, so the flop's
input is 1 when the set is removed and the flop cannot change. The clamps
close as soon as ``rst_n`` falls, before any clock edge, and open only one
cycle after the sequencer releases isolation.

Each strip has a reset of its own (``strip_rst_n``), one more stage after the
core reset synchronizer, cleared by ``rst_n`` at once and kept apart from the
other strips' by ``keep``. The strip's registers take their synchronous reset
from it: the isolation flop, the clock enable and slice reset registers, and
the strip request register. The core reset otherwise crossed the die to the
west strips in the cycle that used it, -91.2 ps into slice 0's isolation flop
in a probe of the repaired database of run top-port-timing. The slice's own
``rst_n`` pin also takes the strip's reset, so ``rst_n`` still resets the
slices at once. The strip's request register leaves reset a cycle after the
centre register, which is harmless, since both hold no request then.

We did not take the core reset synchronizer's output into the clamp enable,
although it asserts just as early. It is launched by ``clk`` in the east
column, so every clamp and the ports behind it would hang off a timed path
across the die, which is what the flop beside each slice avoids. A copy of the
synchronizer beside each slice does not help either, because synthesis merges
identical synchronizers into one. The isolation flops are the only functional
flops besides the reset synchronizers and the strips' reset stages without a
scan twin. ``test_mode`` opens the clamps whatever they hold.

BIST
~~~~

A March C- controller runs all eight banks in parallel through the bank
wrappers' muxes and reports pass or fail for each bank in ``STATUS``.

Clock gating
~~~~~~~~~~~~

With the slices on and no quads, the top's clock and its flops' clock pins
took about 8.1 of its 8.5 mW, because none of its 5,205 flops was gated. The
top therefore gates its larger register groups through the clock-gate
wrapper, with ``scan_en`` on the test pin. Each gate sits inside the module
whose registers it clocks, so that it takes that module's placement region.

Every enable covers every cycle in which a register behind the gate could
change, including reset, so each register holds exactly the value it would
have on the free clock. The enables come from flops, except the response
registers' ``in_valid``, which is the crossbar's read-owner flops through an
OR.

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - flops
     - enable
   * - skid entry of every spine request register (strip, centre, engine, L2
       engine's own)
     - 18
     - 1,458
     - ``head_valid``
   * - grant replica, all eight arbiters
     - 9
     - 576
     - any requester's bank line, or reset
   * - crossbar bank, arbiter and read-owner register
     - 8
     - 136
     - a request at the bank, a read owner, or reset
   * - centre and engine response registers
     - 9
     - 585
     - ``in_valid``, ``rsp_valid``, or reset
   * - L2 engine FIFO, skid entry and L2 request register
     - 1
     - 444
     - write-back or fill state, a full skid entry, a response, or reset
   * - ``clk`` side of the command copy
     - 1
     - 66
     - ``accept``

That is 3,265 flops behind 46 gates. The rest stay on the free clock. The
head of each spine request register loads its input in every free cycle,
whether or not a request is offered, so no enable short of a comparison
covers it. The same holds for the reset and isolation stages and the flush
hold's registers, and the BIST's 38 flops stay free as well. The response register inside the L2 engine
follows another response register, whose data can still be nonzero without
valid in the cycle after reset starts, so it keeps the free clock
(``GATED = 0``). The ``pclk`` registers run at a tenth of the rate and are
not gated.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - notes
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - core, slices and store; setup uncertainty 30 ps, hold 8 ps
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - APB, asynchronous to ``clk``
   * - shift
     - ``clk``, ``pclk``
     - 10 ns
     - scan shift; no chain mixes the two clocks

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-flop synchronizer, and
reaches the other flops as a synchronous reset, because no ASAP7 scan flop has
an asynchronous reset. The one exception is the slices' isolation flops,
which ``rst_n`` sets asynchronously (see Isolation). The slices' ``rst_n`` pin
is driven by the sequencer and passes the slice's own synchronizer. What each
reset alone does is given in the interface note.

.. list-table::
   :header-rows: 1

   * - mode
     - what is on
     - held by case analysis
   * - ``func``
     - everything
     - ``scan_en = 0``, ``test_mode = 0``
   * - ``func_off``
     - top alone, slices off
     - isolation enable at 1 on the clamp wrappers
   * - ``shift``
     - everything, both clocks at 10 ns
     - ``scan_en = 1``, ``test_mode = 1``

The slice has ``func`` and ``shift`` only.

Timing budgets
--------------

The top's port budgets are the specification's: rasterizer inputs 500 ps,
pass-mask outputs 450 ps, depth cache 400 ps in and out, L2 550 ps in and out,
APB 4 ns. We apply the rasterizer figure to ``pm_ready`` and the pass-mask
figure to ``rz_ready``, since each rides its interface. Drivers are taken as
``BUFx2_ASAP7_75t_R`` and loads as 5 fF.

Every slice port is registered at the slice edge, with only buffers and one
enable mux between pin and flop. A ready input (``pm_ready``, ``dc_rd_ready``,
``dc_wr_ready``, ``st_req_ready``) only enables its port register and fills or
drains the one skid register behind it. The buffer or queue behind the port
takes its next entry whenever the skid register is empty, so its pointers and
counters start from registers. The skid register takes the place of one ring
entry, so the pass-mask and write buffers keep six places each, and the
uncontended latencies are unchanged. Every budget counts from the mean clock
arrival at the registers, so the top's tree must bring the slices' registers to
within 30 ps of the top's own port registers, and the route column carries
wire, repeaters and the clamp only.

.. list-table:: Budgets in ps, each row also leaving 30 ps of setup uncertainty
   :header-rows: 1

   * - path
     - outside the top
     - top route and clamp
     - inside the slice
     - margin
   * - ``rz_`` in
     - 500
     - 200
     - 230, pin to flop with setup
     - 40
   * - ``pm_`` out
     - 450
     - 200
     - 280, clock to pin
     - 40
   * - ``dc_`` in and out
     - 400
     - 250
     - 280
     - 40
   * - ``st_`` in and out
     - none
     - one spine register within 100 um
     - 280
     -

A north-row slice's ``dc_`` route runs about 170 um, across the spine and the
south slice on M7, and a south-row slice's ``rz_`` route about the same. The
slice SDC sets its input and output delays to the outside and route columns
together.

The table counts no derate on the clock, and the built design shows that
it has to. A port budget counts from the register nearest the mean clock
arrival, whose whole latency (about 840 ps at SS on the top of run
top-flush-centre) takes the 5% late derate, while the slice's clock pin
takes the early derate, and an input delay gets no reconvergence credit for
the trunk the two share. On the top's ports into the slices that is about
60 ps, more than the row's 40 ps margin: there the worst ``rz_`` path
missed by 66.65 ps on global-route parasitics with 226 ps of route against
its 200 ps share. Each 100 ps less insertion delay on the reference register
and on the slice's clock gives back about 5 ps on each side.

Floorplan
---------

Slice
~~~~~

The slice is a square at 58% utilization, routed on M1 to M6. Its flops set
its area: at 16 entries the plan holds about 10,000 flops (cache entries about
5,100, Q2 and its data buffer about 3,300, Q1 about 800, lanes and ports the
rest), which as ``SDFHx1`` scan flops at 0.3645 um2 take about 3,700 um2. With
about 14,000 other cells near 0.08 um2 the slice needs about 4,900 um2 of
cells, so a side near 92 um. The first synthesis fixes the side.

The first synthesis gave far more: 91,131 cells at 16 entries and 77,645 at
8, because ASAP7 has no enable flop and every loaded register took a hold
mux. We set ``CACHE_ENTRIES`` to 8, the depth nearest the 24,000-cell
estimate, and let synthesis put clock gates in place of the hold muxes for
registers that share a load enable. At 8 entries the slice then holds 53,875
cells and 11,028 flops in 7,367 um2, so at 58% its side is 123.7 um (run
slice-8).

The pins sit on the south edge, which faces the spine, on M5: about 600 pins
in about 1,900 tracks. They are grouped by interface in the order of the
top's data flow, with ``rz_`` and ``pm_`` together at one end, ``st_`` and
``ctl_`` in the middle next to the clock pin, and ``dc_`` beside them.

Top
~~~

The top is a 2:1 rectangle. From west to east it holds four slice columns
with 12 um plain channels between them, then an east column. The north row of
slices is placed R0 with its pins facing south, and the south row MX with its
pins facing north. With a slice side ``s``, a spine height ``h`` and 6 um edge
margins, the height is ``2s + h + 12`` and the east column's width ``e`` sets
the ratio. The slices' x origins sit on a 1.728 um grid, a common multiple of
the site and the M5 and M7 pitches. At ``s = 124.74`` um and ``h = 104.76`` um
the die is 732.672 x 366.660 um (268,642 um2), a ratio of 1.998, with
11.772 um channels and ``e = 184.572`` um (run top-sram-grid).

The spine height comes from the crossbar. Every requester's centre request
register, and every bank's read data and read-owner bits, run along the spine
and past every SRAM, which blocks M1 to M4 over its 42 um. A request carries a bank line for each bank, the word address, the
data and the write bit (81 nets), and a bank sends 64 data bits and an owner
bit for each of the nine requesters, 1,313 nets in all. Grants do not cross
the spine, since each requester's replica makes its own. M2 belongs to the cells in the spine rows, so
the crossbar is counted on M4 beside the SRAM and on M6 across the spine, on
the tracks that the global router is given there. These are the tracks of
each 0.57 um gcell less those beside the M6 straps, derated by the router's
layer adjustment (0.15 on M4, 0.1 on M6) and rounded down per gcell. The
SRAMs' pin access and the bank logic between each pair also take M4 beside
the SRAMs, so the crossbar may take at most 55% of these tracks. Over an
SRAM the M6 straps are the SRAM grid's own (see Power), and they are counted
at the cut as well. At 104.76 um an SRAM's cut keeps 1,086 tracks on M4 and
1,306 on M6, and the crossbar takes 54.9% of them (run top-sram-grid). With
the core's M6 at 21.6 um over the SRAMs the same count had given 101.79 um
(run top-region-spread). The 81.54 um spine of
run top-spine, sized at 65% of the raw tracks, left the crossbar 76.9% of
the router's tracks, and global routing overflowed over the SRAMs and in the
spine. The floorplan prints these figures and stops when the share is above
55%.

With the crossbar's registers at the spine's centre the count still holds at
the outer pairs. At the two middle pairs the strip registers' legs to the
centre and the response registers' legs to the slices cross as well, while
the read data of the banks on the far side no longer does. Taken over the
west middle pair this gives about the same 1,313 nets, with the west slices'
legs in place of the east banks' read data. The count was not changed, and
the middle pairs' congestion is read at global route.

The spine holds the eight SRAMs upright in a row, R0 and MY in pairs with
their pin edges facing a shared logic column. Each bank's arbiter, input
multiplexers and read-owner register sit over that column, above the pair
for the even bank and below it for the odd one, so that the request buses
pass the SRAMs above and below them, where M4 is free, and the multiplexers
reach the SRAM pins straight down the column. Each slice's strip request
register, isolation and control flops and clamps sit in a strip beside its
pin edge. Every requester's centre request register, grant replica and
response register start in one box at the spine's centre, across the gap
between the two middle SRAM pairs, scaled into it from the first global
placement, and the second global placement then places them freely. On run
top-spine-centre the replicas gathered between the second and fourth pairs
and each centre register moved toward its requester. The east column holds
the L2 engine, the register file, the sequencer and the BIST controller, next
to the east-edge ports. The flush hold, which drives every slice's
``ctl_flush`` pin, sits in the spine at the middle of the slice columns
instead, and each slice's stages of ``slices_idle`` and ``slices_flushed``
sit in its strip.

Top pins for slice ``k`` and slice ``k + 4`` sit on the north and south edges
above and below column ``k``, so their routes run straight up and down.
Signals cross a slice only on M7 and are repeated in the channels and the
spine. The clock enters on the east edge at the spine, and a trunk of strong
buffers along the spine's centre line splits twice, so that each column's tap
lies at the same wire length from the port. A tap feeds the clock gates of its
column's two slices, placed at their clock pins. The trunk's centre feeds the
register root through enough light stages to put the top's registers the
slice's insertion delay, from its timing views, behind the slice clock pins at
SS and at FF.

The register root drives a second trunk of the same shape, with a register
tap at each column's x and one more at the centroid of the east column's
registers. Each tap gets its own tree over the registers in its column's share
of the spine. A single tree over the whole spine fed its far leaves from
branches up to 180 um away, and left 85 port registers more than 30 ps after
their mean (run top-port-registers). The top's own clock gates take a gate tap
for each column, fed from the net that feeds the column's register tap, with
a tree from the gate tap to the gates and one below each gate. Hung straight
on the register tap's net, the centre column's 23 gates saw over 500 ps of
clock slew on global-route wires and their registers came 130 ps early to
120 ps late (run top-engine-hold). After the trees are built, four steps
bring the port registers together at SS and at FF:

- Each SRAM gets a leaf buffer of its own, since its 25 fF clock pin would
  slow a register leaf by 15 to 25 ps.
- A branch whose leaves see their clock more than 10 ps apart hands the late
  ones to a copy of itself placed at their centroid.
- Each tap, and each gate by the mean of all its registers, is delayed by
  single-load stages until it meets the latest of them.
- Leaves whose port registers are still early get a delay buffer.

These steps work on an M5 estimate of the clock wires, which misses the
routed length of nets that cross an SRAM pair (column 2's root net by 31 ps,
run top-tree-leaves). The tree stage therefore routes the design globally,
as the route stage does, and repeats the tap, leaf, SRAM and lead steps on
those wires with stages only added, each edit routed again incrementally.

The slices block M1 to M6 and M7 runs vertically, so a route over a slice
cannot turn. Each north and south pin therefore stands on its slice pin's M7
track, with any jog in the edge margin or the spine. All 3,512 of them do,
none under a strap (runs top-spine and top-spine-tracks), and the floorplan
stops on a pin off its track or under a strap.

The global router keeps only 4 of the 9 M7 tracks of a gcell over a macro
that obstructs M6, which overflowed the ``dc_`` pin field over the south
slices. The top's database therefore takes the slice by a copy of its LEF without
the M6 obstruction and obstructs M6 over each slice itself, and the router
then sees all of M7 less the straps (run top-slice-m6). The slice's own LEF
stays in sign-off, the GDS and the hand-off views.

Power
-----

VDD feeds the spine, the channels and the east column, and VDD_SW feeds the
slices. Bumps form a 40 um array over the whole die. Those whose centre lies
over a slice carry VDD_SW and VSS, and all others carry VDD and VSS.

- The slice grid has M1 and M2 rails, M5 and M6 straps, and its supply pins
  on M6. Its strap pitch leaves most of M5 and M6 to the lanes' wide buses.
- The top grid has M8 horizontal and M9 vertical straps at 8 um, cut at each
  slice's outline into VDD_SW and VSS above the slices and VDD and VSS
  elsewhere. Core M7 pairs at an eighth of the column pitch put a VDD pair in
  every channel, and over each slice VDD_SW and VSS pairs at 10.8 um join its
  M6 pins to M8.
- The top's rows have M1 and M2 rails, M5 straps at 10.8 um and M6 straps at
  10.8 um, as in the slice. The core's M6 stops 0.5 um short of each slice,
  and its M5 and M7 straps stop 1.5 and 3 um short of a slice's pin edge, clear
  of the pins and of the M7 tracks that drop to the port cells. An M5 pair
  stands 2 um inside a core edge where the pattern would leave more rail.
- Over each SRAM the core's straps give way to a grid of its own: M5 at
  2.7 um on its M4 supply pins, M6 at 5.4 um and M7 at 5.4 um, joined to M8.
  On run top-strap-ends, with two M6 straps over an SRAM, sign-off read 2.79%
  on VDD, worst at the SRAMs. A probe of the same solver on the placed
  database of run top-sram-grid read 1.44% where it read 3.89% on the old
  grid; the sign-off figure is in the README.

The static IR limit is 3% at 1.25 times the peak workload's power. Drop is
linear in current, so at the workload's own power the two levels together may
drop 3% / 1.25 = 2.4%. We give each level 1.2%, measured from the bumps to the
slice pins at the top and from the slice pins to its cells in the slice. The
peak workload is partial-tile expansion with every lane writing in every
slice. Each SRAM is taken as 3 mW at 1 GHz; where its Liberty gives less, the
difference is added in the power settings. Power and IR are taken at SS.

The UPF (``constraints/hsu_top.upf``) has a top domain on VDD and one
domain a slice on VDD_SW. VDD_SW is switched outside the block, enabled by
``pwr_sw_en`` and acknowledged on ``pwr_sw_good``. Each slice's outputs are
isolated in the parent, clamped to 0 by that slice's ``isolate`` signal.
The clamps are in the RTL, so the UPF asks for no isolation cells. The
``isolate`` net is kept through synthesis so that the UPF can name it.

RVT is the default flavour. LVT and then SLVT go only where slack needs them,
with SLVT at most 28% of cells.

Test
----

Every functional flop but the reset synchronizers' and the eight isolation
flops is a scan flop, because no ASAP7 scan flop has an asynchronous set or
reset. Each slice
has four balanced chains. The top joins the chains of the two slices in each
column and adds four chains of its own ``clk`` flops and one of its ``pclk``
flops, on ``scan_in`` and ``scan_out`` at the east edge. Clock gates take
``scan_en`` on their test pin.

Flops are swapped for scan flops before placement. In the slice the chains
are stitched after the clock tree and before timing repair, so the stages run
placement, clock tree, stitch, repair and route. Flops that share a clock leaf
(the output of a gate or of a leaf buffer) are kept together on a chain. The
leaves are visited along a short path over their centres, and the flops of a
leaf along a short path from where the chain enters it. Where a chain passes
from one leaf to another it goes through a lock-up latch (``DLLx1`` in the
flavour of the launching flop) clocked by the launching leaf and placed beside
that flop. The latch is open while its clock is low, so the bit reaches the
next leaf half a cycle after it was launched and the skew between leaves
cannot break hold in shift. The latches add no shift cycle, and the four
chains differ in length by at most one flop. The top's own chains are still
stitched by location on its placed database, ahead of its tree.

RTL freeze
----------

The slice's RTL is frozen at commit a3b79aa, in which each ready input got
its skid register. At the first placement after it (run slice-ready-skid)
the paths from the four ready inputs had at least 61 ps of slack at SS, and
the worst paths, 14 endpoints at up to -9.9 ps with ideal clocks, ran from
the lanes' writer table to the queue's beat buffer, inside the slice and
within reach of timing repair. From here a change to the slice's RTL needs a
reason from a report, a review finding or a failing test, named in its commit
message.

The whole design's RTL is frozen at commit 19c5279: the slice's RTL of
a3b79aa and the top's RTL of b132c87, with comments since. The top's routed
timing was read path by path on the final database of run
top-flush-centre and in its first whole sign-off run. Its setup misses at
SS, -154.70 ps at worst, run through the centre stage's legs to and from the
SRAMs and the L2 engine's replica of the arbiters, and were made by the
ECO's weak buffers on long spine nets and by the route's detours, not by a
path that the RTL asks to cross the spine twice in a cycle. Its hold misses
at FF are the slices' input pins, one port buffer behind the port, with 77
ps or more of setup slack at SS. Neither needs a change of cycles. From here
a change to either level's RTL needs a reason from a report, a review
finding or a failing test, named in its commit message, with the bench,
coverage and mutants run again.

Protocol models
---------------

The summary cache's ordering is a main job of the slice, so we check it in two
small Murphi models before relying on the RTL: one of the messages between
slice caches, bank arbiters and the L2 engine, and one of the slice pipeline
cycle by cycle. ``make model`` runs them. Their findings are in the protocol
models note.
