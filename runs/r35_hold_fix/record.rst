r35: hold fix on a fresh extraction after the route repair, to GDS
==================================================================

The layout of release 1.4. A clone of b939183 (d8bdc44's flow with the
hold fix stage) on r34's build folder, whose stages up to the route
repair have the same inputs and were kept; ``make final THREADS=6`` ran
the new stage ``5_5_hold_fix`` (1,289 s) and the final stage (401 s).

The hold fix stage (``flow/hold_fix.tcl``) reads the route repair's
database, extracts it, times it with the functional SDC and the scan
enable free, and puts delay buffers at every endpoint under 2 ps of hold,
up to 4 ps, while setup keeps 15 ps, the margins of the route repair's
top-up. It exists because the route repair takes the late fabric gates'
tree buffers out after its last timing query, so its own top-up cannot
see what that move does to hold (r34, ``runs/r34_gate_delays``). It found
two endpoints:

    hold fix: u_fetch.u_table.g_entry[11].entry_next_info[0]$_DFFE_PP_/SI from 1.2 ps to 14.4 ps, 1 buffers, setup 782.9 ps
    hold fix: u_xbus.stage1[139]$_DFF_P_/D from 1.1 ps to 14.3 ps, 1 buffers, setup 644.6 ps

The first is a scan input behind the fetch table gate that the route
repair clocked later; the second is r34's sign-off miss. The 4 touched
nets were routed again with 0 violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed cells
     - Core WNS SS (ps)
     - Hold FF core / fabric (ps)
   * - route repair (r34), on this stage's extraction
     - 61,656
     - +4.5
     - +1.2 / +1.1
   * - hold fix, new nets on their global routes
     - 61,658
     - +4.5
     - +2.4 / +2.1
   * - final
     - 61,658
     - +4.4
     - +2.3 / +2.1

Figures from ``hold_fix_summary.txt`` and ``final_summary.txt`` (the
flow's own extraction at 1.0 ns). ``final_layout.png`` is the flow's
picture of the final layout, shrunk.

Sign-off
--------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` (both grades side by
side on 7 threads each, about 85 minutes) in the clone of b939183 on this
build, whose ``tb/pending`` is empty; it renewed ``runs/signoff.csv``::

    SIGNOFF PASS dls_top_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dls_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan-shift: PASS, 16 chains, 11182 flops, 348 s
    fourstate: PASS, 446 core and 273 fabric cycles checked, 0 unknown output cycles, 64 of 64 beats, AR per id 4 4 0 0, 0 errors, 1 s
    check_vt: build/flow/final.odb: 61658 cells, RVT 61013 (99.0%), LVT 645, SLVT 0, other 0
    check_floorplan: passed
    make signoff: PASS

.. list-table::
   :header-rows: 1

   * - Item
     - ``dls_top`` (800 MHz)
     - ``dls_top_g1000`` (1,000 MHz)
   * - setup at SS
     - +213.9 ps
     - +4.4 ps
   * - hold at FF, functional and shift
     - +0.2 ps
     - +0.2 ps
   * - core port registers, worst offset at SS
     - 35.8 ps (limit 62.5)
     - 35.8 ps (limit 50)
   * - fabric port registers, worst offset at SS
     - 35.0 ps (limit 100)
     - the same
   * - clock pin slew at TT
     - 52.8 ps (limit 60)
     - the same
   * - power; static drop VDD and VSS at SS
     - 68.0 mW; 1.79% and 1.52%
     - 83.5 mW; 2.22% and 1.89%
   * - mutants; coverage
     - 26 of 30, 18 of 20; 99.85% lines, 99.31% branches
     - 27 of 30, 18 of 20; the same

``make handoff THREADS=2`` beside the sign-off passed: own check PASS,
the 7 damaged views of ``tests/cases/handoff_*.sed`` refused at their
items, the top trial at both corners and grades, and
``tests/cases/top_lib_pin_missing.sed`` refused with both grades' SDC.
``make leakage``: 9.53 uW of standard-cell leakage at TT. The hold margin
at FF is 0.2 ps; the flow's own extraction read +2.3 ps (core) and
+2.1 ps (fabric), and on the crossing bus inputs sign-off reads about
2 ps less than the flow. ``--release`` was not run on this build.
