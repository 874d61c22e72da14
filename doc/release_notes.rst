Release notes
=============

Each release names its commit and its run record in ``runs/``. A release
rebuilds from its own commit, with the bench and the limits of that
commit, so its sign-off holds for those and not for a later lock.

Release 1.5
-----------

Release 1.5 is commit be8ad05. Its flow inputs, bench and pending
list are those of 2f4617d, which run r36 built from a clean clone with an
empty build folder and signed off in one command, and its
``runs/signoff.csv`` is the one that r36's sign-off recorded. Its RTL,
bench, ports, pins and their order, outline, macros, supply straps and
views' formats are those of release 1.4. The flow differs in the hold fix
stage only, which now tops up every endpoint under 4 ps of hold at FF on
its extraction to 6 ps, since sign-off reads the crossing bus inputs about
2 ps below the flow's own extraction. ``make signoff THREADS=6
SIGNOFF_THREADS=7 SIGNOFF_FLAGS=--record`` gave::

    SIGNOFF PASS dls_top_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dls_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan-shift: PASS, 16 chains, 11182 flops, 263 s
    fourstate: PASS    check_vt: passed (RVT 99.0%, SLVT 0)    check_floorplan: passed
    make signoff: PASS

and ``signoff run --release`` on the same build gave::

    SIGNOFF PASS dls_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dls_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` passed its own check and the top trial at both grades.

.. list-table::
   :header-rows: 1

   * - Figure (r36)
     - 800 MHz grade
     - 1,000 MHz grade
   * - setup at SS, hold at FF
     - +213.8 ps, +2.1 ps
     - +4.5 ps, +2.1 ps
   * - power at the grade's workload; static drop on VDD and VSS
     - 68.0 mW; 1.79% and 1.52%
     - 83.5 mW; 2.22% and 1.89%
   * - core port registers' worst offset from the mean at SS
     - 35.8 ps (limit 62.5 ps)
     - 35.8 ps (limit 50 ps)
   * - placed cells, RVT share, leakage of the cells at TT
     - 61,697, 99.0%, 9.54 uW
     - the same layout

The record is ``runs/r36_clean_release``.

Release 1.4
-----------

Release 1.4 is commit 0137c45. Its flow inputs, bench and pending
list are those of b939183, which run r35 built and signed off, and its
``runs/signoff.csv`` is the one that r35's sign-off recorded. It mends
three faults of release 1.3 at the ports (review R-8 to R-10), which
break rules of the interface document: the release decision could
combine a new ``CTRL.ENABLE`` with the old ``REORDER_DEPTH`` and
``TIMEOUT``, a picture could take the ``PIC_SIZE`` captured in the cycle
after its release, and the metadata replay waited until the frame-start
beat was taken. Each release decision now acts on one capture of the
configuration registers, the job carries the size of its release, and
the replay starts once the frame-start beat is valid on ``pix_``. The
bench has a test for each, which fails on the RTL of release 1.3. Ports,
pins and their order, the outline, the twelve macros, the supply straps
and the views' formats are those of release 1.3.

The layout was made again (runs r31 to r35). Run r35 is a clone of
b939183 on r34's build folder, whose stages up to the route repair
have the same inputs; ``make final THREADS=6`` ran the hold fix and
final stages, and ``make signoff THREADS=14 SIGNOFF_FLAGS=--record``
gave::

    SIGNOFF PASS dls_top_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dls_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan-shift: PASS, 16 chains, 11182 flops, 348 s
    fourstate: PASS    check_vt: passed (RVT 99.0%, SLVT 0)    check_floorplan: passed
    make signoff: PASS

``make handoff`` passed its own check and the top trial at both grades.
The flow changed for it: the timing ECO and the route repair clock a
clock gate later when its registers miss setup, the route repair takes
tree buffers only from late gates with port registers, the return to RVT
keeps every load's slew under 288 ps, and a hold fix stage after the
route repair tops up hold on a fresh extraction.

.. list-table::
   :header-rows: 1

   * - Figure (r35)
     - 800 MHz grade
     - 1,000 MHz grade
   * - setup at SS, hold at FF
     - +213.9 ps, +0.2 ps
     - +4.4 ps, +0.2 ps
   * - power at the grade's workload; static drop on VDD and VSS
     - 68.0 mW; 1.79% and 1.52%
     - 83.5 mW; 2.22% and 1.89%
   * - core port registers' worst offset from the mean at SS
     - 35.8 ps (limit 62.5 ps)
     - 35.8 ps (limit 50 ps)
   * - placed cells, RVT share, leakage of the cells at TT
     - 61,658, 99.0%, 9.53 uW
     - the same layout

Release 1.4's layout came from a build folder whose stages up to the
route repair had been carried over from runs r33 and r34, not from a
clean checkout of its commit in one command; a build of its flow inputs
from an empty folder (r34e) gave another layout, which was not signed
off. Release 1.5 replaces it with the same RTL. Release 1.3 stays
available; its RTL has the three faults. The records are
``runs/r31_config_capture`` to ``runs/r35_hold_fix``.

Release 1.3
-----------

Release 1.3 is commit 86d401f. Its flow inputs, bench and pending list
are those of 5da9c81, which run r28 built and signed off, and its
``runs/signoff.csv`` is the one that r28's sign-off recorded, against
which ``--release`` passes. It adds the 1,000 MHz speed grade of
the same block, for 4K panels above 120 Hz. One layout, built with the
1,000 MHz constraints (run r28), is signed off at both grades: ``make
signoff THREADS=14 SIGNOFF_FLAGS=--record`` in a clean clone whose build
folder started empty gave::

    SIGNOFF PASS dls_top_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dls_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    scan-shift: PASS, 16 chains, 11137 flops, 374 s
    fourstate: PASS    check_vt: passed (RVT 98.9%, SLVT 0)    check_floorplan: passed
    make signoff: PASS

``signoff run signoff/dls_top_g1000.toml --release`` and the same for
``signoff/dls_top.toml`` on that build then gave SIGNOFF PASS with 29
checks each, ``record`` included, and ``make handoff`` passed its own
check. Since r28 was resumed after flow changes, run r30 built the release
commit again in two clean clones from empty build folders, in one command
each (``make final THREADS=8``): both gave r28's final netlist, DEF and
GDS, and ``make signoff THREADS=14`` on one gave SIGNOFF PASS at both
grades with 29 checks (``record`` against r28's figures included) and
``make signoff: PASS``.

The function, ports, pins and their order, the outline, the twelve
macros and the views' formats are those of release 1.2, and the bench is
release 1.2's, now locked. Inside, the late port selects stand in a
module that synthesis keeps (``dls_late_select``), the power grid has a
finer M5 grid over the slot RAMs, the timing ECO balances both sides of
the core port registers, and the route repair stage adds hold buffers on
the ECO's extraction and a tie cell beside each tie load.

.. list-table::
   :header-rows: 1

   * - Figure (r28)
     - 800 MHz grade
     - 1,000 MHz grade
   * - setup at SS, hold at FF
     - +251.6 ps, +2.3 ps
     - +10.0 ps, +2.3 ps
   * - power at the grade's workload; static drop on VDD and VSS
     - 67.7 mW; 1.79% and 1.52%
     - 83.1 mW; 2.22% and 1.89%
   * - core port registers' worst offset from the mean at SS
     - 33.0 ps (limit 62.5 ps)
     - 33.0 ps (limit 50 ps)
   * - placed cells, RVT share, leakage of the cells at TT
     - 57,998, 98.9%, 9.17 uW
     - the same layout

Release 1.2 stays available as the 800 MHz release of its own layout.
The records are ``runs/r22_g1000_first`` to ``runs/r29_hold_top_up``.

Release 1.2
-----------

Release 1.2 is commit e069b9f, signed off at 800 MHz (run r19). It changes
one decision of the pairing control: with ``TIMEOUT`` = 0 a base picture
without its partner goes out alone in the first cycle in which it may be
released, as the interface document's example gives it, where 1.1 waited
one cycle more (review R-7). The change went into the signed-off layout of
1.1 as a functional ECO, with no start cell moved and the supply layers
untouched. Ports, pins, the views' formats and the clock trees are those
of 1.1.

In a clean clone whose build folder held the release 1.1 layout rebuilt
from the same flow inputs (r16), ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` applied the ECO and signed off::

    SIGNOFF PASS dls_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    scan-shift: PASS, 16 chains, 11134 flops, 399 s
    fourstate: PASS    check_vt: passed (RVT 95.4%, SLVT 0)    check_floorplan: passed
    make signoff: PASS

``signoff run signoff/dls_top_eco.toml --release`` on the same build then
gave SIGNOFF PASS with 30 checks, and ``make handoff`` passed its own
check. The ECO added 277 cells, removed 166 (the old next-state logic of
the two patched registers), resized or moved none and rerouted 605 nets on
M1 to M7. Setup +19.9 ps, hold +11.9, +9.6 and +5.0 ps at SS, TT and FF,
core port skew 50.3 ps, IR drop 2.46% (VDD) and 2.30% (VSS), 67.4 mW,
58,648 placed cells, 95.4% RVT. A second run from an empty build folder
(r20, commit b738d58) gave ``make signoff: PASS`` in 9,364 s. The records
are ``runs/r16_start``, ``runs/r17_bench``, ``runs/r18_eco_trial``,
``runs/r19_release`` and ``runs/r20_clean``.

To rebuild it, check out e069b9f into a clean folder and run ``make
signoff``, which builds release 1.1 from ``rtl/`` and ``flow/`` and
applies the ECO of ``eco/``. That commit's bench and lock are release
1.1's bench with the ECO patch applied to a copy, and it has no
1,000 MHz limits, so its ``lock`` check against a later lock fails; its
sign-off stands for its own bench and limits.

Release 1.1
-----------

Release 1.1 is commit d179ff5 (run r15), signed off with
``signoff/dls_top.toml`` at 800 MHz: SIGNOFF PASS with 29 checks, setup
+15.5 ps, hold +1.8 ps at FF, core port skew 49.8 ps, 58,540 placed cells.
Its one functional difference from the specification was the ``TIMEOUT``
= 0 timing that 1.2 fixed. Record ``runs/r15_release/record.rst``.

Release 1.0
-----------

Release 1.0 (commit 2278dcf, run r12) went out not signed off: SIGNOFF
FAIL with 27 checks passed and ``clocks`` failed on the core port skew
(79.2 ps against 62.5 ps at SS), and the hand-off check failed on 24
clock-to-output arcs at SS and 51 at FF. Both were closed in 1.1. Record
``runs/r12_release/record.rst``.
