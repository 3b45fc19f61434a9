Protocol models
===============

The summary cache keeps its order through two paths. Tile summaries move
between the slice caches and the store over the bank crossbar, and they move
between the store and L2 through the L2 engine. Beats move between the slice
pipeline and the depth cache, with forwarding between quads in flight. We
checked each path with a small Murphi model under rumur before the RTL. Both
models are in ``model/``, and ``make model`` builds and runs them in
``build/model/``. A run that finds an error, or that takes longer than five
minutes, fails.

Each model has a few constants that switch off a rule of the design. With one
switched off, the model finds the counterexample that the rule prevents. We
used these runs to show that every rule below is needed, and each such
counterexample is listed as a test case at the end.

Results
-------

The figures are from ``make model`` with two verifier threads, each model run
on its own, on a machine shared with other jobs. The whole target, with
rumur and the C compiler, took 3 min 20 s.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - ``hsu_messages``
     - 2 slices, 2 banks, 3 + 2 tiles, 2 entries per slice
     - 675,962
     - 3,309,349
     - 41 s
     - no error, every command completes and every store request drains
   * - ``hsu_pipeline``
     - 1 slice, 3 tiles, 2 beats, 2 entries, 4 quads for each run
     - 5,477,054
     - 20,075,643
     - 136 s
     - no error, no hang

Message model
-------------

``hsu_messages.m`` has two slices, two banks and the L2 engine. Slice 0 owns
three tiles and slice 1 owns two, so slice 0 must pick victims while slice 1
still collides with it at both banks. Each slice has two cache entries, a
write-back register, its ``st_req`` output register, its spine request
register at the top and its response pipe. A quad is one step. It either writes
a cached summary, misses, or takes the write-back register back. The rules fire
in any order, so any arbitration and any latency is covered, except that the
response pipe stays a FIFO (see the decisions below).

We do not track summary values. Every copy of a tile carries one bit that says
whether it holds the newest summary. A quad write sets it on the entry and
clears it on every other copy (store word, write-back register, request on its
way, response on its way). A fill or clear does the same with the store word.
This catches a stale copy however many writes old it is.

The model checks:

- ownership: a tile sits in at most one entry or the write-back register of
  its slice, and at most one copy is newer than the store (a dirty entry, the
  write-back register, or a write in ``st_req`` or the spine register);
- data: that copy holds the newest summary whenever ``store_valid`` is 1,
  every valid entry holds it, every miss response carries it, every slice
  write carries it, and every L2 write-back read of the store carries it;
- order: each response belongs to the slice's oldest outstanding read, and
  the engine reads a word only when no write of it is held in a slice or its
  spine register;
- unexpected messages: a response with no read outstanding or to a slice that
  is off, a slice request at a bank while the engine owns the store, a
  response still in flight when a flush ends or isolation starts;
- progress: from every state a state is reachable in which no command runs and
  every store request has drained (rumur ``liveness``), and no state has no
  rule enabled.

The model starts right after ``rst_n``, with the store contents unknown and the
slices held flushed. ``rst_n`` can happen once at any point, and it returns the
model to that start state, so one reset covers a reset at every point.

Pipeline model
--------------

``hsu_pipeline.m`` fires one rule for each clock cycle. Its inputs in a cycle
are the quad offered (or none) and the ``ready`` of the pass-mask, depth-cache
read and depth-cache write ports, and whether the store holds back its request
and response that cycle. It holds S1, Q1 (2 entries), S2, Q2 (2 slots with
their data buffer), S3, S4, S5 and S6, the pass-mask register, the ``dc_rd``
register, the write buffer, a depth cache with a latency of 2 cycles, the
cache entries with their in-flight counts and per-beat bounds, the write-back
register, ``st_req`` and the store.

A beat holds one 2-bit sample. Two kinds of quad are enough to reach every
classification:

.. list-table::
   :header-rows: 1

   * - kind
     - test
     - operation
     - writer
   * - ``INCR``
     - ALWAYS
     - zpass INCR, saturating at 3
     - yes, even when the sample is already 3
   * - ``TEST``
     - EQUAL to 0
     - KEEP
     - no

Each run offers at most four quads and starts from the same store: tile 0 and
tile 2 compacted at 0, tile 1 expanded with beats at 1 and 3. In this way a
``TEST`` on tile 1 is decided from the bounds, and an ``INCR`` on its beat 1
changes nothing. When a run has drained, the next run starts.

Each quad carries the value that sequential execution gives its beat when it
is accepted. The model checks:

- at S6, the pass mask and the old value that the quad used equal sequential
  execution, so a younger same-beat quad never used stale data;
- no cycle presents a read and a write of the same beat;
- with the pipeline empty, every sample as the summaries and the depth cache
  hold it equals sequential execution, and the bounds of every idle entry hold
  its samples;
- a tile is never both in an entry and in the write-back register, so a miss
  on the tile in the register takes it back;
- no register or queue overflows, and no cycle is reached from which every
  input leaves the state unchanged while quads are still in flight (rumur
  stuttering deadlock).

To confirm that the checks reach the cases they are meant for, we put a
temporary error at each of these points and let the model find it: a ``TEST``
decided from the bounds, a beat read, a value from ``base``, a dependent named
to a writer in Q2 and in S3, a copy from S4, S5, S6 and the write buffer, S4
filling a slot, a takeback, a takeback that swaps a dirty victim, a dirty
eviction, a compaction on write-back, and an ``INCR`` that changes nothing.
In the message model: a takeback that swaps a dirty victim, power-down,
power-up, a reset during a store command, a slice write reaching a bank during
a flush and an engine read.

Decisions
---------

The models had to settle the following points, and the specification records
them.

Store channel and flush:

- The store response carries no tile. A slice pairs each response with its
  oldest outstanding read. This holds because a slice has one spine request
  register and every bank has the same latency from grant to data.
- A miss puts its read in ``st_req`` ahead of the write-back register. A read
  never passes a write that is already in ``st_req`` or in the spine register,
  so a miss on a tile whose write-back has left the register gets the
  written summary.
- A miss on the tile in the write-back register takes the entry back, dirty.
  If the victim chosen for it is dirty, the victim and the register swap in the
  same cycle. The entry comes back as it was, with its beat bounds, not in the
  compacted form that would go to the store.
- On ``ctl_flush`` the slice drops clean entries, sends dirty ones through the
  write-back register, and waits for any fill in flight before it raises
  ``ctl_flushed``.
- The top counts a slice as flushed when ``ctl_flushed`` is 1 and the slice's
  spine request register is empty, or when the slice is off. Without the
  second condition a write-back can reach the bank after the engine has read
  or filled that word (test M1).
- The top raises ``ctl_flush`` again only after ``ctl_flushed`` has fallen.
  The model drops ``ctl_flushed`` in the step in which ``ctl_flush`` falls,
  and the two-cycle window allowed at the slice port would otherwise let the
  top take a stale ``ctl_flushed`` for a new flush.
- The L2 engine has at most one request waiting at each bank. The fill or
  clear step starts only after every write-back read of the store has been
  granted.
- Isolation is asserted only once every slice counts as flushed, so no
  response is on its way to an isolated slice.
- ``rst_n`` empties the spine request registers, the response pipes and the
  engine. The store keeps its contents, which count as invalid until a fill or
  clear completes.

Slice pipeline:

- The head of Q1 enters S2 only when its entry's fill has arrived. Q1 stays in
  order, so a hit behind a miss waits as well.
- Every quad with an operation other than KEEP on a covered sample enters the
  S2 writer table, whether or not it will change a sample. It leaves when the
  depth cache accepts its write, or at S6 when it writes nothing. Its
  dependents take its S4 result in both cases.
- A writer can have several dependents (two ``TEST`` quads after one
  ``INCR``). In the model its table entry keeps a mask of Q2 slots. The RTL
  does the same with the dependents naming their writer by its slot number,
  which is equivalent and narrower.
- The RTL's write buffer holds several writes. A buffered write is retired
  only by a younger buffered write of the same beat, never by a younger
  writer that ends up writing nothing. Retiring it on such a writer left the
  buffered write without a table entry, so the next quad on the beat read it
  while the write was still waiting, which is the read and write of one beat
  in one cycle that the bench found in its former random run. The hazard
  run (``+test=hazard +seed=12``) now builds the case on purpose. The model
  has a one-entry buffer and cannot show this case.
- When the youngest matching writer is in S4 in the cycle in which the
  dependent is in S2, the dependent's new slot is written from S4's result in
  that cycle. If the slot is only named to the writer, the writer leaves S4
  without filling it and the slice hangs (test P1).
- S1 stalls on a miss while ``st_req`` holds a request that is not taken in
  that cycle. S2 stalls on a read while ``dc_rd`` holds one that is not taken.
  S6, and S3 to S5 behind it, stall while the pass-mask register or the write
  buffer is full and not drained in that cycle. Without each of these stalls
  a store request, a read, a write or a pass mask is lost (tests P2 to P5).
- The write buffer has one entry in the model and is part of the writer
  table. The RTL's deeper buffer needs the same youngest-match search.
- S2 reads the entry after the S6 merge of the same cycle, and sees the
  writers where they stand at the start of the cycle. A filled Q2 slot lets its
  quad leave the head in the next cycle.
- Which entry a miss replaces is free among those with no quad in flight.
  The pipeline model takes the first invalid entry, else the first valid
  entry with no quad in flight. The message model lets a miss choose any
  entry with no fill pending. Neither finds an error.

What the models leave out
-------------------------

- Message model: quads in flight (a quad is one step, so a flush finds no quad
  to finish), clock timing, a third tile in slice 1 (cut to keep the run under
  five minutes, since with it and a second liveness property a run took
  325 s), BIST, the APB side, and the L2 port, whose reads and writes
  complete at once. A clear behaves as a fill.
- Pipeline model: S0 and the port skid buffers, ``ctl_flush``, the 16 lanes
  (one sample per beat, read and write masks all ones, no ``and_mask`` or
  ``or_mask``), operations other than INCR and KEEP, runs longer than four
  quads, Q1 and Q2 deeper than two, depth-cache latencies other than 2, and
  any other start state.
- Neither model checks the miss latency or the throughput.

Test cases
----------

The full models found no error. Every counterexample below comes from a run
with one rule switched off, and each is written as a test for the testbench.

Tiles T0, T1 and T2 are three tiles of one slice, for slice 0 the tiles
``0x000``, ``0x004`` and ``0x008``. Beats q0 and q1 are quad positions 0 and 1.
An ``INCR`` quad covers all 16 samples with ``zpass`` all 1, function ALWAYS,
zpass operation INCR and the other operations KEEP. A ``TEST`` quad uses
function EQUAL with reference 0 and every operation KEEP. Masks are 0xFF.
Unless stated, every ``ready`` is 1.

The pipeline tests P1 to P8 start with a ``FILL`` that loads T0 and T2 as
compacted at 0 and T1 as ``base = 1``, ``min = 1``, ``max = 3``,
``and_mask = 1``, ``or_mask = 3``, ``expanded = 0x0003``, with the depth-cache
model holding 1 in every sample of T1 q0 and 3 in every sample of T1 q1.
Cycles count from the first quad's transfer at ``rz_``. They follow the
model's stage timing, so the testbench sweeps each gap over a few cycles
either side. Where the model needs both of its entries busy, the testbench
keeps ``CACHE_ENTRIES`` tiles busy.

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
     - expected outcome
   * - M1 late write-back at a flush (``SPINE_RULE``)
     - After a clear, slice 0 writes T0 with an ``INCR``. Then a ``FILL`` is
       started, and again with ``WRITEBACK | FILL``. T0's write-back is accepted
       at ``st_req`` while another slice keeps T0's bank busy, so that it still
       waits in the spine request register when ``ctl_flushed`` rises.
     - The L2 write of T0's word carries the summary after the ``INCR``. After
       the command, T0's store word equals the L2 data, and no slice write
       reaches the store during the command.
   * - M2 re-miss on the write-back register (``TAKEBACK``, message model)
     - Slice 0 writes T0, then misses on other tiles until T0 is the victim,
       and sends a quad on T0 while T0 is still in the write-back register
       (the next cycle, or with ``st_req_ready`` held at 0).
     - T0 is taken back with no store read of T0, and its quad uses the
       summary after the first write.
   * - P1 writer in S4 when its dependent is in S2 (``S4_SAME_CYCLE``)
     - ``TEST`` on T0 q0 in cycle 0, then ``INCR`` on T0 q0 in cycles 2, 5
       and 8.
     - T0 q0 ends at 3 and the slice drains. Without the rule the slice hangs
       with a dependent at the head of Q2. The testbench covers the alignment
       in which the older writer is in S4 while the younger is in S2.
   * - P2 two misses against a busy store (``STORE_STALL``)
     - ``INCR`` on T0 q0 in cycle 0 and on T1 q0 in cycle 1, both misses,
       with the store request not taken in cycle 2 (``st_req_ready`` at 0 at
       the slice, or the bank busy at the top).
     - Both reads reach the store in order, T0 q0 ends at 1 and T1 q0 at 2.
   * - P3 two reads against ``dc_rd_ready`` at 0 (``READ_STALL``)
     - ``INCR`` on T1 q0 in cycle 0 and on T1 q1 in cycle 2, both of which
       read the depth cache, with ``dc_rd_ready`` at 0 from cycle 5.
     - Both reads are issued, one at a time. T1 q0 ends at 2, and T1 q1 stays
       at 3 with no write.
   * - P4 two pass masks against ``pm_ready`` at 0 (``OUTPUT_STALL``)
     - ``TEST`` on T1 q1 in cycle 0 and on T1 q0 in cycle 2, both rejected
       from the bounds, with ``pm_ready`` at 0 from cycle 10.
     - Both pass masks (all 0) leave in order once ``pm_ready`` rises.
   * - P5 two writes against ``dc_wr_ready`` at 0 (``OUTPUT_STALL``)
     - ``TEST`` on T0 q0 in cycles 0 and 1, ``INCR`` on T0 q0 in cycle 3 and
       on T0 q1 in cycle 4, with ``dc_wr_ready`` at 0 from cycle 12.
     - Both writes are delivered with every strobe set, both beats end at 1,
       and both ``TEST`` masks are all 1.
   * - P6 re-miss on the write-back register (``TAKEBACK``, pipeline model)
     - ``INCR`` on T0 q1 in cycle 0 and ``TEST`` on T1 q1 in cycle 2. ``INCR``
       on T2 q0 in cycle 9 evicts T0, and ``INCR`` on T0 q0 follows in cycle
       10, with ``pm_ready`` at 0 in cycle 10 and ``dc_wr_ready`` at 0 in
       cycles 10 and 11.
     - T0 is taken back with no store read, and T0 q0 and T0 q1 end at 1.
   * - P7 same-beat writers (writer table)
     - ``INCR`` on T0 q0 in cycle 0, ``INCR`` on T1 q0 in cycles 1 and 9, with
       ``pm_ready`` and ``dc_wr_ready`` at 0 in cycles 10 to 14 and
       ``dc_rd_ready`` at 0 in cycles 13 and 14.
     - The second ``INCR`` on T1 q0 takes the first one's beat instead of
       reading, and T1 q0 ends at 3.
   * - P8 read behind a write held in the write buffer (write buffer in the
       writer table)
     - ``TEST`` on T0 q0 in cycle 0, ``INCR`` on T0 q1 in cycles 1 and 7, with
       every ``ready`` at 0 from cycle 11.
     - No cycle presents ``dc_rd`` and ``dc_wr`` on T0 q1 together, and T0 q1
       ends at 2.
