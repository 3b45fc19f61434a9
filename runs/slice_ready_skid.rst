Slice with skid registers behind its ready inputs (slice-ready-skid)
=====================================================================

After global route on the slot-pin slice the worst paths ran from
``pm_ready``, which the port budget brings in 700 ps into the cycle, through
the pass-mask buffer's occupancy and pointers to ``u_merge.pm_occupied`` and
``pm_tail`` (-55.09 ps at SS, run slice-slot-pins). The ready input selected
the next state of every ring register and enabled the port register.

Fix
---

Each ready input (``pm_ready``, ``dc_rd_ready``, ``dc_wr_ready``,
``st_req_ready``) now only enables its port register and fills or drains one
skid register behind it (commit a3b79aa). The ring or queue behind the port
takes its next entry whenever the skid register is empty, so its pointers
and counters move on registered state. The skid register replaces one ring
entry in the pass-mask and write buffers, which keep six places each, and
takes that entry's place in the writer table that S2 checks. The bench passed 16 of 16
items at both levels on it, with 128 samples per clock.

Placement
---------

Synthesis gave 54,158 cells in 7,414.6 um2 (53,875 and 7,367 before). At
placement, with ideal clocks:

.. code-block:: text

   Design area 8339 um^2 58% utilization.
   tns max -57.22
   wns max -9.89
   u_queue.beats[0][113]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  939.34  949.23   -9.89 (VIOLATED)
   u_merge.pm_sent$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)  907.14  846.03   61.11 (MET)
   u_merge.out_superseded$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  929.61  854.63   74.98 (MET)
   u_merge.pm_valid$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_R)  931.82  848.30   83.52 (MET)

The worst of the ready inputs' paths now has 61.1 ps of slack. The 14
failing endpoints are the queue's beat buffer, reached from the lanes'
writer table through the forwarding match and a select that fans out to 128
bits. Nothing in the report calls for another RTL change, so the slice's RTL
is frozen at a3b79aa.

The placement picture colours the cells by unit. Registers carry their
unit's name, and every other cell takes the unit most common among the cells
on its nets, over four rounds (the flow's ``make units-image-slice``). The
pin edge is the black line at the bottom.

.. image:: images/slice_ready_skid_units.png
   :width: 450

Legend: cache red, queue blue, lanes green, merge purple, store channel
brown, decide orange, input and tag cyan, grey unassigned.
