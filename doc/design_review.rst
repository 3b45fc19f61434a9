Design review
=============

The plan was reviewed before design work by reading and arithmetic against the
requirements, and a second review added the cases SR-1 to SR-6. After the
first placements the floorplan was revised from the recorded runs, which added
DR-13 to DR-25, the first global routes added DR-26 to DR-28, and the first
placed top and the slice's detailed route added DR-29 to DR-34. Each row gives
the failing case, the fix now in the plan or the interface note, and the test
or run that covers it. Bench runs are named by their plusargs and layout runs
by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A registered ``ready`` input is seen a cycle late, so an output
       register sends a value twice or drops one, or the port runs every
       other cycle.
     - serious
     - Where the slice sends, the ``ready`` pin drives the output flops' load
       enable through one mux level. Where it receives, ``ready`` comes from
       a flop and a two-entry buffer keeps the late transfer.
     - Bench ``+test=backpressure +seed=11`` (eight ``ready`` patterns on
       ``pm_``, ``dc_rd``, ``dc_wr`` and ``l2_req``: always high, low for 120
       to 240 cycles, alternating, 10%, 50% and 90% at random, and bursts,
       with hold assertions on every top port) and ``+test=workload`` (128.00
       samples per clock). Passes.
   * - DR-2
     - A younger quad on a beat skips its read and finds its forwarding
       source gone, or is forwarded from a quad that computed no values.
     - serious
     - The S2 writer table. A matching younger quad takes the youngest
       writer's beat from S4 or from S5, S6 or the write buffer, and quads
       that do not write are never matched.
     - Bench ``+test=hazard +seed=12`` (same-beat pairs at gaps 1 to 20, latency 1 to 16, no-op older quads, model cases P1 to P8) and the pipeline model. Passes.
   * - DR-3
     - The first bank map put every 4 x 2 tile block in one bank, so a large
       primitive's misses queued at one arbiter.
     - serious
     - Bank ``{ty[1]^ty[0], tx[3:2]^tx[1:0]}``.
     - Bench ``+test=sweep +seed=13`` (4 x 2 block sweep, 126.40 samples per clock with writer pairs, at most one cycle a quad plus one a pair). Passes.
   * - DR-4
     - A clean entry of bin 0 is hit by a quad of bin 1, and a quad accepted
       during a fill misses on a word not yet filled.
     - serious
     - ``ctl_flush`` writes back and invalidates every entry, and the slices
       take no quad until the fill or clear has finished.
     - Bench ``+test=bins +seed=14`` (bin 1 reuses bin 0's cached tiles, quads offered through write-back and fill). Passes.
   * - DR-5
     - A dirty-victim miss sent its write-back first and took 7 cycles, 8
       with the spare repeater register.
     - moderate
     - The read goes first and the victim waits in the write-back register.
     - Bench ``+test=miss +seed=15`` (clean and dirty victims, miss at most 7 cycles over a hit) and the message model. Passes.
   * - DR-6
     - ``rst_n`` alone left old depth-cache responses and reran the APB
       command.
     - serious
     - The partners reset with ``rst_n``; a command cut off by it is reported
       as aborted and not rerun.
     - Bench ``+test=core_reset +seed=16`` (``rst_n`` alone in mid-traffic and mid-fill, access in the first cycle after) and ``+test=backpressure +seed=11`` (``rst_n`` alone while stalled ports hold transfers, a ``CLEAR`` whose access starts as ``rst_n`` is released, and a stall on every port's first transfer after each reset). Passes.
   * - DR-7
     - ``presetn`` alone during BIST corrupted its configuration and lost the
       next command.
     - serious
     - The ``clk`` side copies the command on acceptance and returns a
       synchronized busy level; a command while busy gets ``apb_pslverr``.
     - Bench ``+test=apb_reset +seed=17`` (``presetn`` alone during BIST and a fill, commands in the release cycle). Passes.
   * - DR-8
     - In shift, a scan flop drives isolation, the rail or the slices' reset.
     - serious
     - ``test_mode`` forces them safe, and the shift mode holds it.
     - ``make check-test-mode`` on the RTL: six sequencer states in shift, capture and functional mode. Passes. The scan shift through every chain from random flop state passes on the stitched netlists (``make check-scan-top``, 21 chains in 289 s, run top-scan-shift); on the final netlists it runs under ``make signoff``, not yet run.
   * - DR-9
     - Port budgets had no clock reference and left nothing for the clock's
       trip across the top.
     - serious
     - Budgets count from the mean clock arrival, the top's tree brings the
       slices' registers within 30 ps of its own, and each row keeps 40 ps.
     - Sign-off timing and clocks at the top, and flat timing across the levels. Not run yet: the top is placed only (run top-provisional, WNS -384 ps before the isolation fix).
   * - DR-10
     - The slice's flops alone exceed the area first planned for the whole
       slice.
     - serious
     - The outline is sized from the flop count and the first synthesis.
     - First synthesis counts in runs/ (77,645 ORFS cells at 8 entries without synthesis clock gating, 54,313 with it) and the floorplan check at 58% (slice placed at 58%, run slice-clock-gating). Passes the floorplan check; the cell count is above the 48,000 ceiling, listed as open.
   * - DR-11
     - The spine could not carry the crossbar past the SRAMs.
     - serious
     - A spine of about 70 um.
     - Top global route with no overflow. Fails so far: 137,991 on the provisional floorplan (run top-provisional).
   * - DR-12
     - The top outline was 1.8:1.
     - moderate
     - The east column's width sets 2:1.
     - Floorplan check in CI (``make check-top``): aspect ratio 2.000. Passes on the provisional floorplan.
   * - SR-1
     - On power-up a slice leaves reset and takes a held quad while its
       ``rz_ready`` is still clamped, so the quad is applied twice, or a
       miss's store read is lost behind the clamp and the slice hangs.
     - serious
     - ``ctl_flush`` is held from before the slice reset is released until
       after isolation is released, and a slice leaving reset with
       ``ctl_flush`` high keeps ``rz_ready`` at 0.
     - Bench ``+test=power +seed=18`` (quads held offered through power-up, each taken once, no hang). Passes.
   * - SR-2
     - At a bin change the L2 engine's first read of a word wins the arbiter
       ahead of a slice's last flush write to it, and the update is lost.
     - serious
     - A slice counts as flushed only when ``ctl_flushed`` is 1 and its
       strip and centre request registers are empty.
     - Bench ``+test=storm +seed=21`` (model case M1: every slice's last flush write to one bank ahead of the engine's read) and the message model. Passes.
   * - SR-3
     - A store or power-down command issued while the slices are off waits
       for ``ctl_flushed`` levels that the clamps hold at 0.
     - serious
     - Isolated slices count as flushed; ``POWER_DOWN`` while off completes
       at once.
     - Bench ``+test=power +seed=18`` (store commands and ``POWER_DOWN`` while off) and the slices-off run. Passes.
   * - SR-4
     - A second command written at once sees ``busy`` still 0 through the
       synchronizers, and is lost without an error.
     - serious
     - ``busy`` includes the ``pclk`` side's own request flop.
     - Bench ``+test=apb_reset +seed=17`` and ``+test=registers +seed=19`` (a second command in the access right after the first sees ``busy``). Passes.
   * - SR-5
     - Depth-cache addresses cover one bin, so bin B's expanded beats
       overwrite bin A's at the same ``{tile, quad}``.
     - serious
     - ``dc_bin`` qualifies every depth-cache address and changes only while
       the slices are flushed.
     - Bench ``+test=bins +seed=14`` (``dc_bin`` changes only inside a store command with no write owed). Passes.
   * - SR-6
     - After ``rst_n`` the slices take quads although the store holds a
       partial fill or older summaries.
     - serious
     - ``store_valid`` is cleared by ``rst_n`` and the slices are held until a
       fill or clear completes.
     - Bench ``+test=core_reset +seed=16`` (no quad taken after ``rst_n`` until a fill or clear completes). Passes.
   * - PM-1
     - Found by the pipeline model. A younger quad reaches S2 while its
       youngest matching writer is in S4. Naming the Q2 slot to the writer is
       then too late, the writer leaves S4 without filling it, and the slice
       hangs.
     - serious
     - S4 writes the new slot in that same cycle.
     - Pipeline model (counterexample with the rule off) and bench case P1 in
       ``+test=hazard +seed=12``. Passes.
   * - PM-2
     - Found by the pipeline model. The plan states no stall at the store,
       read or output ports, so a request, a read, a write or a pass mask is
       lost when the port is still full.
     - serious
     - S1 stalls on a miss while ``st_req`` is full, S2 on a read while
       ``dc_rd`` is full, and S3 to S6 while the pass-mask register or the
       write buffer is full.
     - Pipeline model and bench cases P2 to P5 in ``+test=hazard +seed=12``.
       Passes.
   * - BF-1
     - Found by the bench. A buffered write of a beat was retired when a
       younger writer of the beat was classified, and that writer then wrote
       nothing, so the next quad read the beat while the buffered write was
       still waiting: a read and a write of one address in one cycle.
     - serious
     - A buffered write is retired only by a younger buffered write of its
       beat.
     - Bench ``+test=hazard +seed=12`` (a write held at the port while a
       writer that changes nothing takes its beat, then a quad that needs the
       beat), and the slice's own assertion. Passes.
   * - DR-13
     - The slices block M1 to M6, so a top route cannot turn over a slice,
       and the first floorplan packed the 616 ``dc_`` crossings of a column
       beside the slice's ``dc_`` pins, moving pins up to 15 um off their
       slice pin (run top-124, 149,629 of overflow).
     - serious
     - The 439 crossing pins stand 192 nm apart along the slice's spine
       edge. Each top pin is on the M7 track nearest its slice pin, the
       column partner's on the next track east, and jogs are made in the
       spine.
     - Top floorplan, which stops on a crossing pin off its track
       (fault ``top_strap_pitch``), and the top's global route with its
       congestion by region (run top-spine).
   * - DR-14
     - About 70 crossing pins a slice would sit under the top's M7 straps,
       with no straight route.
     - serious
     - A crossing pin takes a slot only where its track and the next are
       clear of the straps. Spine-only pins take the slots under them.
     - Slice floorplan (553 clear slots of 639, run slice-slot-pins) and the
       top floorplan's strap test (fault ``top_strap_pitch``).
   * - DR-15
     - Port buffers in the 6 um edge margins would draw about 1 mA through
       a long channel strap, far from VDD.
     - serious
     - North and south port buffers sit in the spine beside the slice pin
       edge, and the margins have no rows.
     - Top floorplan (rows start at the slices) and the floorplan check's
       margin keep-outs (fault ``cell_in_margin``); the top's drop on VDD in
       its sign-off run.
   * - DR-16
     - The placer gathered every bank's multiplexer in the middle of the
       spine (run top-124), and regions given after global placement made
       the overflow worse (run top-place-regions).
     - serious
     - Each bank's logic goes beside its SRAM and each slice's spine logic
       beside its pin edge. The members are moved into their boxes after a
       first global placement and held there while a second one places the
       rest, because the placer diverges on the regions themselves.
     - Top placement's region report and global route (run top-spine).
   * - DR-17
     - A 70 um spine leaves 1,640 tracks on M4 and M6 through an SRAM for
       1,385 crossbar nets.
     - serious
     - The spine is sized from the crossbar, now at most 55% of the router's
       tracks at an SRAM's cut (DR-27).
     - Top floorplan (1,313 nets, 101.79 um spine, die 727.488 x 363.690 um)
       and the top's global route through the SRAMs (run top-region-spread).
   * - DR-18
     - On a macro tree the slices were clocked too late to cover their
       insertion, and hold repair stopped at 9,575 buffers (run
       top-clock-tree-views).
     - serious
     - A trunk along the spine feeds each column's two slice gates from a
       tap at equal wire length from the port, and the register root from
       its centre. The register root is delayed behind the slices by the
       slice's port-register latency, and the SRAMs hang on the register
       tree's leaves.
     - The top's clock tree stage, which prints both sides of every slice
       boundary at SS and FF on ``clk`` registers, and the hold buffers
       after the tree (run top-clock-trunk: within +5.4 ps at SS and
       +11.0 ps at FF, 307 hold buffers).
   * - DR-19
     - A heavily loaded delay chain scales from SS to FF unlike the slice's
       tree.
     - moderate
     - The lead is built of single-load stages, each LVT or RVT, whichever
       leaves the worse corner nearer, since the slice scales by 0.51, an
       LVT stage by 0.52 and an RVT stage by 0.46.
     - The top's clock tree stage at FF (run top-clock-trunk) and sign-off
       hold at FF.
   * - DR-20
     - A register on the bank's read data would make a miss usable only at
       exactly 7 cycles.
     - moderate
     - The bank keeps only a read-owner register and the read data goes
       straight to the per-slice response registers.
     - Bench ``+test=miss`` (miss at most 7 cycles behind a hit). Passes.
   * - DR-21
     - After the slice's tree the worst endpoints were the enables of the
       synthesized gates, about 166 ps ahead of their flops, and the skew
       was 134.1 ps (run slice-first-pass).
     - serious
     - Large synthesized gates are split by location, each gate's subtree
       is taken out so that it drives its flops itself, and the delay goes
       back as a chain ahead of its clock pin. Registers on port paths are
       held within 30 ps of their mean.
     - Slice clock tree stage report and the slice's sign-off timing and
       clocks checks (run slice-slot-pins).
   * - DR-22
     - OpenSTA passes no edge through a gate held open, so shift paths
       behind gates were untimed in the flow.
     - serious
     - The flow leaves ``scan_en`` free in its repairs, so shift paths are
       timed through the gates and get hold repair at FF. The slice's chains
       are stitched after its tree, leaf by leaf, with a lock-up latch on the
       launching leaf wherever a chain changes leaf.
     - Sign-off hold in ``shift`` at FF at both levels. Scan hold buffers
       in the slice's repair, 10 against 4,904 (run slice-scan-leaf).
   * - DR-23
     - In ``func`` the far columns' chain ends reach ``scan_out`` at the
       catch-all 400 ps budget and missed by 484 ps.
     - moderate
     - Outside shift every chain end holds its ``scan_out`` low (an AND with
       ``scan_en`` in the RTL for the chains through the slices and at the
       stitch for the top's own), so ``func`` has no path to the port.
     - Sign-off timing in ``func``, and the bench (16 of 16 items pass on
       the change).
   * - DR-24
     - The top's shift simulation took 4 h 27 min in Icarus.
     - moderate
     - A compiled simulation of the same netlists and chains.
     - The shift check's own time, in the run record of the full build.
   * - DR-25
     - M5 tracks lie at 12 + 48n nm and M7 tracks at 16 + 64n nm, so no pin
       is on both.
     - moderate
     - Crossing pins are on M5 tracks every 192 nm, within 4 nm of an M7
       track once the slice's x origin is a multiple of 1.728 um, and are
       reached through an M6 landing.
     - Top floorplan (slices on the 1.728 um grid) and the top's detailed
       route and DRC.
   * - DR-26
     - With the global route's range M2 to M7 and slice views that block M1
       to M6, the router also took M7 away over every slice, so the crossings
       met no capacity on M3, M5 or M7 there (367,111 overflow, M7 at 5.98%).
     - major
     - The top's global route runs up to M8 with no capacity on M8. Every
       guide and every signal wire must end at M7.
     - Run top-m7-range (M7 resources 2,838,586 before and 4,122,802 after,
       overflow 54,259 on the same placement, no guide above M7). The guide
       check in the global route stages and the wire check in the detailed
       route. Up to M8 the router still blocked 5 of the 9 M7 tracks of a
       gcell over any macro that obstructs M6, so the top takes the slice by
       a copy of its LEF without that obstruction and obstructs M6 over each
       slice itself. Run top-slice-m6: M7 resources 4,844,187 to 6,602,757
       and overflow 1,331 to 18 on the same placement.
   * - DR-27
     - The spine was sized for the crossbar at 65% of the raw M4 and M6
       tracks through an SRAM, and the router's adjustments, the straps and
       the SRAMs' pin access leave fewer. Global route overflowed over the
       SRAMs and in the spine.
     - major
     - The spine is sized so that the crossbar takes at most 55% of the
       tracks that the router is given at an SRAM's cut, and the die grows
       at about 2:1.
     - The top floorplan's printed track count, which fails above 55% (fault
       top_spine_raw_tracks), and a top global route with no overflow over
       the SRAMs or in the spine. Run top-spine-tracks: 2,473 tracks, 54.9%,
       104.49 um; global route 4,123, of it 1,466 over the SRAMs (1,316 over
       one bank's SRAM) and 544 in the spine, so not yet met. Run
       top-region-spread, counted without grants: 2,388 tracks, 55.0%,
       101.79 um; global route 1,331, of it 10 over the SRAMs and 4 in the
       spine.
   * - DR-28
     - After global route the slice's worst paths ran from ``pm_ready``,
       which arrives 700 ps into the cycle, through the pass-mask buffer's
       pointers (-55.09 ps at SS, run slice-slot-pins).
     - moderate
     - Each ready input only enables its port register and fills or drains
       one skid register behind it, so every buffer and counter behind the
       port starts from a register.
     - The slice's sign-off timing in ``func`` at SS, and bench
       ``+test=backpressure +seed=11``, which stalls ``pm_ready``,
       ``dc_rd_ready`` and ``dc_wr_ready`` in every pattern and
       ``st_req_ready`` by bank contention at the spine. The bench passes on
       the skid registers.
   * - DR-29
     - On the placed top a bank's arbiter decided in the same cycle whether a
       requester on the far side of the spine freed its request register, so
       the path crossed the spine twice (-202.95 ps at SS, ideal clocks, run
       top-place-views).
     - serious
     - Each requester's request register is freed by its own replica of the
       eight arbiters beside it (``hsu_grant_replica``), fed by every
       requester's registered bank lines. Grant cycle and order are
       unchanged, so responses stay in request order. After run
       top-port-timing left every crossbar leg across the spine at -217 to
       -248 ps, every requester's arbitrated register, replica and response
       register moved to a stage at the spine's centre, behind a strip
       register beside each slice that takes the miss's spare cycle in
       place of a bank input register (plan, Spine centre).
     - RTL assertions ``grant_follows_banks`` and
       ``engine_grant_follows_banks`` in every bench run (a replica that
       ignored one requester failed 10 of the 12 runs). The bench's
       miss-latency check (miss 17 against hit 11 cycles with the centre
       stage, within 7) and ``+test=workload`` (128.00 samples per clock).
       The message model was not rerun on the centre stage, which adds a
       register to the in-order request channel and changes no message.
       Run top-spine-centre: the crossbar's legs within 6 ps at placement
       with ideal clocks, and at -69.28 ps (grant) and -68.31 ps (centre
       register to an SRAM) on global-route parasitics, both set by clock
       skew between registers and at the SRAM leaves. Not yet covered: the
       top's setup on these paths with the skew repaired.
   * - DR-30
     - On the placed top the first global placement put each north and south
       port's buffer beside the north margin, and repair strung the south
       slices' inputs through a north slice's strip, the east column and
       back across the spine (-484.1 ps for ``rz_zpass[124]``, -414.52 ps
       for ``pm_ready``, run top-place-views).
     - serious
     - Each north and south port's buffer, and a repeater beside the far pin
       edge of each spine crossing, is placed and fixed in the spine row
       under the port's M7 track before global placement. The clamps are
       sized for the crossing that they drive and stay beside their pin
       edge.
     - Run top-port-cells: 4,428 port cells within 0.377 um of their tracks,
       no south-slice input through the east column, worst port-to-slice
       path -23.41 ps and placed WNS -174.05 ps at SS (ideal clocks). Run
       top-bank-boxes: port to slice pin +58.39 ps, slice pin to port
       -24.53 ps. Not yet covered: the top's timing with the tree on
       global-route and extracted parasitics.
   * - DR-31
     - The L2 engine in the east column reached its spine request register
       and the far banks in one cycle (-208.35 ps at SS, run
       top-place-views).
     - serious
     - The engine's bank requests pass a register beside the engine and one
       at the spine's centre, whose grant comes from its own replica, and
       its read data passes a register at the centre and one beside the
       engine. The second register stood at the spine's east end until run
       top-port-timing, where its legs to the west banks missed by up to
       248.22 ps. Write-back runs four reads over a seven-cycle round trip, and
       fill and clear still end only when both request registers are empty.
     - Bench ``+test=bins +seed=14``, ``+test=flush +seed=20`` and every run
       that ends in a write-back, fill or clear, which check every L2 word,
       the store after each command, and that no quad is taken before the
       last store word is written. Run top-spine-centre: every crossbar
       leg within 6 ps at placement with ideal clocks, and on global-route
       parasitics the engine's centre request register at -65.33 ps, with
       the slices' centre registers. Not yet covered: the engine's legs
       with the skew between centre registers repaired.
   * - DR-32
     - The isolation flops reset synchronously, so from power-on until the
       first ``clk`` edge with ``rst_n`` low the clamps passed an unpowered
       slice's unknowns into the spine's unreset data registers (run
       top-isolation-bist).
     - serious
     - ``rst_n`` sets each slice's isolation flop asynchronously, so the
       clamps close as soon as it is asserted. The flop is released while
       the strip's synchronous reset, a stage after the core reset that
       ``rst_n`` also clears at once, still holds its input at 1, so it
       needs no synchronizer, and only the sequencer opens the clamps.
       ``test_mode`` still forces isolation off.
     - The slices-off run with every slice output unknown from time 0 on
       the routed netlist, still to come (on the RTL and the synthesized
       top it finds no unknown), and the control-output and test-mode
       checks (``make check-xcheck``, ``make check-test-mode``), which
       pass.
   * - DR-33
     - The slice's first detailed-route pass left 29,574 markers in 1 h 39 min
       at 8 threads and the second would not finish within a session. No
       marker report was written, so where the markers lay was not read
       (run slice-ready-skid).
     - serious
     - A marker report after every pass, the markers classed by layer, type
       and region, the dominant class fixed at its cause before the full
       route, and the full route run alone at a pinned high thread count
       with its database saved between bounded runs.
     - Run slice-route-markers: 23,227 markers after pass 0 on the second
       adjustments, 44% on M2 at pin access, in cell bins of up to 99% at
       the pin edge. Run slice-hold-cells, with every cell padded by a site
       on each side and hold repair on ``HB4xp67``: 22,917 markers after
       pass 0 in 1 h 18 min at 12 threads, 98 of them in the pin-edge
       strip and the rest spread with the core's cell density, a third of
       them beside clock gates and lock-up latches. Run
       slice-default-rule: the tree's double-spacing rule on the 542 clock
       nets was the cause, and without it the detailed route reached 0
       markers in 31 min 44 s at 12 threads (pass 0 12,297 markers in
       10 min 50 s). Not yet covered: sign-off's routing and DRC checks.
   * - DR-34
     - After the top's trunk tree on the resized floorplan 85 of the 1,716
       ``clk`` port registers lay more than 30 ps from their mean at SS
       (795.2 to 917.0 ps around 830.6 ps, run top-place-views).
     - serious
     - A register trunk gives each slice column and the east column a tree
       of its own, each SRAM a leaf buffer of its own, far leaves a copy of
       their branch, and the taps single-load stages up to the latest tree.
       The tree stage then routes the design globally and balances taps,
       leaves, SRAMs and slices again on those wires.
     - Run top-port-registers: on its placement every port register within
       20.6 ps of the mean at SS and 15.9 ps at FF, and on the scratch
       placement of run top-clock-trunk 0 of 1,716 outside 30 ps at SS and
       FF. Run top-tree-routed: 0 of 1,731 outside 30 ps at SS and FF on
       global-route wires of the tree's database, and 0 after repair on the
       route stage's own global route. Not yet
       covered: sign-off's clocks check on a routed top.
