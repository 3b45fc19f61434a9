Top on the gated RTL with the reset mends (top-reset-mends)
==========================================================

This is the first whole build of the top on its RTL with the 46 clock gates
(604e037) and the mends of the register file's resets (8a0f5b0). Both
levels were built by ``make`` on a new machine with an empty ``build/``:
the slice from its synthesis, the top from its synthesis at b934f42, and
the top's tree and later stages at 412fb93, which differs from b934f42 only
in the integration note. The flow is that of run top-clock-gates (the tree
of a9b4b65), with no change for this run.

RTL since run top-sram-grid
---------------------------

- 46 clock gates over 3,265 of the top's flops (run top-clock-gates).
- The first ``STATUS`` read after both resets reads ``aborted = 1`` and the
  rest 0 however short the resets are. ``busy_last`` and ``busy_before``
  are reset with the register file, the ``STATUS`` copy holds its reset
  value while the core reset's copy on ``pclk`` is asserted, the ``pclk``
  request is cleared by that copy, and the ``clk`` side no longer
  acknowledges a request that was high across its reset.
- A ``CMD`` write while ``rst_n`` is asserted, and up to two ``pclk`` edges
  after it rises, is held in wait states by that copy
  (``u_core_apb_reset``) and is then taken and run. Other accesses get no
  new wait state.

The bench's ``apb_reset`` run now pulses both resets for 1 to 9.9 ns with
a command written, running or done, and reads ``STATUS`` in the first
``pclk`` cycle after ``presetn`` rises. Its ``core_reset`` run writes a
``CLEAR`` 2 to 12 cycles into a 300 ns ``rst_n`` and up to 2.8 ns before
it rises, and fails on a write that completes without error and never
runs. On the RTL before the mends both runs failed (``STATUS 00000000``
and ``0000003d`` in the first read, and ``CMD CLEAR written 2 clk cycles
into rst_n ended without error after 0 wait states and never ran``); on
the merged RTL all 16 bench items pass.

Function checks
---------------

``signoff run signoff/hsu_top.toml --only lock,design,bench,coverage,mutants
-j 3`` on b934f42:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 267 s
   PASS  coverage     3 of 3 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 1039 s
   lines 99.832 % (1186 of 1188), branches 99.601 % (499 of 501)
   mutants 28 of 30 caught, 17 of 20 in control logic

The uncovered branch new in this RTL is the ``else`` arm of the gated
command copy (``hsu_command_sync.sv``), whose clock runs only on an
accept. The survivors are those listed in the README, at
``hsu_top.sv:451`` for slice 6's strip reset. The slice's function checks
(``signoff/hsu_slice.toml``, whose bench holds the top's RTL) pass: bench
15 of 15, lines and branches 100%, mutants 30 of 30 and 19 of 20. The RTL
runs of the project's own checks pass: slices-off (0 unknowns), store
BIST (4 runs), control outputs at both levels (0 unknowns) and test mode
(6 cases, 0 mismatches).

The slice on this machine
-------------------------

The slice was built again by ``make`` at 10 threads (place 13 min, tree to
final views 80 min beside other jobs). Its whole ``signoff run`` ends in
SIGNOFF PASS with 28 checks and the figures of run slice-eco-trims: setup
+0.452 ps at SS, hold +1.485 ps at FF, 12.599 mW, so ``runs/signoff.csv``
did not change. The scan shift through its chains on its final netlist
passes (``make check-scan-slice``, Icarus).

Top stages
----------

Synthesis to the stitched database ran at 5 threads (35 min), the tree,
repair and route stage at 8 (52 min, beside the slice's sign-off).

.. list-table::
   :header-rows: 1

   * - figure
     - top-sram-grid
     - top-reset-mends
   * - WNS at SS, placed (ideal clocks)
     - 0.00 ps
     - -179.70 ps
   * - WNS and TNS at SS after the tree's repair
     - -96.03 ps
     - -213.11 ps, -220.23 ns
   * - WNS and TNS at SS, route stage
     - -80.91 ps, -31.84 ns
     - -257.88 ps, -247.49 ns
   * - hold at FF, route stage
     - -2.63 ps
     - -11.45 ps (541 hold buffers, 2,055 scan inputs buffered)
   * - global-route overflow
     - none
     - none

Every stage's worst setup endpoints are the L2 engine's spine request
registers (``u_engine_request.req_data``), on paths from a slice's centre
request register through the engine's grant replica. That class read
-179.70 ps already at placement, with ideal clocks, where run
top-sram-grid's placement met every class. The wires of the path are
long (an ``AO21x1`` with 155 ps on its input wire), so the placement of
the engine's requester against the centre stage differs from that run's.
The worst hold at FF is slice 6's strip request registers.

The placement was run again in a copy at 6 threads (``place.tcl`` on the
same ``scan.odb``, as run top-sram-grid's thread count) and read exactly
the same -179.70 ps and -112.43 ns, so the thread count does not explain
it. A probe of that path's cells on the copy's ``place.odb`` (placement
parasitics, a ``/var/cache`` script) gives their places:

.. code-block:: text

   arrival (ps)  x (um)  y (um)  pin
      80.1        centre          g_slice[0].u_centre_request.req_banks[5] QN
     262.0       368.7   157.9    _29671_/A
     470.5                        u_engine_grant.g_bank[5].u_arbiter/_141_/Y
     599.5       381.2   230.8    place34517/A
     831.6       690.6   249.5    _42640_/A        (OR2, east column)
    1066.2       692.4   248.7    place34093/Y
    1257.0       426.6   217.1    _42752_/B        (AO21 into req_data[31])

The grant leaves the centre stage for the east column, where ``_42640_``
drives the select of 64 ``OA211`` cells that stand beside the L2 engine's
data, and each bit comes back some 265 um to the engine requester's head
register in the centre group. The select's round trip of about 530 um is
the miss. Which change since run top-sram-grid moved that multiplexer east
(the gated RTL's enables or the owner labels that ``regions.tcl`` gives a
cell driving both the centre and the L2 engine) was not traced.

The tree
--------

The stage's own report, on global-route wires, puts the port registers of
``clk`` within 30 ps of their mean (857.0 ps at SS, 462.9 ps at FF) and
each slice's registers within 14 ps of the top's boundary registers. A
probe on ``clock_tree.odb`` with placement parasitics (a ``/var/cache``
script, not a flow report, so its absolute figures are not comparable with
the stage's) reads the top's 3,265 gated registers at a mean of 1054.7 ps
at SS (median 1062.4, 90th percentile 1096.7 ps) and its 1,767 free
``clk`` registers at 1026.3 ps (median 1010.2, 90th percentile 1071.8 ps),
so the gated registers come about 28 ps later on average. Each gate hangs
on its tap's net, and its registers get the gate's own delay (about 100 ps
at SS) and the builder's tree below it in place of the tap's cluster tree.

Detailed route
--------------

``make NUM_CORES=14 detail-route-top`` ran from 05:48 to 07:12 UTC (84
minutes, its first 25 beside the placement copy). The router's markers by
pass were 22,535, 6,201, 5,268, 1,355, 655, 460, 327, 257 and 129. Of the
last 129 (65 end-of-line keep-out, 25 shorts, 16 end-of-line spacing, 15
metal spacing, 8 cut spacing), 120 lie in x 300 to 350 um, y 150 to
200 um, bank 4 and 5's logic column, where run top-sram-grid's markers
were too. On the extracted wires before the ECO (``eco_before.txt``):

.. code-block:: text

   tns max -186889.06
   wns max -185.27
   ss hold  clk   1.98
   ff hold  clk -12.95
   _37246_/B1   320.00  682.92 -362.92 (VIOLATED)   worst slew at SS

ECO
---

``make NUM_CORES=14 final-top`` ran from 07:12 to 08:54 UTC (102 minutes).
Its clock-slew fix upsized 11 leaves and split 4 (``clk_register_tap_2``
read 234.1 ps at SS before it), and its hold rounds left 123 endpoints
without setup room to pad. Its route of the changed nets went 26,132,
8,874, 7,750, 2,582, 1,746, 1,288, 987, 819 and 747 markers by pass; 746
of the last 747 lie in x 300 to 350 um, bank 4 and 5's logic column. On
its extracted wires (``eco_after.txt``):

.. code-block:: text

   tns max -86555.99
   wns max -836.54
   ss hold  clk  -33.24        ff hold  clk  -30.31
   ff setup clk -315.98
   _32127_/C1     320.00 1674.97 -1354.97 (VIOLATED)
   wire39892/A    320.00 1639.99 -1319.99 (VIOLATED)
   place37871/A   320.00 1454.19 -1134.19 (VIOLATED)

TNS fell from -186.9 to -86.6 ns, but WNS went from -185.27 to -836.54 ps
and FF setup failed, on a few nets whose slew passed 1 ns. Those nets were
not traced. As in run top-sram-grid, the ECO legalizes every cell again and
routes every changed net through bank 4 and 5's column, and this time that
cost far more.

Own checks on the final netlists
--------------------------------

Run from the final views after ``make -j4 NUM_CORES=3 gds-top
views-final-top`` (08:54 to 08:56):

.. code-block:: text

   tests/bist/run.sh netlist                CHECK PASS bist_netlist (4 runs)
   tests/xcheck/run.sh top-netlist          CHECK PASS, 0 unknowns
   tests/xcheck/run.sh slice-netlist        CHECK PASS, 0 unknowns
   make check-scan-top                      CHECK PASS, 21 chains, 170 to 5,564 flops, 0 failing
   make check-slvt                          top 0.00%, slice 2.90%, design 2.59% (PASS)
   tests/slices_off/run.sh netlist          CHECK FAIL slices_off_netlist: 1824 unknown values
                                            at top flops or outputs in cycle 1, isolation 1
   make check-clocks                        port registers at SS spread 46.4 ps (FAIL, 30),
                                            at FF 25.6 ps (PASS); boundary offset FAIL
                                            (hsu_slice_ss.latency missing in the placed views)

The slices-off failure is new with the top's clock gates. Every unknown is
a register behind a gate (the centre requesters' ``skid_banks`` and
``skid_data`` first), and the run gives a random start to the flops that it
finds by name (5,184 of 5,206) but not to the latch inside each ``ICGx``
cell. Whether the latch's unknown start alone explains it, or a gate
enable that the unknown slice outputs reach, was not traced; the RTL run
of the same check passes. The clock check's boundary offset read the
slice's latency beside the placed views that ``SLICE_LIB`` named by
default, where none is written, so it failed without a figure. The
Makefile now gives the top's clock check the final views' folder
(``SLICE_TREE_VIEWS``), and ``scripts/clock_report.tcl`` run so on the
final database reads the boundary offset at 18.1 ps at SS and 23.9 ps at
FF (both pass, 30 ps) and the port-register spread as before.

The first whole ``signoff run`` (``-j 8``, started 08:56 beside these
checks) was stopped by the kernel for memory at 08:59, after design, bench,
coverage, equiv, structure, crossings and placement had passed; its yosys
processes held about 11 GB each. It was started again alone at ``-j 6`` at
09:08, and the flat timing and idle-power runs that had started were
stopped so that it has the memory.

Sign-off
--------

``signoff run signoff/hsu_top.toml --record -j 6``, alone from 09:08 to 10:48 UTC (100 minutes, drc's 548 windows the last 45).
Its failing items, from its log (each now a row of ``signoff/pending``):

.. code-block:: text

   FAIL  slack        46 of 63 items passed
     setup/func/SS   -0.83654 ns, g_slice[7].u_centre_request.req_data[23] to
                     g_bank[0].u_bank.u_ram/wd_in[23]; 1487 of 13377 endpoints, 81.69 ns in all
     setup/func/TT   -0.53801 ns, same path; 10 endpoints
     setup/func/FF   -0.32895 ns, same path; 7 endpoints
     hold/func/SS    -0.033241 ns, g_slice[6].u_centre_request.skid_data[11] to
                     g_slice[5].u_centre_request.skid_data[14]/SI; 1 endpoint
     hold/func/TT    -0.029056 ns, same path; 12 endpoints
     output_setup/func/SS  -0.087675 ns, g_slice[1].isolate_q to dc_wr_data[166]; 72 of 1827
     (func_off and shift read the same)
   OPEN  electrical   slew/func/SS 743 pins over, worst _32127_/C1 1.675 ns (136 at TT, 114 at FF)
   OPEN  lvs          shorts: 84, VDD to net37831 among them
   OPEN  ir           drop/VDD 2.4411 % at input306, drop/VSS 2.8468 % at clk_register_root,
                      drop/VDD_SW 1.5702 % at g_slice[3].u_slice
   OPEN  routing      4 of 30 items passed: the ECO route's markers by rule and layer
   OPEN  clocks       port_skew/func/SS/clk 0.060152 ns, u_l2_engine.rsp_open early; 2 of 388
   OPEN  drc          rule/M4.S.2 34, M4.AUX.3 2, M4.S.1 2, M5.S.2 4, M6.S.2 4,
                      V4.S.1-2-3 4, V6.S.1-2-3 1, at x 334 to 348 um
   FAIL  faults       slices_off_cut_clamp: the command fails without the fault
   SIGNOFF FAIL hsu_top (not signed off): 22 passed; failed: slack, faults;
     open: routing, ir, drc, lvs, clocks, electrical
   PASS  design, bench (16), coverage, mutants, gatesim (24), equiv, crossings (11),
         structure, placement, grid, macros, corners, power, sdc, constrained, exceptions

Against run top-sram-grid the top is worse on setup at every corner, on
hold and slew, and on routing, and better on VSS IR (2.85% against 3.85%).
The worst setup path is the ECO's: -185.27 ps on the detailed route's
wires before it. The gate for detailed route was missed at the route
stage (-257.88 ps); the run went on to the ECO and sign-off because the
RTL mends needed a routed top signed off again, and this is that record.

Not run
-------

- Flat timing and the idle-power and combined-IR checks on this top: they
  were stopped when the first sign-off ran out of memory, and there was no
  time for them after the second.
- The cause of the ECO's 1 ns slews and of the placement's engine path
  was read only as far as this record says.
