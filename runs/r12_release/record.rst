r12: release run from a clean checkout
======================================

A clean clone of commit de750f0, built with ``make final THREADS=12`` into
an empty build folder: the r10 RTL changes, the end-of-programme drop, 14
and 2 scan chains ordered by clock leaf after the tree, leaves split by
location, the M6 and M7 estimate at global route, setup margins of 30 ps
after the tree and 15 ps at global route, and the ECO stage. Before
``make signoff`` the checkout was moved forward to the release commit by
commits that change no input of any flow stage (testbench, checks, pending
list and documents); make found every stage up to date by its content
stamps and rebuilt nothing. An earlier start of the same run on commit
dc4514d was stopped at global route, because that RTL did not compile in
Icarus (the four-state run); de750f0 writes the rotator's lane muxes in a
form Icarus accepts.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Placed cells
     - ``core_clk`` setup WNS, SS (ps)
     - Hold WNS SS / FF (ps)
   * - synthesis
     - 90 s
     - 47,484 (synthesized)
     -
     -
   * - placement (ideal clocks)
     - 277 s + 144 s
     - 50,645 (51.0%)
     - +2.7
     -
   * - tree and repair
     - 490 s + 157 s
     - 55,318
     - +20.5
     - +13.9 / core FF not reported here
   * - global route and repair
     - 1,972 s
     - 58,454
     - -0.5 (1 endpoint)
     - +7.1 / +7.5
   * - detailed route
     - 1,102 s, 13.1 GB
     - 58,454
     - +4.6 extracted
     - +14.2 / 0.0 core, -10.4 fabric SS (21 endpoints)
   * - ECO, extracted
     - 903 s, 16.2 GB
     - 58,480
     - +17.1
     - +14.2 / +5.3 core, +5.4 / +8.2 fabric
   * - final and GDS
     - 309 s + 20 s
     - 58,480
     - +17.1
     -

Scan chains: 14 core chains of 697 or 698 flops and two fabric chains of
685 and 686 (r08: 789). The tree split three leaves and added 60 balance
buffers; the core sink spread after the tree was 135.7 ps at SS, against
55.7 ps in r08, which was not looked into.

Estimate against extraction
---------------------------

With M6 and M7 estimated at the capacitance fitted on r08's extraction,
the global-route figure (-0.5 ps) was 5.1 ps below the extracted one
(+4.6 ps) on the same routing, where r08's estimate (-18.9 ps) had been
14.5 ps above its extraction (-33.4 ps). The repair at global route now
errs on the safe side. Hold went the other way for ``fab_clk`` at SS: 21
crossing-bus captures read -10.4 ps extracted after +9.9 ps at global
route, and the ECO stage mended them with 18 hold buffers.

ECO
---

The ECO stage found 4 setup endpoints under its 15 ps margin and the 21
fabric hold misses, changed 28 cells and 58 nets, and routed them with 0
violations; 8 untouched nets had wires changed by the router's repair
passes. Setup went from +4.6 to +17.1 ps, fabric hold at SS from -10.4 to
+5.4 ps.

Slews before sign-off
---------------------

An OpenSTA estimate on the final database with its SPEF (the flow's
constraints, clocks propagated, one corner per session) found no clock
pin over 60 ps at any corner, worst 37.1 ps at TT on a base write queue
entry (r08: 140.3 ps on a fetch plane word), and no data pin over the
Liberty limit. The same script on r08's final database gave 140.3 ps and
41 pins, against sign-off's 140.29 ps and 39 pins. On that basis the
pending list was emptied before ``make signoff``.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on the checkout at the
release commit 2278dcf (build folder of this run, every stage up to date):

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS 0.01708 ns, u_fetch.u_steer.head_stream[1] to u_fetch.u_table.head_info_q[10]
         hold/func/FF 0.005345 ns
   PASS  electrical   13 of 13 items passed (worst slew 276.6 ps at SS, limit 320)
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.079179 ns (at most 0.0625), u_linebuf.u_rc_queue.commit at 0.5761, mean 0.4969; 13 of 1333 port registers over
         slew/func/TT 37.117 ps (at most 60)
   PASS  drc (0 violations), lvs, ir (VDD 2.46%, VSS 2.30%), power (67.16 mW),
         equiv, rtl, gatesim, crossings, structure, bench, coverage (99.85% /
         99.12%), mutants (28 of 30, 19 of 20), placement, routing, grid,
         macros, size, corners, parasitics, sdc, constrained, exceptions,
         design, lock, goals
   SIGNOFF FAIL dls_top (not signed off): 27 passed; failed: clocks
   scan-shift: PASS, 16 chains, 11134 flops, 347 s
   fourstate: PASS, 446 core and 273 fabric cycles checked, 0 unknown output cycles
   check_vt: 58480 cells, RVT 55891 (95.6%), LVT 2589, SLVT 0
   check_floorplan: passed (utilization at floorplan 48.8%, 53.1% in the final layout)
   make signoff: FAIL

Against r08, every failing group of that run passes: setup (-33.4 to
+17.1 ps), hold at FF (-6.4 to +5.3 ps), clock-pin slew at TT (140.3 to
37.1 ps) and data slew (18 pins over to none). One new miss appeared:
the core port registers' clock skew, 79.2 ps against 62.5 (r08: 37.6 ps).
Its cause is the tree, whose sink spread after the tree rose from 55.7 ps
to 136 ps once the eight write-queue entry gates of 264 registers each
came in; the tree stage balances gated against free registers and leaves
the port registers where they fall. It stands in ``signoff/pending`` as a
first miss; ``signoff run --only clocks`` on the same database with that
row (commit bd90eeb) reports the group OPEN. ``runs/signoff.csv`` was
renewed by this run.

``make handoff`` on the same database wrote every view in about 530 s of
OpenROAD sessions, and its own check failed on 24 clock-to-output arcs at
SS and 51 at FF, up to 21.3 ps shorter in the Liberty views than in the
block's own timing (r08: 7.7 and 11.1 ps, within the 12 ps margin). That
is the wire from the AXI address drivers to their pins, which the written
model leaves out; it was not corrected.

Not run: ``signoff run --release`` (the release run did not pass), a top
level with the views, and gate-level simulation with back-annotated
delays beyond what sign-off's gatesim check runs.
