r36b: the empty-folder build r34e finished with the hold fix of 2f4617d
=======================================================================

A clone of 2f4617d on a copy of r34e's build folder. r34e built the flow
inputs of 884683f from an empty folder on 6 threads and gave another
layout than r34 from global route on (detailed router pin access;
``runs/README.rst``). 2f4617d has the same inputs up to the route repair,
so make kept those stages; ``make signoff THREADS=6 SIGNOFF_THREADS=4``
(28 December 2026, 15:26 to 17:37 UTC) ran the hold fix stage (1,117 s),
the final stage (266 s) and the sign-off at both grades side by side on
4 threads each. It ran beside the release build r36 to see early whether
the wider hold fix margin serves the other layout.

The hold fix found 24 endpoints under 4 ps at FF on its extraction (the
lowest 2.2 ps), 18 of them crossing bus inputs, and gave each one buffer;
the 48 touched nets were routed again with 0 violations. By the flow's own
extraction at 1.0 ns the final layout has setup +4.9 ps (core) and hold
+4.0 ps (core) and +3.7 ps (fabric) at FF.

Sign-off, without ``--record`` (its ``record`` check compared the run with
r35's ``runs/signoff.csv``)::

    SIGNOFF PASS dls_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dls_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan-shift: PASS, 16 chains, 11182 flops, 223 s
    fourstate: PASS, 446 core and 273 fabric cycles checked, 0 unknown output cycles, 64 of 64 beats, AR per id 4 4 0 0, 0 errors, 1 s
    check_vt: build/flow/final.odb: 61677 cells, RVT 61059 (99.0%), LVT 618, SLVT 0, other 0
    check_floorplan: passed
    make signoff: PASS

.. list-table::
   :header-rows: 1

   * - Item
     - ``dls_top`` (800 MHz)
     - ``dls_top_g1000`` (1,000 MHz)
   * - setup at SS
     - +216.1 ps
     - +5.8 ps
   * - hold at FF
     - +1.5 ps (``xbus_in[122]`` to ``u_xbus.stage1[122]``)
     - the same
   * - core port registers, worst offset at SS
     - 35.5 ps
     - 35.5 ps
   * - clock pin slew at TT
     - 52.0 ps
     - the same
   * - power; static drop on the worse rail at SS
     - 68.0 mW; 1.79%
     - 83.5 mW; 2.22%
   * - mutants; coverage
     - 26 of 30, 18 of 20; 99.85% lines, 99.31% branches
     - 27 of 30, 18 of 20; the same

The worst hold path, a crossing bus input, read +4.0 ps or more on the hold
fix stage's extraction and +1.5 ps at sign-off: the difference between the
flow and sign-off on those inputs is about 2.5 ps here, against 1.9 ps in
r35. r36b is not a release: its stages up to the route repair come from
r34e, which was built before 2f4617d.
