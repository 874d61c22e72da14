r15: release run, signed off
============================

A clean clone of commit d179ff5, built and signed off with
``make signoff THREADS=12`` into an empty build folder. Against r13 it adds
one step at global route. Once the gates are balanced on the global-route
parasitics, each clock leaf whose registers come more than 25 ps (core) or
50 ps (fabric) before the clock's mean gets BUFx2 delay buffers at its
input (``delay_early_leaves`` in ``flow/clock_balance.tcl``). Everything
up to the tree repair is the same as in r13, and the tree summary of the
two runs is identical.

Cause and fix
-------------

r13 had moved the late leaves onto earlier nets of the tree, using the
placement estimate. On the routed tree the leaves moved again: at global
route the free registers' mean read 556 ps against 484 ps at the tree, and
one core leaf was 99.7 ps early. Sign-off then found the early side of the
port registers over the limit (74.6 ps at SS). Delaying early leaves is
done with ``insert_buffer`` inside the incremental global route, like the
gate balance; moving leaves between nets there failed (r14).

::

   leaf delay: round 0, core_clk registers at 562.3 ps, 691 leaves, earliest leaf 99.7 ps before
   leaf delay: round 0 added 77 buffers
   leaf delay: round 1, core_clk registers at 565.1 ps, 691 leaves, earliest leaf 27.3 ps before
   leaf delay: round 2, core_clk registers at 565.1 ps, 691 leaves, earliest leaf 25.1 ps before

The fabric clock's earliest leaf was 38.1 ps before its mean, inside its
50 ps tolerance, and got no buffer. The stage added 80 buffers in all.

Result
------

``make signoff`` gave ``SIGNOFF PASS dls_top: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``. On the same build a run with
``--record`` renewed ``runs/signoff.csv`` (28 passed, the record check
aside), and ``signoff run signoff/dls_top.toml --release`` then gave
SIGNOFF PASS with 29 checks. Every own check passed:
the scan shift through all 16 chains (11,134 flops, 419 s), the four-state
run, ``check_vt`` (RVT 95.5%, SLVT 0) and ``check_floorplan``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - r12
     - r13
     - r15
   * - core port skew, SS
     - 79.2 ps (late)
     - 74.6 ps (early)
     - 49.8 ps (limit 62.5)
   * - core port skew, TT / FF
     - 76.9 / 74.7 ps
     - within the limit
     - 33.9 / 28.4 ps
   * - fabric port skew, SS
     - 37.8 ps
     - within the limit
     - 36.4 ps (limit 100)
   * - clock skew (``clock_skew_ns``)
     - 189 ps
     - 144 ps
     - 92 ps
   * - clock-pin slew, TT
     - 37.1 ps
     - 40.2 ps
     - 38.0 ps
   * - setup WNS, SS
     - +17.1 ps
     - +16.2 ps
     - +15.5 ps
   * - hold WNS, SS / TT / FF
     - +13.6 / - / +5.3 ps
     - +7.7 / +10.0 / +1.8 ps
     - +10.6 / +8.5 / +1.8 ps
   * - IR drop, VDD / VSS
     - 2.46 / 2.30%
     - 2.46%
     - 2.46 / 2.30%
   * - power at the workload
     - 67.2 mW
     - 67.3 mW
     - 67.4 mW
   * - placed cells
     - 58,480
     - 58,511
     - 58,540
   * - cell area
     - 8,941 um2
     - 8,951 um2
     - 8,953 um2

The hand-off views of this layout (``make handoff`` from a checkout of
d1dc9b0, which changes no flow input) passed their own check: every
clock-to-output arc within 1.01 ps of our own timing at SS and 0.99 ps at
FF, within the 2 ps margin. They also loaded as a macro in a small top at
both corners, with 1,910 pins timed for setup. The insertion delay of
``core_clk`` at the registers is 444.9 ps at SS with a spread of 103.4 ps
(r12: 423.1 and 199.0).

.. list-table:: Stages (12 threads)
   :header-rows: 1

   * - Stage
     - Time
     - Placed cells
     - ``core_clk`` setup WNS, SS (ps)
     - Hold WNS SS / FF (ps)
   * - placement (ideal clocks)
     - 100 s + 127 s
     - 50,691 (51.1%)
     - +2.7
     -
   * - tree and repair
     - 508 s + 125 s
     - 55,647
     - +25.4
     - +14.2 / +3.7
   * - global route and repair
     - 1,562 s
     - 58,495
     - +0.2
     - -0.5 / +3.4
   * - detailed route, extracted
     - 829 s, 13.1 GB
     - 58,495
     - -9.1 (2 endpoints)
     - -12.0 / -11.0 core, -10.7 fabric SS (24 endpoints)
   * - ECO, extracted
     - 742 s, 16.3 GB
     - 58,540
     - +15.5
     - +10.6 / +1.8 core, +5.5 / +7.5 fabric
   * - final and GDS
     - 284 s + 14 s
     - 58,540
     - +15.5
     -

The ECO stage touched 58 cells and 126 nets. Extracted setup came out
9.3 ps below the global-route figure here, where r12's came out 5.1 ps
above it, so the estimate at global route is not yet on the safe side for
every layout. The FF hold margin of 1.8 ps is small; it is what the ECO's
hold repair left at its own margin.

Not checked: flat timing of a top with the block, and a top built from
the views with real parasitics.

.. image:: layout.png
   :alt: Final layout of r15

.. image:: clock.png
   :alt: Clock tree of r15
