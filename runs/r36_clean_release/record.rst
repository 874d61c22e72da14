r36: release 1.5 from a clean checkout in one command
=====================================================

A clean clone of 2f4617d with an empty build folder (a link to a new
folder under ``/var/cache``), on 28 December 2026. One command built the
layout on 6 threads and signed it off at both grades on 7 threads each:

    make signoff THREADS=6 SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--record

It started at 15:26 and ended at 18:51 UTC: the flow to GDS took 2 h 19 min
(detailed route 1,667 s, global route 1,423 s, timing ECO 1,422 s, route
repair 1,039 s, hold fix 854 s, clock tree 725 s), the sign-off of both
grades side by side and the own scripts about 66 minutes.

2f4617d differs from release 1.4's flow only in the hold fix stage, which
now tops up every endpoint under 4 ps of hold at FF on its extraction to
6 ps, where it took those under 2 ps to 4 ps. In r35 sign-off read the
crossing bus input that the stage had left at +2.1 ps at +0.2 ps.

Stages
------

The summary reports of global route, detailed route, timing ECO and
route repair equal r35's line for line (run times aside), and the ECO's
list of RVT swaps has r35's checksum, so the stages up to the route repair
repeat r35's, whose folder had been carried over from r33 and r34. The
hold fix found 41 endpoints under 4 ps (37 crossing bus inputs, the lowest
``u_xbus.stage1[139]`` at 1.1 ps) and gave each one buffer; the 82
touched nets were routed again with 0 violations.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own extraction, 1.0 ns)
     - Placed cells
     - Core WNS SS (ps)
     - Hold FF core / fabric (ps)
   * - route repair, on the hold fix stage's extraction
     - 61,656
     - +4.5
     - +1.2 / +1.1
   * - hold fix, new nets on their global routes
     - 61,697
     - +4.5
     - +4.2 / +4.1
   * - final
     - 61,697
     - +4.5
     - +4.2 / +4.1

Figures from ``hold_fix_summary.txt`` and ``final_summary.txt``.
``final_layout.png`` is the flow's picture of the final layout, shrunk.

Sign-off
--------

::

    SIGNOFF PASS dls_top_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dls_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan-shift: PASS, 16 chains, 11182 flops, 263 s
    fourstate: PASS, 446 core and 273 fabric cycles checked, 0 unknown output cycles, 64 of 64 beats, AR per id 4 4 0 0, 0 errors, 0 s
    check_vt: build/flow/final.odb: 61697 cells, RVT 61052 (99.0%), LVT 645, SLVT 0, other 0
    check_floorplan: passed
    make signoff: PASS

It renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dls_top`` (800 MHz)
     - ``dls_top_g1000`` (1,000 MHz)
   * - setup at SS
     - +213.8 ps
     - +4.5 ps (``u_fetch.grant[1]`` to entry 3's clock gate)
   * - hold at FF, functional and shift
     - +2.1 ps (crossing bus inputs, such as ``xbus_in[153]``)
     - the same
   * - core port registers, worst offset at SS
     - 35.8 ps (limit 62.5)
     - 35.8 ps (limit 50)
   * - clock pin slew at TT
     - 52.8 ps (limit 60)
     - the same
   * - power; static drop on the worse rail at SS
     - 68.0 mW; 1.79%
     - 83.5 mW; 2.22%
   * - mutants; coverage
     - 26 of 30, 18 of 20; 99.85% lines, 99.31% branches
     - 27 of 30, 18 of 20; the same

Survivors: 4, 10, 23 and 26 (all) and 92 and 109 (control) at 1.25 ns;
at 1.0 ns the same without 23.

``make handoff THREADS=2`` and ``make leakage`` ran beside the sign-off
(17:46 to 17:58 UTC): own check PASS, the 7 damaged views of
``tests/cases/handoff_*.sed`` refused at their items, the top trial at
both corners and grades, and ``tests/cases/top_lib_pin_missing.sed``
refused with both grades' SDC; 9.54 uW of standard-cell leakage at TT.
The hand-off clock reports are byte for byte r35's.

The crossing bus inputs that hold at +2.1 ps at sign-off read 4 ps or
more on the hold fix stage's extraction, so the difference between the
flow and sign-off on those inputs is about 2 ps, as in r35 (1.9 ps) and
r36b (2.5 ps). Its cause was not found.

Release bars
------------

``signoff run signoff/dls_top_g1000.toml --release -j 7`` and the same for
``signoff/dls_top.toml``, side by side on this build from 18:58 to
19:54 UTC, each with its own ``--out``; their ``record`` checks compared
the run with the ``runs/signoff.csv`` just recorded::

    SIGNOFF PASS dls_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dls_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

