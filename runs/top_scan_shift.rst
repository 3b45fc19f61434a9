Top scan shift in Verilator
===========================

The top's shift simulation holds the top netlist with the slice netlist under
all eight instances, about 600,000 cells, and shifts 5,642 cycles through its
21 chains. In Icarus on the kit's Verilog models it took 4 h 27 min (seed 20,
see :doc:`own_checks`), so a full build ran over five hours.

We moved the top run to Verilator. Verilator cannot read the kit's UDP-based
models, so ``tests/scan_shift/liberty_cells.tcl`` writes two-state models of
every cell at run time from the kit's TT Liberty files (RVT, LVT and SLVT):
each output's ``function`` becomes an assignment and each ``ff`` or ``latch``
group a register. The clock gates' statetable is not translated. Every ICG
cell wraps our own latch model (``scan_clock_gate.v``), which opens while the
clock is low. Each flop starts from Verilator's random reset
(``+verilator+rand+reset+2``) with the run's seed, which the log prints. The
slice stays in Icarus, so the kit's own four-state models still check one
level.

First attempt
-------------

Verilated flat, the netlist took 36 min 13 s to compile, of which 1,838 s
were Verilator's own conversion, and Verilator allocated 41,065 MB on a
47 GB machine::

  - Verilator: Built from 59.298 MB sources in 622 modules, into 249.431 MB in 206 C++ files needing 0.001 MB
  - Verilator: Walltime 2166.806 s (elab=13.526, cvt=1837.797, bld=293.530); cpu 2847.004 s on 4 threads; allocated 41064.684 MB

The run now verilates the slice once as a library (``--lib-create``) that
all eight instances share, and then the bench and the top against it. The
library's wrapper returns the slice outputs that follow a clock edge through
non-blocking assignments, so a chain that runs from one slice into the next
sees the old bit on the same edge. Verilator's own hierarchical mode does the
same, but its make rules ran the slice's verilation twice at once, with twice
the threads, so the script calls the two steps itself.

Results
-------

The Verilator run used the top's stitched netlist of 14:40 and the slice's
rebuilt one of 18:31 (4 chains of 2,757 flops). The Icarus figures are those
of :doc:`own_checks`, on earlier netlists with the same chain lengths.
Compilation uses four jobs and the model one thread.

.. list-table::
   :header-rows: 1

   * - figure
     - Icarus
     - Verilator
   * - chains, longest
     - 21, 5,514
     - 21, 5,514
   * - bits checked on each chain through the slices
     - 128
     - 128
   * - mismatches
     - 0
     - 0
   * - compile
     - not recorded
     - 278 s (slice library 186 s, top 91 s)
   * - simulation
     - 4 h 27 min
     - 6 s
   * - ``make check-scan-top`` in all
     - not recorded
     - 289 s
   * - peak memory
     - not recorded
     - 0.9 GB

The lines of the passing run (seed 1797799143)::

  FIGURE scan_shift chains 21 shortest 170 longest 5514 failing 0
  FIGURE scan_shift starting state 45544 ones in 91432 bits
  CHECK PASS scan_shift_top

The slice's own run stays in Icarus. On the 18:31 netlist it passes on all
four chains in 1,031 s (seed 1797799708).

The starting-state figure counts the bits that leave the chains before the
first bit driven in, so about half of them are ones. A one-off dump of those
bits showed a different sequence on each chain, including chains 0, 4, 8 and
12, which run through different slices on the same slice chain. Every
instance of the library therefore starts from its own random state.

The bench now reads the seed for its data from the plusarg. Verilator had
dropped the package seed's initial value where ``$random`` updates it, so
every run drove the same data, whatever the seed.

Bad input
---------

``tests/faults/scan_skip_flop.tcl`` on the slice netlist joins the SI of
the flop at order 101 of chain 2 to the QN of the flop at order 99. With that
slice under all eight instances, the top run fails on the four chains through
slice chain 2, each two cycles short (275 s, seed 1797799433)::

  CHAIN 2 length 5514 inverted 0 checked 128 mismatches 64 FAIL, first at cycle 5514
  CHAIN 6 length 5514 inverted 0 checked 128 mismatches 68 FAIL, first at cycle 5514
  CHAIN 10 length 5514 inverted 0 checked 128 mismatches 56 FAIL, first at cycle 5515
  CHAIN 14 length 5514 inverted 0 checked 128 mismatches 67 FAIL, first at cycle 5516
  CHECK FAIL scan_shift_top: 4 of 21 chains do not shift

The same slice fails in Icarus on chain 2 with 64 mismatches (seed 20, with
the bench before its seed change), and in Verilator at slice level with 73
(seed 20). The two simulators' ``$random``
differ, so their data and counts differ for one seed.

Not checked
-----------

- The run is two-state. An undriven or contended net in a chain shows as a
  0, 1 or random value rather than x, and fails only through the mismatches
  that it causes. The slice's Icarus run still sees x.
- Shift timing. The models have zero delay, and their flops update through
  non-blocking assignments, so a flop behind a clock gate samples its
  neighbour's old value on the same edge (the Icarus run needs a 20 ps
  clock-to-output on the kit's flop for this).
- The inputs were the stitched netlists, as in ``make check-scan-top``, not
  the routed ones, whose buffers and hold cells would take the same Liberty
  models.
- ``SIMULATOR=icarus`` still runs the top in Icarus. It was compiled
  (125 s) and stopped by a 60 s time-out, not run through.
