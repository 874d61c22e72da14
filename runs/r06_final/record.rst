r06: fill and GDS after the detailed route of r05
=================================================

The ``final`` stage on the detailed route of r05 first stopped with "no
fillers for LVTN"; it now places RVT and LVT fillers (``flow/final.tcl``).
It then wrote ``final.odb`` and ``final.gds`` (238 s, 3.6 GB; GDS merge
15 s) with the M8 and M9 straps in the top cell. The SRAMs are empty cells
in the GDS, since the kit has no layout for them.

Timing with extracted parasitics, 68,342 cells:

.. list-table::
   :header-rows: 1

   * - Check
     - ``core_clk``
     - ``fab_clk``
   * - setup, SS
     - -57.2 ps, 51 endpoints, TNS -725 ps
     - +226 ps
   * - hold, SS
     - -1.0 ps, 3 endpoints
     - +12.7 ps
   * - hold, FF
     - -11.0 ps, 150 endpoints, TNS -480 ps
     - +6.0 ps

The hold and repair margins were set against estimated parasitics and
need retuning against extracted ones. The SRAM clock lead came to 40 to
83 ps against the planned 60 ps, because the tree's levels are about 40 ps
apart.

A whole ``signoff run`` was started on this database and had no verdict at
the end of the session. Its netlist-reading checks (netlist, power, IR,
gate simulation) failed on a name clash: the placement stage gave the
cloned reset inverter and its net the same name (``port_reset_1``). The fix
(naming the net ``port_reset_1_n``) needs a rebuild from placement and was
not yet made or tested in CI, so it is not in this commit.

.. image:: layout.png
