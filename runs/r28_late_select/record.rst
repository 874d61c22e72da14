r28: late selects kept as modules, the 1,000 MHz layout to GDS
===============================================================

The fourth attempt at 1,000 MHz. A clone of the main line at 45d45ad with
the RTL of 1241614 (every late port select in ``dls_late_select``, a
module that synthesis keeps), in an empty build folder, ``make final
THREADS=8``. The flow changed three times during the run, each time
followed by a ``make`` that redid the changed stage and those after it:

- The first global route stopped in the port register balance with
  EST-0104 after a late group was moved, moved back and delayed (as in
  r26). 2216c51 leaves late groups to the ECO; the run restarted from the
  clock tree, whose script file had changed.
- The timing ECO took in the clock gate step of 82bb6df, which added no
  buffer here. The Makefile listed ``flow/gate_enables.tcl`` among the
  ECO's inputs only after the ECO had read it, and the ECO's stamp was
  then renewed by hand (``make build/flow/stamps/5_3_eco.md5``) rather
  than running the stage again. A start of the stage that was stopped
  after 16 s overwrote its log; its summary report stayed.
- The ECO left a TIELO driving a constant input of the return queue's
  select 9 from 240 um away (3,486 ps of slew at SS, a miss in both
  corners). 61aca2c gives every tie load its own cell in the route repair
  stage. Its first form, before the hold top-up, stopped with EST-0104 at
  the next timing query; after it, the stage passed.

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
     - 50,482
     - +0.3 (ideal clocks)
     - 0
     - not timed
   * - clock tree and repair
     - 55,558
     - -16.3
     - 6
     - +12.9 / +4.4
   * - global route
     - 57,830
     - -14.2
     - 3
     - +11.3 / +2.8
   * - timing ECO, extracted, before
     - 57,830
     - +1.1
     - 0
     - -42.8 / -23.0
   * - timing ECO, extracted, after
     - 57,954
     - +11.4
     - 0
     - +12.5 / +0.5
   * - after the return to RVT (2,565 cells)
     - 57,954
     - +10.0
     - 0
     - +12.5 / +0.5
   * - final (route repair, 45 tie cells, one hold buffer)
     - 57,998
     - +10.0
     - 0
     - +11.8 / +2.3

The three failing endpoints at global route were ``pix_ready`` to the
picture counter's clock gate enable (``gr_classes.txt``); no
``dec_free_ready`` path failed after the tree. The ECO found 47 setup
endpoints within its 15 ps margin and 111 hold endpoints, added 7 buffers
and 95 hold buffers, balanced the core port registers with 12 buffers and
2 moved groups to 33.1 ps early and 26.0 ps late, and routed 268 nets in
1,849 s with 16 router markers, which the route repair stage cleared
with 20 nets (``eco_summary.txt``, ``route_repair_summary.txt``). Our IR
estimate at global route at 1,000 MHz power (cells 15.15 mW, macros
68.79 mW) read 2.24% on VDD and 1.90% on VSS.

``final_layout.png`` is the flow's picture of the final layout, shrunk.

Sign-off
--------

``make signoff THREADS=14 SIGNOFF_FLAGS=--record`` on the built layout
(both grades side by side on 7 threads each, 2,641 and 2,766 s), with the
pending list empty (5da9c81):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dls_top`` (800 MHz)
     - ``dls_top_g1000`` (1,000 MHz)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup at SS; hold at FF
     - +251.6 ps; +2.3 ps
     - +10.0 ps; +2.3 ps
   * - core port registers at SS (limit)
     - 33.0 ps (62.5)
     - 33.0 ps (50)
   * - clock pin slew at TT
     - 53.3 ps
     - 53.3 ps
   * - power; IR drop VDD and VSS
     - 67.7 mW; 1.79% and 1.52%
     - 83.1 mW; 2.22% and 1.89%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.85%, 99.30%
     - 99.85%, 99.30%

Not applicable at both: frozen, antenna, rebuilt, levels, faults and
record (the run wrote ``runs/signoff.csv``). The surviving mutants are
4, 10, 23 and 26 of the whole draw and 92 and 109 of the control draw
(README). Cells at TT leak 9.17 uW (``make leakage``), and ``check_vt``
counts 57,383 RVT (98.9%), 615 LVT and no SLVT of 57,998 cells.

After the two runs the target ran our own checks, and ended in ``make
signoff: PASS``::

    scan-shift: PASS, 16 chains, 11137 flops, 374 s
    fourstate: PASS, 446 core and 273 fabric cycles checked, 0 unknown output cycles, 64 of 64 beats, AR per id 4 4 0 0, 0 errors, 1 s
    check_vt: build/flow/final.odb: 57998 cells, RVT 57383 (98.9%), LVT 615, SLVT 0, other 0
    check_floorplan: passed

Both configurations were then run with ``--release`` on the same build,
side by side on 6 and 7 threads (3,110 and 2,875 s)::

    SIGNOFF PASS dls_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dls_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed 17 of 17 items in each, against the file that the first
runs wrote.

Hand-off
--------

``make handoff THREADS=2`` beside the sign-off: our check PASS (2,001
port bits and 23 buses in every view, 58,010 instances in the netlist and
628,543 in the LVS netlist, Liberty arcs within 0.96 ps at SS and 0.95 ps
at FF), the seven damaged views and the damaged Liberty pin refused with
both grades' SDC, and the top trial ran at both grades and corners with
1,910 block pins timed for setup and 1,908 for hold.
