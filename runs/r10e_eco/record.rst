r10e: timing ECO on the routed r08 database, with the untouched wires kept
==========================================================================

The ECO stage (``flow/eco.tcl``, ``make eco THREADS=4``) read the detailed
route of r08, timed it on its own extraction, repaired slew, setup and hold
there, legalized only the new and resized cells, and rerouted only the nets
that it had changed. Every other net kept its wires and its guides. The
final stage now reads ``5_3_eco.odb``.

The stage is meant for the last few misses after routing. r08 was a good
test input, because it missed setup by 33 ps at 41 endpoints, hold by 6 ps
at two and the slew limit at 18 pins. A design that misses by more goes
back to the global-route stage, where every net is routed again
afterwards. The stage stops when it has touched more than 2,000 nets.

Cause of the earlier failure
----------------------------

The first form of the r09 stage kept the untouched wires too, and its
detailed route ended its first pass with 2.8 million violations and
crashed. Its log was not kept, so the cause is not proven, but we found
one that is enough. ``extract_parasitics`` rewrites every wire of the
database in its own order and drops the router's patches. A DEF written
from r08's routed database before extraction held 126,271 ``RECT``
patches, and one written after it held 2,008. The router then read those
rewritten wires as the routing that it had to keep.

The stage now copies each net's wire aside before extraction (an empty
block wire, ``append``) and attaches the copy to the net again afterwards.
A DEF written after that was byte for byte the one written before
extraction. The database is written before the second extraction for the
same reason.

How the stage works
-------------------

The stage estimates the parasitics from the global routes first and then
reads the SPEF on top. Every net keeps its extraction, and a net that
repair changes is estimated again from its new global route. Repair then
runs with the scan enable free, as at global route. Cells that existed
before and kept their master are ``LOCKED`` around ``detailed_placement``
and set back to ``PLACED``. A net loses its wire if it is new, if its pins
changed, or if it is on a cell that is new, resized or moved. The stage
then runs ``global_route -end_incremental`` and ``detailed_route``. If the
router stops with DRT-1231, the nets that it names lose their wires too,
and it starts again, for at most three runs in all.

A resized cell's nets are timed on their global routes during repair, and
those read faster than their extraction. The first trial, with a setup
margin of 5 ps, ended 10.8 ps below what repair had reported:

.. code-block:: text

   trial 1, setup margin 5 ps (repair_timing -setup, last row)
       final |       0 |      13 |       13 |      2 |     2 |    +0.0% |    5.197 |   -51122.7 |        0.0 |      0 | u_fetch.g_stream\[3\].u_stream.line_index\[11\]$_SDFFE_PP0P_/D
   eco: 66 cells new, resized or moved, 131 nets touched
   core_clk_ss_setup_wns_ps -5.6

   trial 2, setup margin 15 ps (repair_design, repair_timing -setup and -hold, last rows)
       final |     +0.0% |       1 |       7 |             6 |         0
       final |       0 |      39 |       31 |      2 |     3 |    +0.0% |   15.790 |   -51122.7 |        0.0 |      0 | u_pairing.u_enh_search.first_key_q\[17\]$_DFF_P_/D
       final |       0 |      30 |            0 |    +0.0% |   5.043 |   0.000 | u_pairing.g_slot[5].enh_key_q[19]$_DFF_P_/D
   eco: 110 cells new, resized or moved, 193 nets touched
   [INFO GRT-0009] rerouting 72 nets.
   Total          4432301          2052            0.05%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 857.
   [INFO DRT-0199]   Number of violations = 0.
   elapsed 2137.75 s, peak memory 17178736 kB
   core_clk_ss_setup_wns_ps 7.3

The second trial is the committed stage. Its repair left +15.8 ps, and the
extraction after routing read +7.3 ps.

Results
-------

All figures are on extracted parasitics, from the stage's summary
(``5_3_eco_summary.rpt``). The final stage read the same figures from
``5_3_eco.odb``.

.. list-table::
   :header-rows: 1

   * -
     - r08 (before)
     - r10e trial 1 (margin 5 ps)
     - r10e (margin 15 ps)
   * - ``core_clk`` setup WNS / TNS, SS
     - -33.4 / -480.2 ps, 41 endpoints
     - -5.6 / -6.0 ps, 2 endpoints
     - +7.3 / 0 ps
   * - ``core_clk`` hold WNS, SS / FF
     - +5.7 / -6.4 ps (2 endpoints)
     - +10.7 / +5.2 ps
     - +10.7 / +5.2 ps
   * - ``fab_clk`` hold WNS, SS / FF
     - +0.3 / +7.8 ps
     - +5.3 / +7.8 ps
     - +5.3 / +7.8 ps
   * - ``fab_clk`` setup WNS, SS
     - +281.2 ps
     - +280.1 ps
     - +280.1 ps
   * - pins over the slew limit, SS / FF
     - 18 / 31
     - 0 / 0
     - 0 / 0
   * - placed cells (cell area)
     - 70,839 (10,291.4 um2)
     - 70,891
     - 70,909 (10,297.6 um2)
   * - cells new, resized or moved / nets touched
     -
     - 66 / 131
     - 110 / 193
   * - untouched nets whose wires the router changed
     -
     - 8
     - 13
   * - detailed-route violations
     - 0
     - 0
     - 0
   * - stage time, peak memory (4 threads)
     -
     - 2,149 s, 17.0 GB
     - 2,138 s, 17.2 GB

Time and memory are those that ``/usr/bin/time`` reported for the stage.
Of the 2,138 s, the detailed route took 1,572 s. Pin access for every
unique instance took 7 min 20 s of that. The router's first two passes
visit the whole die although they route only the nets without wires, and
they took 8 min 22 s and 8 min 49 s. The four passes after them took under
70 s together. The router reported a peak of 16,776 MB, against 13,727 MB
for r08's whole route at 8 threads (14.1 GB by ``/usr/bin/time``). The
full reroute of r09 took 2,344 s and 16.7 GB at 8 threads and left setup
at -41.2 ps. A full reroute is not needed here.

Thirteen nets that the stage did not touch came out with other wires. We
take them to be the router's doing in its repair passes, which may reroute
any net near a violation. The patches stayed, with 126,315 ``RECT`` shapes
in the final DEF against r08's 126,271.

Sign-off
--------

``signoff run signoff/dls_top.toml -j 4 --only
parasitics,slack,electrical,clocks,routing,drc,lvs`` on the final database
and GDS of this run gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 252 s
   FAIL  electrical   13 of 14 items passed, 392 s
         fail pending/slew/*: nothing fails under the pending row dls_top:electrical:slew/*: remove the row
   PASS  parasitics   3 of 3 items passed, 392 s
   FAIL  slack        36 of 38 items passed, 393 s
         fail pending/setup/func/SS: nothing fails under the pending row dls_top:slack:setup/func/SS: remove the row
         fail pending/hold/*/FF: nothing fails under the pending row dls_top:slack:hold/*/FF: remove the row
   PASS  routing      6 of 6 items passed, 840 s
   OPEN  clocks       14 of 16 items passed, 1435 s
         fail slew/func/TT: 140.26 ps (at most 60), u_fetch.g_set[0].g_word[0].plane_word[36]$_DFF_P_/CLK; 39 of 10839 pins over
   PASS  drc          3 of 3 items passed, 1857 s
         note: the deck ran on 92 of the die's 456 windows; --seed draws others
         note: 27394 markers lie in 18 rules that stock blocks break too, and are not judged
   figures: wire_length_um=6.7042e+05 period_ns=1.25 setup_slack_ns=0.007334 hold_slack_ns=0.005163

Slew, setup at SS and hold at FF now pass at sign-off, and only their rows
in ``signoff/pending`` fail. Sign-off's worst setup slack was +7.3 ps and
its worst hold slack +5.2 ps, as in the flow. The clock-pin slew at the
typical corner is unchanged, because the ECO does not touch the clock
tree. The deck ran on a fifth of the die's windows, as it does on every
run, so it may have missed the changed nets. r08 had 27,384 markers in
the unjudged rules.

What was not checked
--------------------

The DRT-1231 retry never ran, because the router found an access point
for every pin on both trials. Whether the router starts cleanly a second
time in the same session is therefore not known. The stage was run on
r08's database only, and the whole sign-off run was not repeated.
