Top clock tree with a lead for the slices
=========================================

The top's own clock-tree stage (``flow/hsu_top/clock_tree.tcl``) was tried
in a scratch folder on the first completed placement of run top-spine,
stitched, against the slice views written from the global-routed database
of run slice-slot-pins. Those views carry the mean arrival at the slice's
registers on port paths: 452.4 ps at SS and 231.9 ps at FF.

The stage takes the eight slice gates and the eight SRAM clock pins off the
clock, builds the register tree (3,040 sinks, 129 buffers), the slices' own
root (8 sinks, 5 buffers) and the APB tree (172 sinks, 25 buffers), hangs
each SRAM on the register leaf nearest its clock pin (9.8 to 38.2 um away),
and then leads the slices:

- Each slice's gate first meets the latest of them through ``BUFx4`` stages
  that drive one pin each::

      slice clock pins within 14.4 ps of the latest after 22 stages

- Stages ahead of the register root then delay the top's registers until
  the slices' registers meet them, about 24 ps a stage::

      slice registers 611.2 ps after the top's before the lead
      lead stage 1 ahead of clk_register_root: slice registers 581.2 ps after the top's
      ...
      lead stage 25 ahead of clk_register_root: slice registers 6.0 ps after the top's

Two earlier trials failed: the first put a stage on the root net itself,
where it drove the tree's whole first level and added 455 ps at once, then
overshot onto the slice root (703 ps the other way); the second placed its
stage at the die's origin, 700 um from the port, since ``insert_buffer``
does not take the location in microns. Stages now go ahead of a root
buffer's input, at its location.

Slice registers against the top's registers across every boundary, in ps
(the slices' from their clock pin plus the view's latency):

.. list-table::
   :header-rows: 1

   * - slice
     - SS
     - FF
   * - 0
     - +7.5
     - +6.5
   * - 1
     - +8.9
     - -9.8
   * - 2
     - +12.1
     - -11.7
   * - 3
     - -5.2
     - -2.2
   * - 4
     - +3.1
     - +4.5
   * - 5
     - +15.0
     - -12.1
   * - 6
     - +6.0
     - -10.3
   * - 7
     - +0.9
     - -0.8

Every boundary lies within 30 ps at both corners, so the single-load lead
scales with the slices' trees from SS to FF (DR-18, DR-19). The top's own
registers now sit 1,120 ps after the clock port at SS: the slices' root
from CTS takes about 400 ps to its eight gates, and a trunk of its own
would shorten the lead.

Not run: repair after the tree, hold buffer count, routing. The placement
under this trial had overflowing global routes and views whose obstructions
had gaps (run top-spine), so these figures judge the clock structure only.
The stage's own port-register report mixes ``clk`` and ``pclk`` registers
(152.5 to 1,291.4 ps), which is no window.

The boundary figures above were taken against a mean that included the
145 ``pclk`` port registers, about 160 ps after the port. On ``clk``
registers alone the same database gives -73.0 ps at SS and -44.3 ps at FF
for the worst slice (run top-clock-trunk).
