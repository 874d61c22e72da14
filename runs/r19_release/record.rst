r19: release 1.2, the functional ECO signed off
===============================================

The release run of version 1.2. In the clean clone of r16, whose build
folder held the release 1.1 layout rebuilt from the same flow inputs, the
checkout was moved to the 1.2 commit (e069b9f, a clean tree) and
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran. make redid no flow
stage. It applied the patches of ``eco/`` to a copy, synthesized it
(74 s), took the cones (2 s), ran the functional ECO on r16's final
database (916 s, peak 16.5 GB) and the final stage (341 s), wrote the GDS
(18 s), and signed off with ``signoff/dls_top_eco.toml``. A first attempt
at commit 64329e5 crashed after routing, in a report of the
patched registers' slack (signal 11 in ``sta::Properties::getProperty``,
a path read after the next search had replaced it); e069b9f reads each
slack at once.

The ECO
-------

::

   cone: 5 registers, 275 cells, 80 boundary nets
   functional_eco: 275 cells copied, 166 removed
   functional_eco: 277 cells added, 0 start cells changed, 415 nets touched
   patched u_pairing.timer_expired setup_ss_ps 361.3 hold_ff_ps 22.5
   patched u_pairing.timer_slot\[0\] setup_ss_ps 563.1 hold_ff_ps 50.1

The 166 removed cells are the same as on r15's database in r18, so the
``[frozen]`` table fits both. Two hold buffers were added on start paths
below 5 ps at FF. Detailed routing took 567 s at 12 threads and ended with
0 violations; 25 untouched nets got new wires from the router.

Result
------

``make signoff`` gave ``SIGNOFF PASS dls_top_eco: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``, the record check
writing the 15 figures of ``dls_top_eco`` to ``runs/signoff.csv``. On the
same build, ``signoff run signoff/dls_top_eco.toml --release -j 10`` then
gave ``SIGNOFF PASS dls_top_eco: 30 passed; not applicable: antenna,
rebuilt, levels, faults``, the record check comparing with those figures.
``make handoff`` on the same database (about 600 s at 3 threads, beside
the release run) wrote every view; its check passed, all seven damaged
views of ``tests/cases`` were refused, and the top-level trial timed
1,910 block pins for setup at SS and FF.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - r15 (1.1)
     - r16 (1.1 rebuilt, timing only)
     - r19 (1.2)
   * - setup WNS, SS / TT / FF
     - +15.5 / +214.0 / +311.3 ps
     - +19.9 / +213.9 / +310.4 ps
     - +19.9 / +213.1 / +309.9 ps
   * - hold WNS, SS / TT / FF
     - +10.6 / +8.5 / +1.8 ps
     - +11.9 / +9.1 / +2.2 ps
     - +11.9 / +9.6 / +5.0 ps
   * - core port skew, SS / TT / FF
     - 49.8 / 33.9 / 28.4 ps
     - 50.2 / 34.3 / 28.8 ps
     - 50.3 / 34.3 / 28.8 ps
   * - fabric port skew, SS
     - 36.4 ps
     - 37.3 ps
     - 37.3 ps
   * - clock-pin slew, TT
     - 38.0 ps
     - 38.0 ps
     - 38.0 ps
   * - IR drop, VDD / VSS
     - 2.46% / 2.30%
     - not run
     - 2.46% / 2.30%
   * - power at the workload
     - 67.39 mW
     - not run
     - 67.39 mW
   * - placed cells, cell area
     - 58,540, 8,953.3 um2
     - 58,537 (flow)
     - 58,648, 8,962.3 um2
   * - DRC, LVS
     - 0, clean
     - not run
     - 0, clean
   * - coverage, lines / branches
     - 99.85% / 99.12%
     - not run
     - 99.85% / 99.13%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - not run
     - 28 of 30 / 19 of 20

.. list-table:: Frozen against the rebuilt start (r16)
   :header-rows: 1

   * - Item
     - Result
   * - ports, pins, pin order, outline
     - 0 changes
   * - placement
     - 0 changes beyond the 166 listed removals
   * - clock trees
     - 0 changes
   * - M8 and M9
     - 0 changes
   * - ``cells_added`` / ``cells_removed`` / ``cells_resized`` / ``cells_moved``
     - 277 / 166 / 0 / 0
   * - ``nets_rerouted``
     - 605

A second run of the frozen check that held every layer tells which ones
the ECO changed (nets with a changed shape or via on the layer): M1 589,
M2 605, M3 591, M4 362, M5 97, M6 20, M7 1, and none on M8 and M9.

Equivalence proved all 11,138 registers' next states and 868 outputs equal
to the synthesized 1.2 RTL, and the RTL comparison did the same against
the patched sources. The FF hold margin is now 5.0 ps, from the two hold
buffers of the ECO. The release 1.1 figures of r15 and those of the
rebuild r16 differ slightly because the rebuild's routing differs
(record r16).

The layout, and the patch in green over the placed cells:

.. image:: layout.png

.. image:: patch.png
