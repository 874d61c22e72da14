r20: release 1.2 from an empty build folder
===========================================

A clean clone of commit b738d58 (the flow, ECO and sign-off files of
release 1.2 as in e069b9f; only documents differ), built and signed off
with ``make signoff THREADS=12`` into an empty build folder. Unlike r19,
this run rebuilt release 1.1 itself before the ECO.

The rebuilt start came out identical to r15, not to r16: the same global
route wire length (676,454 um), the same final netlist (MD5
c73054a45410ce31...), 58,540 placed cells, setup +15.5 ps and hold +1.8 ps
at FF in the flow's extraction. So of three builds of the same inputs at 12
threads, r15 and r20 agree and r16 differs from global routing on.

The ECO removed the same 166 cells as on r15's and r16's databases, so
the ``[frozen]`` list held for this start too:

::

   functional_eco: 275 cells copied, 166 removed
   functional_eco: 276 cells added, 0 start cells changed, 413 nets touched
   patched u_pairing.timer_expired setup_ss_ps 359.6 hold_ff_ps 24.5

After the ECO the flow's extraction gave setup +15.5 ps at SS and hold
+3.8 ps at FF, as in the trial r18 on r15's database, with 0 router
violations.

Result
------

``make signoff`` took 9,364 s in all and ended ``make signoff: PASS``:

::

   SIGNOFF PASS dls_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan-shift: PASS, 16 chains, 11134 flops, 333 s
   fourstate: PASS    check_vt: passed (58,650 cells, RVT 95.4%, SLVT 0)    check_floorplan: passed

The record check compared this run's figures with the ``dls_top_eco`` rows
of ``runs/signoff.csv`` from r19 and found them within its bounds. Sign-off
figures: setup +15.5 ps at SS, hold +10.6 / +8.8 / +3.8 ps at SS / TT /
FF, core port skew 49.8 ps, IR drop 2.46%, 67.39 mW; ``frozen``: 276
cells added, 166 removed, 0 resized, 0 moved, 597 nets rerouted.
