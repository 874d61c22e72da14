r34: gated registers' misses clocked later, RVT return held under the slew limit, to GDS
======================================================================================

The fourth layout of the RTL of 5cd4a38, and the first with the three
flow changes that r33's sign-off called for. A clone of the main line
with r33's build folder, whose stages up to detailed routing have the
same inputs and were kept, ``make final THREADS=6``. The ECO ran on
d54a6ce (the first two changes below) and then again on 884683f (the
third, which also renamed the step's buffers by a prefix), from the same
routed database: both ECOs wrote the same summary and path report, so the
second repeated the first. The route repair and final stages ran on
884683f. The flow changes:

- The ECO's clock gate step (``flow/gate_enables.tcl``) also clocks a
  gate later when one of its registers' D inputs misses setup, not only
  its enable. In r33 the fetch table's entries 7, 22 and 27 missed by up
  to 14.8 ps after the ECO, from ``u_fetch.grant[1]``, with their enables
  met. On r33's ECO database the step gave them one buffer each and left
  no path failing.
- The return to RVT (``flow/vt_recovery.tcl``) takes a swap back when the
  loads of the cell's outputs see more than 288 ps of slew at SS, the
  320 ps of the kit's cells less the 10% margin of the ECO's design
  repair. In r33 the swap of ``_77705_`` (AO221x1, a 98 um net) raised
  the slew at ``u_fetch.u_steer.shift_buffer`` D from 262.8 ps to
  321.1 ps. Swaps are now kept under their timing names, so that the
  take-back on timing paths also finds cells with brackets in their
  names.
- The route repair stage takes tree-stage buffers from a late gate only
  when port registers stand behind the gate, and then runs the ECO's gate
  step on the ECO's extraction before its hold top-up. In r33 it had
  moved two fetch-table gates (entries 2 and 30) one buffer earlier, which
  gave the worst setup path (-40.9 ps) and both hold misses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed cells
     - Core WNS SS (ps)
     - Failing
     - Hold SS / FF (ps)
   * - clock tree to detailed route
     - as r33
     - as r33
     - as r33
     - as r33
   * - timing ECO, extracted, before
     - 61,525
     - -27.2
     - 44
     - -11.1 / -16.7
   * - timing ECO, after (19 gate delay buffers)
     - 61,627
     - -7.4
     - 1
     - -25.5 / -14.7
   * - final (route repair: 1 gate delay buffer, 10 hold buffers, 25 tree buffers out)
     - 61,656
     - +4.4
     - 0
     - +15.8 / +1.2

Figures from ``eco_summary.txt``, ``route_repair_summary.txt`` and
``final_summary.txt`` (the flow's own extraction at 1.0 ns; the fabric's
hold is +3.7 ps at SS and +1.1 ps at FF on the final extraction).

The ECO's gate step gave 19 gates of the fetch table 1 or 2 buffers
(r33: 15), entries 7, 22, 27 and 30 among them for their registers. After
its setup repair one path still failed: the enable of entry 11's gate
from ``u_fetch.grant[1]``, -7.4 ps. The route repair clocked that gate
one buffer later (+27.1 ps at its enable by the estimate), then added 10
hold buffers at 8 scan inputs under 2 ps, the worst -25.5 ps at
``g_entry[4].entry_next_info[0]`` SI, whose gate the ECO had clocked two
buffers later. It took the five tree-stage buffers from five of the
register file's six fabric gates (107 to 135 ps late); the sixth, the
copy gate, has no port register behind it and kept them, and so did
every fetch-table gate. The return to RVT kept 2,445 swaps; each of its
two rounds took 5 back for slew.

The worst setup path on the final extraction runs from
``u_fetch.grant[1]`` (a port-register leaf, clock at 526.2 ps) to the
enable of entry 3's gate (clock at 363.6 ps), +4.4 ps. Detailed routing
of the ECO and the route repair ended with 0 violations.
``final_layout.png`` is the flow's picture of the final layout, shrunk.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (both grades side by
side on 4 threads each) in a clone of d8bdc44 on this build, whose
``tb/pending`` is empty. Setup passed at both grades: +4.4 ps at SS at
1.0 ns and +213.9 ps at 1.25 ns (sign-off's ``setup.rpt``). ``slack``
failed at both grades on one hold path at FF, in functional and shift
mode::

    fail hold/func/FF: -0.000846 ns (at least 0), xbus_in[139] to u_xbus.stage1[139]$_DFF_P_/D; 1 of 23815 endpoints miss, by 0.000846 ns in all

The flow read this path at +7.2 ps on the ECO's extraction and +1.1 ps
on the final one. The route repair's last step, which takes the tree
buffers out of five of the register file's fabric gates after its hold
top-up, loads the fabric tree's upper nets more and made the crossing
bus's first registers later. Lock, size, design, structure, equivalence,
crossings, LVS, placement, grid, parasitics, electrical and corners had
passed at both grades, and coverage (1,000 MHz) and bench (800 MHz),
when the run was stopped about 100 minutes in, so that r35 could use its
threads; the other checks were not run to the end and no verdict was
printed. Run r35 adds the hold fix stage for
this path.
