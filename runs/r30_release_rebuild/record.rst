r30: two builds of the release 1.3 commit from empty build folders
==================================================================

Two clean clones of commit 86d401f (release 1.3), each with an empty
build folder, ran ``make final THREADS=8`` side by side, from 11:58 to
14:38 UTC on 2026-12-27 (2 h 40 min each). Unlike r28, which was resumed
after three flow changes and had the timing ECO's stamp renewed by hand
(``r28_late_select/record.rst``), each build ran in one command with no
change to any file. The clone called r30a then ran ``make signoff
THREADS=14`` on its layout.

MD5 of each stage's output
--------------------------

.. list-table::
   :header-rows: 1

   * - File
     - r28
     - r30a
     - r30b
   * - ``1_synth.v``
     - 047d4246f9bb2b455d417d458acc31a8
     - equal
     - equal
   * - ``2_1_scan.odb`` to ``4_2_cts_repair.odb`` (nine databases) and ``dls_top.pins``
     - ``3_2_place.odb`` c7a501efbc4612bf5ee96fb653e5f4cd, ``4_2_cts_repair.odb`` b0c3bdc8044f6c6a60fdcab1941c78e7
     - equal, each
     - equal, each
   * - ``5_1_global_route.odb``
     - 41e48533e0e3...
     - differs (5774593bf089...)
     - differs (277df53da575...)
   * - ``5_2_detail_route.odb``
     - f2ccabf75b68...
     - equal
     - equal
   * - ``5_3_eco.odb``, ``5_4_route_repair.odb``, ``6_1_final.odb``
     - (bytes compared between all three)
     - differ
     - differ
   * - ``5_3_eco_rvt_swaps.tcl`` (the ECO's return to RVT)
     - 1e9c0a3772b2...
     - equal
     - equal
   * - ``6_1_final.v`` (final netlist)
     - b7ad6bc1a5c4dfa050135a59ac2b4905
     - equal
     - equal
   * - ``6_1_final.def``
     - aad57b72adeb93b779310a86bc07da19
     - equal
     - equal
   * - ``6_1_final.spef``
     - 76b44eb02093cb757843fecb6607aa26
     - equal but for the ``*DATE`` line
     - equal but for the ``*DATE`` line
   * - ``final.gds``, with the dates of the library and of each cell set to zero
     - 5732a2e19b394c0cfb7907fcc5cf1f53
     - equal
     - equal

The global route stage's summary report, and its log apart from run
times, are equal in all three (setup -14.2 ps on 3 endpoints, no
overflow), and the detailed route database is equal again; the timing
ECO's summary report differs only in its run time. Where database bytes
differ, the next output that we compared is equal again, as in r25 and
r27. The final netlist, DEF and GDS of both builds are those of r28, so
release 1.3's layout is rebuilt by one command from its commit, and two
8-thread builds from empty folders agree. As in r27, this does not show
that every build repeats (README, open list).

The GDS bytes differ only in the dates that the GDS writer stamps on the
library and on each cell; the comparison above read the file's records
and set the data of BGNLIB and BGNSTR to zero before the checksum
(``gds_digest.py`` in this folder, run by hand; it gives r29's GDS
another checksum, 7291d785..., and refuses a GDS cut short, with no
ENDLIB record).

Sign-off of r30a
----------------

``make signoff THREADS=14`` (both grades side by side on 7 threads each,
14:38 to 15:17 UTC), without ``--record``, so that its ``record`` check
compared the run with r28's recorded ``runs/signoff.csv``::

    SIGNOFF PASS dls_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dls_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan-shift: PASS, 16 chains, 11137 flops, 264 s
    fourstate: PASS, 446 core and 273 fabric cycles checked, 0 unknown output cycles, 64 of 64 beats, AR per id 4 4 0 0, 0 errors, 1 s
    check_vt: build/flow/final.odb: 57998 cells, RVT 57383 (98.9%), LVT 615, SLVT 0, other 0
    check_floorplan: passed
    make signoff: PASS

``record`` passed 17 of 17 items at both grades, and the lock passed with
the locked bench of release 1.2. Of the 94 figures in each grade's
``report.json``, all but the RTL simulation time equal r28's: setup
+10.0 ps at 1.0 ns and +251.6 ps at 1.25 ns, hold +2.3 ps at FF, 83.1 and
67.7 mW. The README's figures for release 1.3 therefore hold for a build of the
release commit in one command.
