Top port cells under their tracks (top-port-cells)
==================================================

In run top-place-views the first global placement put each north and south
port's buffer in the nearest rows beside the north margin, and repair then
strung the south slices' inputs down into a north slice's strip, east to the
east column and back across the spine (``rz_zpass[124]``, six repeaters and
about 700 ps against the top's 200 ps). The regions never held those
buffers, since they belong to no bank or slice.

Fix
---

``flow/hsu_top/port_cells.tcl`` now runs between ``buffer_ports`` and the
first global placement. It finds every ``rz_``, ``pm_`` and ``dc_`` port, its
buffer and the slice pin or clamp behind it by following the nets, and fixes
the cells in the spine rows under the port's M7 track:

- an input's buffer beside the pin edge of the slice that its track crosses
  first, and for a route that crosses the spine a second buffer beside the
  far slice's pin edge, which drives the slice pin as the slice's budget
  assumes (a ``BUFx2`` driver);
- an output's buffer beside the pin edge of the slice that its track
  crosses, where it drives the M7 wire and the port's load. The clamp stays
  with its slice's strip beside its own pin edge and is sized for the spine
  crossing where it drives one.

The cells are taken from west to east into the row nearest the slice where
they stand within their own width of the track. They and every wire that
they drive or load are marked untouchable, so repair neither removes them
nor buffers the routes over the slices. A first attempt marked the clamps
untouchable too and stopped in the first timing-driven placement
(``RSZ-3006``, no buffer may go before an untouchable load on the isolation
net), so the clamps stay movable. The regions leave the fixed cells out and
grow each slice strip by their area.

.. code-block:: text

   port cells beside the north pin edges: 1572 in 42 rows, farthest 0.377 um from its track
   port cells beside the south pin edges: 2856 in 42 rows, farthest 0.377 um from its track
   port cells: 1680 output, 916 input, 916 crossing, 916 repeater, with 1680 clamps sized
   Design area 136184 um^2 53% utilization.
   tns max -229249.66
   wns max -174.05

Placement ran from the synthesis of run top-place-views (same RTL and slice
views), at 3 threads. The placement also prints the worst setup path of each
class at SS (``place_classes_ss.txt``):

.. code-block:: text

   class                                  slack (ps)  endpoint
   port to slice pin                          -23.41  g_slice[5].u_slice/pm_ready
   slice pin to port                         -174.05  dc_wr_valid[3]
   slice request pin to spine register        371.02  g_slice[5].u_request.req_banks[7]$_SDFFE_PN0P_/D
   spine register to SRAM                    -172.52  g_bank[1].u_bank.u_ram/wd_in[26]
   SRAM to response register                  -90.68  g_slice[3].u_response.rsp_data[33]$_DFF_P_/D
   response register to slice pin             575.72  g_slice[1].u_slice/st_rsp_data[45]
   grant into a request register             -169.54  g_slice[3].u_request.req_data[15]$_DFFE_PP_/D
   into the L2 engine                        -168.73  u_l2_engine.u_request.req_banks[6]$_SDFFE_PN0P_/D

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (SS, ideal clocks)
     - top-place-views
     - top-port-cells
   * - WNS / TNS
     - -414.52 ps / -270.2 ns
     - -174.05 ps / -229.2 ns
   * - WNS at FF
     - -47.42 ps
     - +102.96 ps
   * - port to a south slice's pin
     - -414.52 ps (``pm_ready[7]``)
     - -23.41 ps (``pm_ready[5]``)
   * - ``dc_wr_`` outputs
     - -195.47 ps
     - -174.05 ps
   * - cells stepped off the macros before the last legalization
     - 3,879
     - 867

No port route now leaves its column. The worst crossing input spends 102 ps
in the outside driver over the north slice, 114 ps in its RVT ``BUFx4`` and
85 ps in the repeater, so the next run takes LVT and larger cells for the
crossings and the output buffers. The worst output is now the isolation
flop's fan-out to 293 clamps, which reaches slice 3's clamps through two
buffers in slice 7's strip (452 ps to the clamp). The regions label a
combinational cell by the registers it drives, and slice 3's scan clamps
drive slice 7's scan input, so slice 3's isolation tree was handed to
slice 7. The other classes come from the crossbar (grant and bank logic
placed away from its bank, and SRAM read data driven straight from the pin
over 400 um) and the L2 engine spread over 300 um of the east column; run
top-bank-boxes takes them up.

Not run
-------

The flow's global route estimate (three congestion iterations) stopped in
its second extra iteration with ``GRT-0228`` (edge usage 65535 at gcell
(103, 357), over bank 0's SRAM), so this placement has no congestion figure
to set against run top-place-views. A scratch route without extra
iterations overflowed by 156,438, which compares with nothing. The tree,
repair after it and global route with repair were not run on this placement.
