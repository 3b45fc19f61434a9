Slices-off and BIST runs on the placed top
==========================================

The slices-off run and the new store BIST run (``make check-slices-off``,
``make check-bist``) were taken through the top's netlists that exist today.
No routed top exists yet, so none of them is the final netlist that the
requirement names, and both figures stay open until the routed views are
written.

.. list-table:: Netlists
   :header-rows: 1

   * - netlist
     - source
     - RTL
   * - placed
     - written from ``place.odb`` of the last placement of run top-spine
     - dc1635d
   * - placed and stitched
     - that ``place.odb`` stitched again in a scratch folder by the flow's
       stitch stage (21 chains)
     - dc1635d
   * - stitched, earlier
     - ``stitch.v`` of the placement of run top-l2-skid
     - e4c479e
   * - synthesized
     - ``synth.v`` of run top-spine
     - dc1635d

Results
-------

Both runs use Icarus 13 with the kit's RVT models and the SRAM model of the
bench. Times are wall clock at one thread, with other jobs on the machine.

.. list-table::
   :header-rows: 1

   * - netlist
     - slices-off
     - unknowns
     - BIST
     - time, slices-off and BIST
   * - RTL
     - pass
     - 0
     - pass
     - 13 s, 3 s
   * - placed
     - pass
     - 0
     - pass
     - 201 s, 125 s
   * - placed and stitched
     - pass
     - 0
     - pass
     - 209 s, 112 s
   * - stitched, earlier
     - pass
     - 0
     - pass
     - 203 s, 101 s
   * - synthesized
     - pass
     - 0
     - pass
     - 159 s, 97 s

The placed netlist's slices-off lines::

    probes: 3212 flops, 8 SRAMs, 2344 clamp pins, 3208 random starts
    HANDSHAKE POWER_DOWN pwr_sw_en fell at   680.0 ns, pwr_sw_good fell at   884.0 ns, done by   936.3 ns
    COMMAND BIST done at  9306.3 ns, STATUS 00000010
    HANDSHAKE POWER_UP pwr_sw_en rose at  9419.0 ns, pwr_sw_good rose at  9622.0 ns, isolation released at  9646.0 ns, done by  9716.3 ns
    FIGURE slices_off_cycles 10091
    FIGURE slices_off_isolated_cycles 9161
    FIGURE slices_off_unknowns 0
    FIGURE slices_off_release_after_rail_ns 24.0
    FIGURE slices_off_reset_edges 16
    CHECK PASS slices_off_netlist

and its BIST lines (seed 1)::

    BIST run 1: stuck bit 0 in banks 00, STATUS 00000038, bank 0 saw 1280 reads and 1280 writes
    BIST run 2: stuck bit 56 in banks 01, STATUS 00000138, bank 0 saw 1280 reads and 1280 writes
    BIST run 3: stuck bit 6 in banks fe, STATUS 0000fe38, bank 0 saw 1280 reads and 1280 writes
    BIST run 4: stuck bit 0 in banks 00, STATUS 00000038, bank 0 saw 1280 reads and 1280 writes
    CHECK PASS bist_netlist

Isolation is released 24 cycles after ``pwr_sw_good`` rises: two in its
synchronizer, 16 with the slices' clock running in reset, four after the
release and one in each slice's isolation flop. The 200 ns that the rail
takes each way is the bench's regulator, not a figure of the design.

The slices-off run at the start
-------------------------------

As it stood, the run failed on every netlist at its first check, with the
slices' model unknown from time zero::

    UNKNOWN    35.5 ns g_slice[1].u_request.skid_banks[0]$_DFFE_PP_ (isolation 1)
    CHECK FAIL slices_off: 81 unknown values at top flops or outputs in cycle 1, isolation 1

Slice 1's isolation flop had drawn 0 in the random start, so its clamps
were open until the first ``clk`` edge of ``rst_n``. At that edge the skid
entry of its spine request register, which has no reset and loads whenever
its ``in_ready`` and a full head allow, took the slice's unknown outputs and
kept them, because ``in_ready`` is 0 from then on. The RTL passes with the
same model, since its random start draws other values. In the RTL the bench
also asserted ``rst_n`` from time zero, so the synchronizers' asynchronous
reset never saw an edge and the clamps closed one clock later than in the
netlist: with the model unknown from the first edge on, the RTL put unknowns
into the skid entries of slices 2, 6 and 7 in the same way.

The plan closes the clamps at the first ``clk`` edge of ``rst_n``, and
before that edge every top flop holds a power-on value anyway. The bench now
asserts both resets after the random start, and the slices' model drives
known values until the first ``clk`` edge of ``rst_n`` and is unknown from
then on while isolation is on, while the rail is down, and after the rail
comes back until the slice has had a clock edge in reset. What the unreset
skid entry takes before that first edge is no longer checked; closing the
clamps at once on ``rst_n`` would need the isolation enable to take the
reset asynchronously, which the RTL does not do.

The run also checks the regulator handshake now: ``pwr_sw_en`` may fall only
with every clamp closed and every slice in reset, ``POWER_DOWN`` must see
``pwr_sw_good`` fall before it ends, nothing may rise while the slices are
off, and isolation may be released only with the rail up and after 16 clock
edges of every slice in reset.

The BIST run
------------

The BIST run drives the top with the slices as the slices-off run's empty
slice. Four ``BIST`` commands cover a clean store, a stuck bit in one bank
drawn from the seed, another bit in the seven other banks, and a clean store
again. Each must leave ``bist_fail`` equal to the planted banks, and every
macro must see 1,280 reads and 1,280 writes.

The SRAM model's fault hook numbers each macro from the first digits after
``bank`` in its instance path (``%m``). In these netlists the macros keep
their RTL names (``\g_bank[3].u_bank.u_ram``), and Icarus prints the path
unescaped, so the hook finds every bank without a change. The run checks the
hook's number against the bank in each macro's netlist name before any BIST
result is taken.

Bad inputs
----------

Each check was seen to fail. The mutations were made in copies and are not
committed.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - placed netlist, slice 3's ``st_req_valid`` clamp with its isolate
       input cut (``tests/faults/slices_off_cut_clamp.tcl``)
     - ``CHECK FAIL slices_off_netlist: 2 unknown values at top flops or
       outputs in cycle 10``
   * - placed netlist, slices unknown from time zero
     - ``81 unknown values ... in cycle 1`` (above)
   * - RTL, sequencer that leaves ``WAIT_OFF`` without waiting for
       ``pwr_sw_good``
     - ``CHECK FAIL slices_off_rtl: POWER_DOWN: pwr_sw_en fell 1 times,
       pwr_sw_good 0 times``
   * - RTL, sequencer with 15 reset cycles in place of 16
     - ``CHECK FAIL slices_off_rtl: isolation released after 15 reset edges
       of slice 0``
   * - placed netlist, ``+broken_bank=5`` (a stuck bit in bank 5 from the
       start)
     - ``CHECK FAIL bist_netlist: bist_fail 20 with a stuck bit in banks 00``
   * - placed netlist, bank 2's ``bist_mismatch`` flop with its D tied to 0
     - ``CHECK FAIL bist_netlist: bist_fail fa with a stuck bit in banks fe``

Not run
-------

- The routed top netlist, which does not exist yet.
- The slices' own netlist under BIST. The slices are stand-ins in both runs.
- Timing. Every cell is zero-delay.
