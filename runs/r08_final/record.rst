r08: to GDS with balanced clock gates, and the first whole sign-off run
=======================================================================

The RTL of commit 69e7a90 (frozen) and the flow of commit c51bd99, built
from the grid stage on, 8 OpenROAD threads. It carries every change that
the sign-off preview on r06 asked for (see r07): via stacks of at most six
rows, leaf buffers at their registers, clock gates balanced after the tree
and again at global route, the SDC read again on global-route parasitics
with the clocks propagated afterwards, and slew repair with margins. The
stage reports are in ``build/flow/reports``; the figures below were copied
from them and from the sign-off run.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - ``core_clk`` SS setup WNS / TNS (ps)
     - Hold WNS SS / FF (ps)
   * - clock tree and repair
     - 574 s + 168 s
     - 68,724
     - 0.0 / 0
     - +5.5 / +5.0
   * - global route and repair
     - 1,355 s
     - 70,839
     - -18.9 / -160
     - +11.0 / +7.7
   * - detailed route
     - 1,648 s, 13.7 GB
     - 70,839
     - 
     - 
   * - final, extracted
     - 338 s
     - 70,839
     - -33.4 / -480 (41 endpoints)
     - +5.7 / -6.4 (2 endpoints)

The tree stage moved 65 leaf buffers to their registers and put 62
balance buffers in front of clock gates; global route added 37 more. The
``core_clk`` sink spread after the tree was 55.7 ps at SS (107.2 ps in
r05). At the placement estimate the worst clock-pin slew at the typical
corner fell from 97.6 ps (92 pins over 60 ps) on the r07 tree to 43.3 ps
(none over) on this one. Global route had no overflow; the busiest region
was the base chroma channel (58% mean use). Detailed routing converged to
0 violations in 24 minutes.

Against r06 with its own extraction:

.. list-table::
   :header-rows: 1

   * - Final stage, extracted
     - r06
     - r08
   * - ``core_clk`` setup WNS / TNS, SS
     - -57.2 / -725 ps, 51 endpoints
     - -33.4 / -480 ps, 41 endpoints
   * - ``core_clk`` hold WNS, SS
     - -1.0 ps, 3 endpoints
     - +5.7 ps
   * - ``core_clk`` hold WNS, FF
     - -11.0 ps, 150 endpoints
     - -6.4 ps, 2 endpoints
   * - ``fab_clk`` setup, SS
     - +226 ps
     - +281 ps
   * - hold buffers
     - 4,112
     - 6,012
   * - placed cells
     - 68,342
     - 70,839

The worst setup paths now run from the fetch's ``lb_wr_stream`` register
through the write-enable fan-out into the base chroma queue's 256-bit
entries (15 buffers after the first gate). The clock gates' enables are no
longer among them. The two FF hold misses are aligner word captures
(``u_lane_bc.gen_slot[0].captured[44]``, -6.4 ps).

Whole sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` on this database (47 minutes at
``-j 8``, sharing the machine with a CI trial) gave:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 18 pins over; worst _086478_/A2 0.3543 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.033372 ns, u_fetch.u_steer.lb_wr_stream[0] to u_linebuf.u_bc_queue.entry_data[153]; 43 of 23122 endpoints miss
         fail hold/func/FF: -0.006399 ns, u_aligner.u_lane_rl.field[14] to u_aligner.u_lane_bc.gen_slot[0].captured[44]/SI; 2 of 23113 endpoints miss
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 140.29 ps (at most 60), u_fetch.g_set[0].g_word[0].plane_word[36]/CLK; 39 of 10839 pins over
   PASS  drc          3 of 3 items passed (0 violations; 27,384 markers in rules that stock blocks break too)
   PASS  lvs, routing, grid, placement, macros, ir (2.46%), power (69.3 mW), equiv, rtl,
         gatesim, structure, crossings, size, corners, parasitics, sdc, constrained,
         exceptions, bench, coverage, mutants, design, lock, goals
   SIGNOFF FAIL dls_top (not signed off): 25 passed; failed: slack, clocks, electrical

The port skew item of ``clocks`` now passes (37.6 ps against 62.5 ps), as
does hold at SS and TT. The power grid change cleared both DRC rules, and
the static IR drop rose from 1.52% to 2.46% with the fewer cuts, within
the 3% limit. The own checks of ``make signoff``:

.. code-block:: text

   scan-shift: PASS, 16 chains, 10835 flops, 389 s
   fourstate: PASS, 446 core and 273 fabric cycles checked, 0 unknown output cycles
   check_vt: build/flow/final.odb: 70839 cells, RVT 64586 (91.2%), LVT 6253, SLVT 0, other 0
   check_floorplan: passed (utilization at floorplan 51.9%, 56.4% after routing)

The clock-pin slew misses come from one kind of leaf: the tree builder put
the fetch's word registers of the west column and of the centre, 85 um
apart, on one leaf buffer of their gate's tree. Moving the buffer to the
centre of its registers, as the tree stage now does, cannot help such a
leaf; it has to be split. That change is not made yet.

In this run the recipe's scan-shift step started the new ECO stage,
because the Makefile had gained it in the meantime; that step was stopped
and ``scripts/scan_shift.sh`` was run by hand on the same database.

``make handoff`` then wrote the views from this database in about four
minutes: ``dls_top.gds``, ``dls_top.v``, ``dls_top.spef``, ``dls_top.lef``,
``dls_top_ss.lib`` and ``dls_top_ff.lib`` (each corner in a session of its
own), ``dls_top_func.sdc``, ``dls_top_shift.sdc`` and ``dls_top.pins``.
The views themselves were not checked against the layout.
