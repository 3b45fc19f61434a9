Top with its strap ends taken back from the slices' pin edges, on the routed slice's views (top-strap-ends)
=========================================================================================================

The top was built again from its floorplan in a build folder of its own
(``TOP_BUILD=build/flow_top_c``, synthesis and floorplan copied from run
top-flush-centre), on the RTL of 19c5279 and the slice of run
slice-eco-trims. Unlike run top-flush-centre, every stage from the tree on
took the routed slice's final views, which are the Makefile's default
(``SLICE_TREE_VIEWS`` not set), so the run is what ``make`` builds from the
committed files. Grid and placement ran at 4 and 6 threads, the tree, repair
and route stage at 6, the detailed route and the ECO at 14. Once the ECO
had ended, the folder took the place of ``build/flow_top`` for its GDS,
views and sign-off.

Changes since run top-flush-centre
----------------------------------

Each comes from a cause read in run top-flush-centre's detailed route or
its first whole sign-off run:

- ``flow/hsu_top/grid.tcl`` takes the top's M5 strap ends back 1.5 um and
  its M7 strap ends 3.0 um from every slice edge, with the vias that land
  on the removed part (62 M5 and 28 M7 ends on each of VDD and VSS, 12 vias
  on each). 1,363 of the 2,054 markers of run top-flush-centre lay in the
  micron along those edges. ``check_power_grid`` passes on VDD, VDD_SW and
  VSS. A first version that also removed the lower vias of the stacks left
  M3 pieces unconnected (PSM-0069) and was corrected before the run.
- The register tree's root net is ``clk_register_root_net``, no longer the
  name of its driving buffer (16daeb4).
- The ECO joins do-not-touch cells to the supplies (16daeb4), takes no BUFx2
  or BUFx3 in its repair (d2772c8), and pads a hold miss at a slice pin
  ahead of the pin's own port buffer (cec9f8c).
- The final database is read again from the ECO's DEF with the routed
  slice's abstract (``flow/hsu_top/final_abstract.tcl``, 16daeb4).
- The detailed route and the ECO's route are bounded at 8 passes (3ef6461).

Placement, tree and route stage
-------------------------------

Placement repeats run top-flush-centre's exactly (WNS 0.00 with ideal
clocks, 137,052 um2 with the macros, 55%). After the tree's repair, with the
routed slice's views, WNS at SS is -67.43 ps (-68.54 ps on the route stage's
views in run top-flush-centre). The route stage's global route has no
overflow; on its wires WNS at SS is -82.22 ps (TNS -20.85 ns), hold at FF
+2.19 ps, and 65 pins pass the 320 ps slew limit. The worst endpoints are
the L2 engine's FIFO head and bin registers (-82.22 ps) and the BIST fail
flags (-72.71 ps). This is worse than run top-flush-centre's -66.65 ps on
the route stage's slice views; the paths were not compared one by one.

Detailed route
--------------

``make TOP_BUILD=build/flow_top_c NUM_CORES=14 detail-route-top``
(01:12 to 02:04 UTC on 2026-12-23). A first start at 10 threads was killed
by the out-of-memory killer at the start of its second pass, while two flat
timing sessions of about 18 GB each ran beside it; they were stopped and the
route started again alone. Markers after each pass:

.. code-block:: text

   pass     0      1      2     3    4    5    6    7    8
   markers  19910  4588   4068  405  86   66   66   3    0

The route ends clean, where run top-flush-centre's stalled at about 1,270
markers from its ninth pass.

ECO
---

``make TOP_BUILD=build/flow_top_c NUM_CORES=14 final-top`` (02:04 to about
03:03 UTC). On the detailed route's extracted wires it read -82.22 ps at SS
(TNS -30.23 ns) and -14.66 ps of hold at FF, against -81.00 and -50.33 ps
in run top-flush-centre. Its repair put 276 buffers on 296 nets, none of
them BUFx2 or BUFx3, and three BUFx2 on failing paths became BUFx4f. Hold
padding took 45 endpoints in three rounds, none left without setup room.
The supplies were joined on every cell (4,984 do-not-touch cells among
them). Its route, bounded at 8 passes, left 41 markers (22,050 after the
first pass), all in the bank logic at x 333 to 348 um, y 204 to 210 um,
11 of them shorts. On the extracted wires after it (``eco_after.txt``):

.. code-block:: text

   tns max -12158.01
   wns max -86.32
   worst slack min 6.58
   ff hold: clk 6.58    ss hold: clk 30.75

Its port-register report shows the register tree at SS 120 ps faster on
extracted wires than on the route stage's estimate (mean 729.7 against
849.4 ps), with 263 of 1,731 port registers more than 30 ps from their
mean at SS and none at FF; the balance at SS was not worked on.
``final_abstract.tcl`` then read the DEF again with the routed slice's
abstract: 406,940 components, 53,144 nets, 3 special nets and 4,144 pins,
as the DEF lists.

GDS, views and the final netlist's simulations
----------------------------------------------

The folder then became ``build/flow_top`` and ``make -j4 NUM_CORES=3
gds-top views-final-top`` wrote the GDS (199 MB) and the three views, one
corner a session (03:03 to 03:06 UTC). The FF view's session read -12.30 ps
of hold, one corner loaded, against the ECO's +6.58 ps with both loaded;
sign-off below passes hold. The input checks of the top's Liberty keep the
writer's values on every input, as in run top-flush-centre.

On the final flat netlist (``build/flow_top/views_final/hsu_top.v``):

.. code-block:: text

   tests/slices_off/run.sh netlist   CHECK PASS slices_off_netlist
     FIGURE slices_off_unknowns 0, slices_off_state_elements 5213, slices_off_clamp_pins 2344
     HANDSHAKE POWER_UP pwr_sw_en rose at 9929.0 ns, pwr_sw_good rose at 10132.0 ns,
               isolation released at 10156.0 ns
   tests/bist/run.sh netlist         CHECK PASS bist_netlist
     4 runs: a clean store twice, a stuck bit in bank 0, and one in banks 1 to 7,
     each failing exactly the banks that hold it

Sign-off
--------

The sign-off run left out drc, mutants, coverage and faults to fit the
session (``signoff run signoff/hsu_top.toml -j 12 --only ...``, to
``build/signoff/hsu_top_partial``, 03:06 to 03:31 UTC), so it is no
sign-off and was not recorded in ``runs/signoff.csv``. It ended in SIGNOFF
FAIL with 11 checks passed:

.. code-block:: text

   PASS  lock, size, design, placement, bench, corners, constrained, exceptions,
         sdc, levels, goals; rtl, equiv, gatesim (24 of 25), grid, parasitics,
         power (162.41 mW) and macros pass all their items but the pending rows
         of run top-flush-centre that no longer fail
   slack      setup/func/SS -0.086325 ns, 665 of 13,332 endpoints, 11.67 ns in all;
              hold passes at every corner (hold_slack_ns 0.004978)
   ir         VDD 2.7925 % at clk_trunk_3, VSS 2.981 %, VDD_SW 1.6089 %
   clocks     port_skew/func/SS 0.063208 ns (slice 4's clock_on_q); slew/TT 74.293 ps, 22 pins
   electrical slew/func/SS 713 pins over, worst 0.4648 ns
   routing    41 router markers; 27 shorts: VDD to the obstruction of g_slice[k].u_slice on M6
   lvs        7 shorts: VDD to VSS to the inside of g_slice[0].u_slice to the inside of
              g_slice[1].u_slice, and the router's shorts
   structure  l2_req_addr[2:0] constant; crossings: 102 crossings with no entry

By class at SS: response registers -86.3 ps (4 endpoints), SRAM inputs
-82.3 ps (42), slice input pins -80.8 ps (301), the engine and its centre
registers -52.9 ps (106), BIST fail flags -38.4 ps (3), centre request
registers -37.0 ps (208), crossbar owners -11.6 ps (1).

The structure and crossings failures were the configuration's: the three
low address bits are zero by the interface, and the top had no crossing
entry. With an allow entry and six crossing entries (16e5201) both checks
pass on this netlist (``--only crossings,structure``).

The routing and lvs shorts were read to their cause: the top's copy of the
slice abstract has no M6 obstruction, so pdngen ran the core grid's M6
straps across every slice (48 VDD and 44 VSS crossings), over the slices'
own M6. The final database, with the routed slice's own abstract, let
sign-off see them. grid.tcl now cuts those straps at the slices (16e5201);
tried on this run's floorplan, no core M6 shape is left over a slice and
``check_power_grid`` passes on all three nets. The top has not been built
with it. This also holds for run top-flush-centre, whose lvs shorts had the
same cause among others.

Combined static IR at 1.25 times the peak workload (``scripts/combined_ir.py``
on the slice's sign-off of run slice-eco-trims and this partial run):

.. code-block:: text

   slice 12.599 mW over 1151 ns, top macros 147.386 mW over 1151 ns, so 46.596 mW in the SRAMs
   FIGURE ir_drop_pct_VDD 3.491 3 FAIL
   FIGURE ir_drop_pct_VDD_SW 3.292 3 FAIL

Flat timing did not run on this database: a flat session holds about
18 GB, and none fitted beside the session's other runs.

.. image:: images/top_strap_ends_final.png
   :width: 700
   :alt: hsu_top after the ECO of run top-strap-ends: slices with their grid, SRAM pairs, coloured bank and slice groups, the centre stage in grey, and the east column

Faults
------

``signoff run signoff/hsu_top.toml --only faults`` on this run's files
(03:42 to 03:48 UTC): all eight of the top's faults are caught, among them
the strap-pitch patch on the changed settings and the cut clamp on the
routed top's flat netlist, which errored in run top-flush-centre's sign-off.
Their two pending rows are removed.

Flat timing
-----------

``make -k -j2 NUM_CORES=1 build/flat_timing/func.SS.log
build/flat_timing/func.FF.log`` on this run's final views, with the routed
slice's netlist and SPEF under every instance (03:41 to 04:10 UTC, about
18 GB a session). Every net was annotated and ``read_spef`` gave no message;
the chain multicycle was set through the 32 slice scan inputs.

.. code-block:: text

   FIGURE flat_func_ss_setup_wns_ps -118.6    FIGURE flat_func_ss_setup_tns_ps -41774.8
   FIGURE flat_func_ss_hold_wns_ps 28.3       FIGURE flat_func_ff_setup_wns_ps 108.2
   FIGURE flat_func_ff_hold_wns_ps -5.5       FIGURE flat_func_ff_hold_tns_ps -10.9
   FLAT into slices setup -118.6 ps at g_slice[1].u_slice/u_input.in_zpass[12]$_DFF_P_/D (SS)

Against the two levels' own sign-off: hold at FF reads -5.5 ps flat where
the top passes with +4.98 ps and the slice with +1.49 ps, about 10 ps
apart, near the 4 to 6 ps by which hold inside a block reads worse flat.
Setup at SS reads -118.6 ps flat against -80.8 ps for the same class at the
top (a slice's input pin). The flat path was read: the port's input delay
counts from the register tree's late arrival (764.0 ps, plus 500 ps) and the
slice's input register is captured at an early 654.4 ps with no
reconvergence credit, so the 5% derate falls on both whole clock paths; the
top times the same path only to the slice's pin, against the view's setup
value. The part of the 37.8 ps that each of these takes was not separated.
The func_off and shift sessions did not run.

The same path shows a weakness of the ECO's new hold padding: at slice 1's
``rz_zpass[12]`` pin it put three HB1xp67 ahead of the port buffer, one in
each round, and the first takes the port's long wire at 334 ps of slew,
so the three add 145.7 ps at SS where the padding's table counts 35 ps
each. Hold at FF is met, but the 301 slice input pins that miss setup at SS
(-80.8 ps, against -23.0 ps in run top-flush-centre) come from it. The
padding needs the cell's delay at its real input slew and one sized cell
in place of a stack; that is for the next top ECO.
