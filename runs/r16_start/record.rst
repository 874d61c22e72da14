r16: release 1.1 rebuilt as the start of the ECO
================================================

A clean clone of commit 0149ac2, whose flow inputs (``rtl/``, ``flow/``,
``constraints/``, the platform script) are those of release 1.1
(d179ff5), built with ``make final THREADS=12`` into an empty build
folder, as r15 was. This database is the start of the functional ECO of
release 1.2 (r19), which then ran in the same build folder from a clean
checkout of the 1.2 commit without redoing any flow stage.

Comparison with r15
-------------------

The two runs are the same through the clock tree and differ from global
routing on. The stage results compared by checksum:

.. list-table::
   :header-rows: 1

   * - Result
     - r16 against r15
   * - ``1_synth.v`` (netlist from synthesis)
     - equal, MD5 2cac5d8eca14b3ce3d8b9608674ac6b8
   * - scan, floorplan, power grid, global placement, scan chains, clock
       tree, tree repair (``2_1`` to ``4_2`` databases)
     - equal, except the bytes of ``3_2_place.odb``, after which the
       chains and the tree are equal again
   * - global route (``5_1``)
     - the same stage summary, but a total wire length of 676,453 um
       against 676,454 um, and a different database
   * - detailed route, timing ECO, final
     - different: the router's first pass left 18,415 violations against
       18,468, and the flow's timing ECO then changed 55 cells against 58
   * - final netlist ``6_1_final.v``
     - different (MD5 722b3ac49c23521f... against c73054a45410ce31...)

Of the 65,216 cells of r15 outside the fill, 65,174 have the same master
in the same place in r16. The rest are cells of the flow's timing ECO: 9
hold, rebuffer and wire buffers only in r15, 6 only in r16, 31 hold
buffers placed elsewhere and 2 cells of another size. The clock trees are
equal. The flow is therefore repeatable at a fixed thread count through
the clock tree, not beyond it, and a rebuild of release 1.1 is a layout
of the same netlist and constraints that differs in routing and in a few
repair cells. The ECO of release 1.2 starts from this rebuild, and its
``[frozen]`` check compares the result with it.

Sign-off timing of the rebuilt start
------------------------------------

``signoff run signoff/dls_top.toml --only timing -j 3`` on this database
(the configuration of release 1.1) passed: slack, clocks, electrical,
parasitics, corners, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (sign-off)
     - r16 (sign-off, timing only)
   * - placed cells
     - 58,540
     - 58,537 (flow report)
   * - setup WNS, SS / TT / FF
     - +15.5 / +214.0 / +311.3 ps
     - +19.9 / +213.9 / +310.4 ps
   * - hold WNS, SS / TT / FF
     - +10.6 / +8.5 / +1.8 ps
     - +11.9 / +9.1 / +2.2 ps
   * - core port skew, SS / TT / FF
     - 49.8 / 33.9 / 28.4 ps
     - 50.2 / 34.3 / 28.8 ps
   * - fabric port skew, SS
     - 36.4 ps
     - 37.3 ps
   * - clock skew (``clock_skew_ns``), clock-pin slew at TT
     - 92.1 ps, 38.0 ps
     - 91.8 ps, 38.0 ps

The other checks (layout, decks, function) were not run on r16 alone. The
run times were 10 to 35% longer than r15's, with a sign-off run and the
ECO trials sharing the machine (global route 1,895 s against 1,562 s,
detailed route 1,111 s against 829 s).

The final layout of the rebuild:

.. image:: layout.png
