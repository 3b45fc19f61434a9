Babax-HSU interface
===================

This note gives what is seen at the ports and registers of ``hsu_top`` and
``hsu_slice``. A testbench can be written from it alone. The internal
structure is in the plan.

Every transfer on a valid/ready interface happens at a rising edge of ``clk``
where ``valid`` and ``ready`` are both 1. A sender holds ``valid`` and its data
stable until the transfer. Every ``ready`` and ``valid`` that the design
drives is 0 from the first ``clk`` edge after the reset behind it is asserted
until that reset is released.

Terms
-----

A bin is 64 x 32 screen tiles of 8 x 8 pixels. A tile address is
``tile[10:0] = {ty[4:0], tx[5:0]}``. A quad is 2 x 2 pixels with four samples
each. A tile holds 16 quad positions, ``quad[3:0] = {qy[1:0], qx[1:0]}``, and
256 samples of 8 bits.

A beat is the 16 stencil values of one quad position, 128 bits, with sample
``i`` in bits ``[8i+7:8i]``. Sample ``i`` of a quad also uses bit ``i`` of
``cover``, ``zpass``, ``pm_mask`` and ``dc_wr_strb``.

Slice ``k`` (0 to 7) owns the tiles with ``{ty[0], tx[1:0]} == k``. Its
rasterizer, pass-mask and depth-cache ports are bits of the packed top ports
(``rz_tile[11k+10:11k]`` and so on). The rasterizer sends a slice only its
own tiles. Where the slice number is written below as a suffix, it is the
index into these packed ports.

Stencil function
----------------

Each quad carries a reference ``ref[7:0]``, a read mask ``rmask[7:0]``, a
write mask ``wmask[7:0]``, a facing bit and two operation words of 12 bits,
``{func[2:0], sfail[2:0], zfail[2:0], zpass[2:0]}``. ``rz_facing = 1`` selects
``rz_front`` and ``rz_facing = 0`` selects ``rz_back``.

For every covered sample (``cover[i] = 1``) with old value ``s``:

- the stencil test passes when ``(ref & rmask) FUNC (s & rmask)`` holds,
  with the functions in the table below;
- the operation is ``sfail`` when the test fails, ``zfail`` when it passes
  and ``zpass[i] = 0``, and ``zpass`` when it passes and ``zpass[i] = 1``;
- the new value is ``(s & ~wmask) | (op(s) & wmask)``;
- ``pm_mask[i] = pass & zpass[i]``.

An uncovered sample keeps its value and has ``pm_mask[i] = 0``.

.. list-table:: Compare functions
   :header-rows: 1

   * - code
     - name
     - passes when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - ``(ref & rmask) < (s & rmask)``
   * - 2
     - EQUAL
     - ``==``
   * - 3
     - LEQUAL
     - ``<=``
   * - 4
     - GREATER
     - ``>``
   * - 5
     - NOTEQUAL
     - ``!=``
   * - 6
     - GEQUAL
     - ``>=``
   * - 7
     - ALWAYS
     - always

.. list-table:: Stencil operations
   :header-rows: 1

   * - code
     - name
     - ``op(s)``
   * - 0
     - KEEP
     - ``s``
   * - 1
     - ZERO
     - ``0``
   * - 2
     - REPLACE
     - ``ref``
   * - 3
     - INCR
     - ``s + 1``, saturating at 255
   * - 4
     - DECR
     - ``s - 1``, saturating at 0
   * - 5
     - INVERT
     - ``~s``
   * - 6
     - INCR_WRAP
     - ``s + 1`` modulo 256
   * - 7
     - DECR_WRAP
     - ``s - 1`` modulo 256

Quads of one slice take effect in the order in which they were accepted, as
if each one read its beat after every earlier quad had written it. Quads on
different slices never share a tile.

Tile summary
------------

The summary store holds one 64-bit word for each tile of the bin.

.. list-table:: Summary word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``base``
     - value of every sample of a beat whose ``expanded`` bit is 0
   * - 15:8
     - ``min``
     - no sample of the tile is below it
   * - 23:16
     - ``max``
     - no sample of the tile is above it
   * - 31:24
     - ``and_mask``
     - every sample has all of these bits set
   * - 39:32
     - ``or_mask``
     - no sample has a bit outside these
   * - 55:40
     - ``expanded``
     - bit ``q`` is 1 when beat ``q`` holds its own values in the depth cache
   * - 63:56
     - reserved
     - written 0

The bounds may be looser than the samples, never tighter. A tile is
compacted on write-back: when ``min == max`` the word is written with
``base = min``, ``and_mask = or_mask = min`` and ``expanded = 0``. The value of a
sample is ``base`` when its beat is not expanded, and the depth cache's byte at
``{tile, quad}`` when it is.

A clear to value ``V`` writes every word as ``base = min = max = and_mask =
or_mask = V`` and ``expanded = 0``.

Store mapping
-------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bank of a tile
     - ``{ty[1] ^ ty[0], tx[3:2] ^ tx[1:0]}``
   * - word in the bank
     - ``{ty[4:2], tx[5:4], ty[0], tx[1:0]}``
   * - L2 byte address of a tile's word
     - ``{BASE[31:14], tile[10:0], 3'b000}``
   * - depth-cache address of a beat
     - ``{tile[10:0], quad[3:0]}``

Top ports
---------

Per-slice signals are packed over the eight slices, slice 0 in the low bits.

.. list-table:: Rasterizer, north edge
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``rz_valid``
     - 8
     - in
     - a quad is offered to slice k
   * - ``rz_ready``
     - 8
     - out
     - slice k takes the quad
   * - ``rz_tile``
     - 88
     - in
     - tile address
   * - ``rz_quad``
     - 32
     - in
     - quad position in the tile
   * - ``rz_cover``
     - 128
     - in
     - covered samples
   * - ``rz_zpass``
     - 128
     - in
     - samples that passed the depth test
   * - ``rz_facing``
     - 8
     - in
     - 1 for a front-facing primitive
   * - ``rz_ref``, ``rz_rmask``, ``rz_wmask``
     - 64 each
     - in
     - reference, read mask, write mask
   * - ``rz_front``, ``rz_back``
     - 96 each
     - in
     - ``{func, sfail, zfail, zpass}`` of each face

.. list-table:: Pass mask, north edge
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``pm_valid``
     - 8
     - out
     - a pass mask is offered
   * - ``pm_ready``
     - 8
     - in
     - the consumer takes it
   * - ``pm_mask``
     - 128
     - out
     - samples that passed both tests
   * - ``pm_tile``, ``pm_quad``
     - 88, 32
     - out
     - the quad's tile and position

Each accepted quad produces exactly one pass mask, and a slice's pass masks
leave in the order its quads were accepted.

.. list-table:: Depth cache, south edge
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``dc_rd_valid``, ``dc_rd_ready``
     - 8, 8
     - out, in
     - beat read request
   * - ``dc_rd_addr``
     - 120
     - out
     - ``{tile, quad}``
   * - ``dc_rsp_valid``, ``dc_rsp_ready``
     - 8, 8
     - in, out
     - read data, one beat for each read, in request order
   * - ``dc_rsp_data``
     - 1024
     - in
     - the beat
   * - ``dc_wr_valid``, ``dc_wr_ready``
     - 8, 8
     - out, in
     - beat write
   * - ``dc_wr_addr``
     - 120
     - out
     - ``{tile, quad}``
   * - ``dc_wr_data``
     - 1024
     - out
     - the new beat
   * - ``dc_wr_strb``
     - 128
     - out
     - samples to write
   * - ``dc_bin``
     - 16
     - out
     - bin number that qualifies every address

The depth cache returns for each read the data of every write to that address
that it accepted in an earlier cycle. A slice never presents a read and a write
of the same address in one cycle. A slice writes a beat only when a covered
sample changes, or when a beat that was not expanded becomes expanded. In that
second case every strobe is set. Otherwise the strobes are a superset of the
changed samples and every byte carries the new value.

``dc_bin`` holds the ``BIN`` register's value copied by the last store
command. It changes only while every slice is flushed, after every write of
the old bin has been accepted and before the slices take a quad of the new
bin. ``dc_rsp_ready`` is 1 in normal operation, because a slice reads only
into free buffer space.

.. list-table:: L2, east edge
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``l2_req_valid``, ``l2_req_ready``
     - 1, 1
     - out, in
     - request
   * - ``l2_req_write``
     - 1
     - out
     - 1 for a write, 0 for a read
   * - ``l2_req_addr``
     - 32
     - out
     - byte address of a 64-bit word
   * - ``l2_req_data``
     - 64
     - out
     - write data
   * - ``l2_rsp_valid``, ``l2_rsp_ready``
     - 1, 1
     - in, out
     - read data, one for each read, in request order
   * - ``l2_rsp_data``
     - 64
     - in
     - read data

Writes get no response. At most 16 reads are outstanding. The order of the
requests within a fill or a write-back is free.

.. list-table:: APB, east edge, ``pclk``
   :header-rows: 1

   * - port
     - width
     - dir
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
   * - ``apb_paddr``
     - 12
     - in
   * - ``apb_pwdata``
     - 32
     - in
   * - ``apb_prdata``
     - 32
     - out
   * - ``apb_pready``, ``apb_pslverr``
     - 1 each
     - out

The register file answers every access with no wait state once it is out of
reset, except a ``CMD`` write close to ``rst_n`` (section Resets).
``apb_pready`` is 0 while ``presetn`` is asserted and until the register
file's reset synchronizer releases, two ``pclk`` edges after ``presetn``
rises. An access in that time is extended by wait states.

.. list-table:: Power, clocks, resets and test, east edge
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``pwr_sw_en``
     - 1
     - out
     - asks the board to switch VDD_SW on
   * - ``pwr_sw_good``
     - 1
     - in
     - VDD_SW is up; asynchronous
   * - ``clk``, ``rst_n``
     - 1 each
     - in
     - core clock and its reset, active low
   * - ``pclk``, ``presetn``
     - 1 each
     - in
     - APB clock and its reset, active low
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - held 0 in functional use
   * - ``scan_in``, ``scan_out``
     - 21 each
     - in, out
     - scan chains

Chains 0 to 15 run through the slices: chain ``4c + j`` is chain ``j`` of
slice ``c`` followed by chain ``j`` of slice ``c + 4``. Chains 16 to 19 hold the
top's ``clk`` flops and chain 20 its ``pclk`` flops. In the RTL every
``scan_out`` bit is 0.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not shown read 0 and are
ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48535501
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - see below
     - state of the core side
   * - 0x008
     - ``CMD``
     - WO, reads 0
     - 0
     - starts a command
   * - 0x00C
     - ``CLEAR_VALUE``
     - RW
     - 0
     - [7:0] value for a clear
   * - 0x010
     - ``BIN``
     - RW
     - 0
     - [15:0] bin number for ``dc_bin``
   * - 0x014
     - ``FILL_BASE``
     - RW
     - 0
     - [31:14] L2 base of the bin to fill
   * - 0x018
     - ``WB_BASE``
     - RW
     - 0
     - [31:14] L2 base of the bin to write back

An access to any other address, or a write to ``ID`` or ``STATUS``, ends with
``apb_pslverr = 1`` and changes nothing.

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``busy``
     - a command is waiting or running
   * - 1
     - ``aborted``
     - ``rst_n`` was asserted since the last accepted command
   * - 2
     - ``store_valid``
     - every store word belongs to the current bin
   * - 3
     - ``slices_on``
     - VDD_SW is on and isolation is released
   * - 4
     - ``bist_done``
     - a BIST command has completed since the core reset
   * - 5
     - ``idle``
     - 1 when every slice holds no quad and no store request, and 0 while
       the slices are off
   * - 15:8
     - ``bist_fail``
     - bank k failed the last BIST

After both resets ``STATUS`` reads ``aborted = 1`` and the rest 0 until the
power-up that follows ``rst_n`` completes, then ``slices_on = 1``. Bits 1 to
15 are copies from the ``clk`` domain, taken when ``busy`` is 0 and at most
four ``pclk`` cycles old. While ``busy`` reads 1, bits 1 to 15 may still show
the copy taken when the command was written.

.. list-table:: CMD
   :header-rows: 1

   * - bit
     - name
     - action
   * - 0
     - ``WRITEBACK``
     - write every store word to L2 at ``WB_BASE``
   * - 1
     - ``FILL``
     - read every store word from L2 at ``FILL_BASE``
   * - 2
     - ``CLEAR``
     - write every store word to ``CLEAR_VALUE``
   * - 3
     - ``POWER_DOWN``
     - switch the slices off
   * - 4
     - ``POWER_UP``
     - switch the slices on
   * - 5
     - ``BIST``
     - run March C- on every bank

A ``CMD`` write is decoded on bits 5:0 alone. A legal command is
``WRITEBACK``, ``FILL`` or ``CLEAR`` alone,
``WRITEBACK | FILL``, ``WRITEBACK | CLEAR``, or ``POWER_DOWN``, ``POWER_UP`` or
``BIST`` alone. A write to ``CMD`` of any other value, or while ``busy`` reads
1, ends with ``apb_pslverr = 1`` and starts nothing. ``busy`` reads 1 in every
access that starts after the accepted ``CMD`` write, until the command has
completed or been cut off. The ``clk`` domain copies the command and every
register it uses when it accepts it, so a later register write or ``presetn``
does not change a running command.

Commands
--------

A command other than ``POWER_UP`` stops the slices taking quads at most eight
``clk`` cycles after the ``pclk`` edge that completes its ``CMD`` write. Quads
taken before then are finished by its flush.

A store command (any command with ``WRITEBACK``, ``FILL`` or ``CLEAR``) runs
these steps in order:

1. Flush. Every slice that is on finishes every quad it has accepted,
   writes every dirty summary to the store, and has every store and
   depth-cache request accepted. A slice that is off counts as flushed. The
   slices take no quad from this step until the command completes.
2. ``dc_bin`` takes the copied ``BIN``.
3. Write-back, if asked: all 2,048 words are written to L2. Every write
   carries the store word as it stands after the flush.
4. Fill or clear, if asked: all 2,048 words are written. ``store_valid`` is 0
   from the start of this step and 1 when it ends.
5. The slices take quads again if ``store_valid`` is 1 and they are on.

``POWER_DOWN`` flushes the slices, then isolates them, stops their clock,
resets them and drops ``pwr_sw_en``, and completes when ``pwr_sw_good`` has
fallen. ``slices_on`` is 0 from the isolation on. With the slices already off,
it completes at once.

``POWER_UP`` raises ``pwr_sw_en``, waits for ``pwr_sw_good``, runs the slices'
clock with their reset held for 16 cycles, releases the reset, then releases
isolation and completes. With the slices already on, it completes at once.
The slices take quads after it only if ``store_valid`` is 1.

``BIST`` flushes the slices, runs March C- on all eight banks at once and
records ``bist_fail``. It leaves ``store_valid = 0``.

While the slices are off, every slice output is clamped to 0 at the top:
``rz_ready``, ``pm_valid``, ``dc_rd_valid``, ``dc_wr_valid`` and
``dc_rsp_ready`` read 0 and no transfer happens on those ports. The same
holds from the moment ``rst_n`` is asserted, before any ``clk`` edge, until
power-up releases isolation. Every other ``rz_``, ``pm_`` and ``dc_`` output
of a slice (data, addresses, masks and strobes) also reads 0 while it is
clamped.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` asserted
     - The ``clk`` domain and the slices are reset. Every slice output at
       the top is clamped to 0 at once, before any ``clk`` edge. Quads in
       flight, dirty summaries and outstanding depth-cache and L2 transfers
       are dropped; the partners on those ports are reset with it and drop
       theirs. A running command stops and is not run again.
       ``store_valid`` becomes 0. ``aborted`` becomes 1. ``dc_bin``
       becomes 0.
   * - ``rst_n`` released
     - The sequencer runs the power-up sequence. The slices then stay
       flushed and take no quad until a fill or clear has completed.
   * - ``CMD`` write from ``rst_n`` asserted until two ``pclk`` edges
       after it rises
     - ``apb_pready`` stays 0 until then. The write is then taken like any
       other, and its command runs even while the power-up is still in
       progress.
   * - ``presetn`` asserted
     - The APB registers return to their reset values. A running command
       runs to its end, and ``busy`` reads 1 until it has. A ``CMD`` write
       that ends less than one ``pclk`` period before ``presetn`` is asserted
       may run or be dropped.
   * - both
     - As ``rst_n`` and ``presetn`` together.

A ``CMD`` write that starts in the first ``pclk`` cycle after ``presetn`` is
released waits for the register file to leave reset and is then taken like any
other. A quad offered in the first cycle after a slice takes
quads again is taken then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two quads of one slice on one tile or one beat
     - in acceptance order, as in the stencil function above
   * - a depth-cache read and write to one beat
     - the read sees writes accepted in earlier cycles; a slice never
       presents both in one cycle
   * - slices at one bank
     - round robin: the requester granted last at a bank has the lowest
       priority at its next grant there, however long the bank has been idle
       in between; the results do not depend on the order, since the slices
       own different tiles
   * - the L2 engine and the slices
     - the engine touches the store only while every slice is flushed and
       every slice's store requests have reached their banks
   * - a command while ``busy``
     - ``apb_pslverr``, and the running command goes on
   * - a store command while the slices are off
     - runs, with the flush step already met
   * - ``POWER_DOWN`` while off, ``POWER_UP`` while on
     - completes at once
   * - ``POWER_DOWN`` or ``POWER_UP`` during the power-up that follows
       ``rst_n``
     - acts once that power-up has completed

Latency and rate
----------------

Each slice takes one quad per cycle while its pass-mask and depth-cache
partners keep ``ready`` at 1 and answer reads within 16 cycles, counted from
the ``dc_rd`` transfer to the ``dc_rsp`` transfer, and while the quads' tiles
are in its summary cache. The one exception is a quad on the beat of the quad
just before it when that quad may write: it covers a sample, its write mask is
not 0, and its face has an operation other than KEEP on a covered sample
(``sfail``, ``zfail`` where ``zpass[i]`` is 0, ``zpass`` where ``zpass[i]`` is
1), whatever its compare function and whether or not a sample changes. Over
any run of back-to-back quads the slice loses at most one cycle for each such
quad, not necessarily at that quad.

With no other traffic, a quad whose tile is not in the slice's summary cache
produces its pass mask at most 7 cycles later than the same quad would if the
tile were cached. Which entry a miss replaces is free among those with no quad
in flight.

Slice ports
-----------

``hsu_slice`` has one copy of each rasterizer, pass-mask and depth-cache port
above (``rz_tile[10:0]`` and so on, without ``dc_bin``), and these:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - 1 each
     - in
     - core clock, and reset from the sequencer
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - the slice's four chains
   * - ``st_req_valid``, ``st_req_ready``
     - 1, 1
     - out, in
     - store request
   * - ``st_req_write``
     - 1
     - out
     - 1 for a summary write-back, 0 for a read
   * - ``st_req_tile``
     - 11
     - out
     - tile
   * - ``st_req_data``
     - 64
     - out
     - summary word for a write
   * - ``st_rsp_valid``, ``st_rsp_data``
     - 1, 64
     - in
     - summary word for each read, in request order, no ready
   * - ``ctl_flush``
     - 1
     - in
     - hold: take no quad, drain and write back every dirty summary
   * - ``ctl_flushed``
     - 1
     - out
     - ``ctl_flush`` is seen and the slice is empty
   * - ``ctl_idle``
     - 1
     - out
     - no quad in flight and no store request waiting

``rz_ready`` is 0 from at most two cycles after ``ctl_flush`` rises until it
falls, and a slice that leaves reset with ``ctl_flush`` high keeps it 0.
Quads accepted before ``rz_ready`` falls are finished as part of the flush.
``ctl_flushed`` is 1 when ``ctl_flush`` has been 1 for at least two cycles, no
quad is in flight, every cached summary has been written back and
invalidated, and every store and depth-cache request has been accepted with
no read outstanding. It falls within two cycles of ``ctl_flush`` falling.

For a store read, ``st_rsp_valid`` is sampled 1 at the fourth ``clk`` edge
after the request's transfer edge when no other requester uses the bank, and
later under contention. Store requests leave a slice in order, at most one per
cycle.
