Slice views against the slice's own timing (slice-view-timing)
==============================================================

The slice enters the top through the Liberty views that
``flow/scripts/views.tcl`` writes with ``write_timing_model``, one corner a
session. A top timed with ideal clocks and ``set_clock_latency -459.7`` on
each slice clock pin (the SS ``.latency`` of the tree views) required
``pm_ready`` at the slice pin 323.6 ps after its own edge, where the slice
accepts it about 700 ps after its mean register clock::

    970.00-459.70 = 510.30  g_slice[4].u_slice/clk
   -374.47  135.83   macro clock tree delay
    187.79  323.62   library setup time

We compared the views with the slice's own timing at its pins. The slice
side is the route database of run slice-ready-skid in openroad, with the
global-route estimate and the ``func`` constraints, at SS and FF. The view
side is a wrapper in ``sta`` with one slice instance, every port wired
straight through, the same uncertainty and 5% derates as the top, 5 fF on
the outputs and the clock propagated. Every figure is relative to the edge
at the slice clock pin: for an input the latest and earliest arrival that
still meet setup and hold, for an output its latest and earliest arrival.

Cause
-----

The report above adds two things, and the views carried four more errors.

- With an ideal clock, OpenSTA takes a latency at a macro's clock pin as the
  latency of the macro's registers and moves the pin ahead by the view's
  clock-tree path: ``PathEndCheck::macroClkTreeDelay`` subtracts
  ``min_clock_tree_path`` from a setup requirement (``max`` for hold), and
  the clock-to-output arc loses ``max_clock_tree_path`` in the arrival
  search (``min`` for hold). A propagated clock gets neither. The
  ``-459.7`` on the pin therefore counted the tree twice. The view's path
  was the spread of every register (374.5 to 475.6 ps at SS), not the mean
  of the port registers that the top's lead uses, so ideal timing at the top
  was 85 ps optimistic even without the latency. A placed view, whose arcs
  hold no tree, carried the unbuffered clock net as its path (235 to
  2,431 ps at SS), and the top's ideal timing subtracted that as well.
- ``set_drive 0`` and ``set_input_transition 0`` on ``clk`` leave the SDC's
  ``BUFx2`` driving cell in force, because the delay calculator seeds a port
  from its driving cell whenever one is set. Every arc and the latency file
  counted it: 63 ps early and 87 ps late at SS, with a 175 ps edge into the
  tree's root.
- ``write_timing_model`` sets the derates aside, so the setup and hold
  values left out the slice's 5% OCV, and the top derates no check.
- The data inputs' driving cells were counted into their setup and hold
  values, and the top counts its own drivers again.
- The output load of the SDC stays in the parasitic estimate, and the model
  then adds the top's load from zero, which made each clock-to-output 18 ps
  too slow at SS.
- Views of the route database took the placement estimate instead of the
  global-route one.

Fix
---

``views.tcl`` now takes the SDC's output load off before the parasitics are
made and uses the global-route estimate on the route database. It clears
every input's driving cell with the command behind ``set_driving_cell``,
gives the clock ports a sharp edge and the data inputs the slew of their
SDC cell. After the model is written, each input's setup and hold values are
taken again from the derated required times at its pin (1,168 values at SS;
``rst_n``, bounded by ``set_max_delay``, keeps the writer's). The
clock-tree path becomes the mean latency of the port registers, the same
figure as the ``.latency`` file, and 0 on a view without a tree. A top timed
with ideal clocks then needs no latency on the slice pins.

The mean latency drops from 459.7 to 370.5 ps at SS and from 236.1 to
192.2 ps at FF, since the clock driver is gone. The top's lead and the
figures that the integration note and run top-clock-lead take from the
earlier views include that driver.

Results
-------

In ps, relative to the slice clock pin. "Own" is the slice's STA with the
clock port driven as at the top (no driver, sharp edge).

.. list-table::
   :header-rows: 1

   * - port, figure
     - own SS
     - view before SS
     - view after SS
     - own FF
     - view before FF
     - view after FF
   * - ``pm_ready``, latest
     - 1083.7
     - 1157.8
     - 1081.6
     - 1059.6
     - 1110.8
     - 1057.5
   * - ``pm_ready``, earliest
     - 271.5
     - 300.3
     - 269.5
     - 193.8
     - 200.8
     - 192.2
   * - ``rz_ref[7]``, latest
     - 1030.6
     - 1142.4
     - 1030.0
     - 1047.4
     - 1108.7
     - 1046.9
   * - ``rz_ref[7]``, earliest
     - 181.9
     - 240.6
     - 181.2
     - 145.8
     - 177.8
     - 145.2
   * - ``dc_wr_ready``, latest
     - 1071.0
     - 1128.6
     - 1065.1
     - 1038.5
     - 1073.0
     - 1034.1
   * - ``dc_wr_ready``, earliest
     - 257.9
     - 267.9
     - 254.4
     - 182.0
     - 180.6
     - 178.7
   * - ``pm_valid``, latest
     - 593.5
     - 680.0
     - 593.7
     - 336.8
     - 373.6
     - 336.5
   * - ``pm_valid``, earliest
     - 502.5
     - 605.7
     - 531.2
     - 290.2
     - 336.5
     - 303.7

The other ports read (``rz_valid``, ``ctl_flush``, ``rz_ready``,
``dc_wr_valid``, ``st_req_valid``) agree in the same way: inputs within
4.2 ps, latest outputs within 0.8 ps. The inputs' remaining few ps are
the wire from each pin to its first cell, which the slice's own STA folds
into the driving cell's delay and the view counts inside.

With ideal clocks and no latency on the pin, the top now requires
``pm_ready`` 711.1 ps after its edge at SS, against 713.2 ps from the
slice's own latest arrival less the 370.5 ps latency (783.3 ps on the old
view, 323.6 ps with the old view and the pin latency).

The slice's own STA with the SDC's clock driver, as sign-off times it,
reads inputs 15 to 18 ps later at SS (``pm_ready`` latest 1101.9 ps), since
the 175 ps edge slows the root buffer.

Not checked
-----------

- The earliest output arrival stays 25 to 34 ps late at SS and 12 to 16 ps
  late at FF, so hold at the top's registers behind a slice output is
  optimistic by that much. ``write_timing_model`` writes a clock-to-output
  arc from the latest arrival only, and the top's early derate on it cannot
  reach the slice's earliest path.
- Only the route database's SS and FF views and the placed SS view
  (clock-tree path 0, 1,152 input values) were written. The TT views, the
  final views on extracted parasitics, the top's flow on the new views (its
  lead must be built again on the lower latency) and sign-off were not run.
- The errors that ``views.tcl`` raises on a missing pin group, value or
  clock-tree path were not seen to fire on a bad view.
