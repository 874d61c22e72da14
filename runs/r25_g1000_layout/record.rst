r25: the 1,000 MHz layout to GDS, and its sign-off at both grades
=================================================================

A clean clone of the main line in an empty build folder, ``THREADS=6``,
beside its twin r27. The RTL is r24's (the fetch table's copies of the
beat's stream and the port inputs selecting at the end), the flow that of
50c99bb. The run began as ``make signoff`` at a857a7a and stopped twice
in the timing ECO stage, each time followed by a fix of the flow and a
``make`` that redid the ECO stage and what came after it:

- The port balance's first delay buffer stopped the stage with a
  floating-point exception in the legalizer (``dpl::Opendp::pointOffMacro``
  under ``insert_buffer``). Fix 6ca2eb6 builds the legalizer's grid, with
  every cell locked, before the balance.
- The ECO's routing ended with 39 markers on M2 (21 shorts, 15
  end-of-line keep-outs, 3 spacing) between rerouted nets and their
  neighbours. Fix 50c99bb adds a route repair stage that routes the nets
  of each marker again: one pass, 49 nets, 0 violations.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed cells
     - Core WNS SS (ps)
     - Failing
     - Hold SS / FF (ps)
   * - placement
     - 50,444
     - +0.7
     - 0
     - not timed
   * - global route
     - 58,084
     - -85.8
     - 79
     - -19.9 / -42.6
   * - timing ECO, extracted, before
     - 58,084
     - -79.0
     - 66
     - -24.9 / -45.0
   * - timing ECO, extracted, after
     - 58,389
     - -66.1
     - 26
     - +1.3 / -7.2
   * - after the return to RVT
     - 58,389
     - -66.7
     - 26
     - +1.3 / -5.6

At global route our IR estimate at 1,000 MHz power (cells 15.6 mW, macros
68.8 mW) read 2.23% on VDD and 1.90% on VSS. The ECO stage balanced the
core port registers on its extraction with 26 delay buffers (before:
63.4 ps early at worst, ``u_ingest.u_el_skid.entry[1][42]``), to 38.9 ps
early and 30.1 ps late against the mean of all core registers. The
return to RVT swapped 5,829 LVT cells (5,340 above 60 ps, 489 above
30 ps, 14 taken back), which cost 0.6 ps of setup on the failing paths.
The final layout has 58,389 placed cells, 97.7% of them RVT (1,314 LVT,
no SLVT), against 95.4% in release 1.2. Leakage at the typical corner is
9.77 uW in the standard cells against 10.79 uW in release 1.2 (r19); the
SRAM views add 1,550 uW in both (``scripts/leakage_tt.tcl``).

After the ECO the worst setup paths at 1.0 ns are ``dec_free_ready`` to
the return queue's count (-66.1, -61.3, -49.6 and -22.7 ps on four bits)
and ``dec_bl_restart`` to the ingest's port position (-13.1 ps). Four FF
hold misses remain, the worst -7.2 ps from ``scan_in[1]`` to a skid entry
(``eco_summary.txt``).

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in the same clone ran
both configurations side by side on the final layout. Both fail
``slack``::

   dls_top_g1000  FAIL slack 33 of 36 items passed
     fail setup/func/SS: -0.066633 ns, dec_free_ready to u_pairing.u_return.count[5]$_SDFF_PN0_/D; 26 of 23744 endpoints miss, by 0.2903 ns in all
     fail hold/func/FF: -0.005564 ns, scan_in[10] to u_aligner.u_lane_bc.samples[11]$_DFFE_PP_/SI; 4 of 23735 endpoints miss
     fail hold/shift/FF: -0.005564 ns, the same path
   dls_top        FAIL slack 34 of 36 items passed
     fail hold/func/FF and hold/shift/FF: -0.005564 ns, the same path

Lock, size, structure, design, crossings, LVS, equivalence, placement,
coverage, parasitics, electrical, corners and grid passed at both grades.
Sign-off's setup figure equals the flow's extraction (-66.7 ps) within
0.1 ps, and its FF hold figure equals it (-5.6 ps). The hold misses are
scan input paths whose ports have a minimum input delay of 0; the timing
ECO's hold repair stopped about 5 ps short of them, and they fail the
800 MHz grade too, since hold does not depend on the period.

``make handoff`` on the same layout wrote every view; its own check
passed (Liberty arcs within 0.83 ps of our own timing at both corners),
all nine damaged views were refused, and the top-level trial ran at SS
and FF with each grade's SDC.

Both runs ended with every other check passing::

   SIGNOFF FAIL dls_top_g1000 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dls_top (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR solve read 2.22% (VDD) and 1.95% (VSS) at 83.3 mW at 1,000 MHz,
and 1.79% and 1.56% at 67.8 mW at 800 MHz. ``--record`` renewed the
figures of both configurations in ``runs/signoff.csv``. ``--release`` was
not run, since ``slack`` fails.
